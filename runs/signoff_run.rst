==================
Whole sign-off run
==================

``signoff run signoff/mangart_dsc.toml --record -j 8`` on the routed layout
of commit 71afa4c (RTL of 7954dda, outline frozen since 6c7cdde), every
check, both modes (func, shift), the slow, typical and fast corners. Run time
1,904 s. The layout was built with ``make layout THREADS=8`` from the same
RTL in 311 s. The figures it recorded stand in ``runs/signoff.csv``.

Excerpt of the verdict lines::

  PASS  size         2 of 2 items passed, 80 s
          note: the design has 45737 of the 104000 cells planned
  PASS  slack        42 of 42 items passed, 378 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  lvs          7 of 7 items passed, 440 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  crossings    8 of 8 items passed, 447 s
          note: listed with a reason, and not verified: other/rst_n, other/rst_n#2
  PASS  coverage     3 of 3 items passed, 925 s
  PASS  clocks       16 of 16 items passed, 1113 s
  PASS  rtl          7 of 7 items passed, 1500 s
          note: not a full proof: 783 of 23904 compare points rest on 20000 random cycles (u_interp0.far_value[0], ...)
  PASS  bench        16 of 16 items passed, 1512 s
  PASS  routing      5 of 5 items passed, 1607 s
  PASS  power        4 of 4 items passed, 1734 s
  PASS  gatesim      24 of 24 items passed, 1837 s
  PASS  drc          3 of 3 items passed, 1857 s
          note: the deck ran on 63 of the die's 315 windows; --seed draws others
          note: 40331 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1883 s
  PASS  ir           2 of 2 items passed, 1904 s
  SIGNOFF PASS mangart_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +28.7 / +194.4 / +254.3 ps
   * - hold slack, func, SS / TT / FF
     - +22.7 / +16.4 / +9.5 ps
   * - setup slack, shift, SS
     - +5,714 ps
   * - hold slack, shift, SS / TT / FF
     - +15.3 / +10.4 / +4.6 ps
   * - clock latency (clk, SS), skew, port-register skew
     - 216 ps, 23.6 ps, 10.1 ps
   * - clock slew at the registers
     - 41.9 ps (limit 60)
   * - static IR drop
     - 1.73% (12.1 mV) on VDD, 1.13% on VSS, limit 3%
   * - power on the workload activity
     - 61.1 mW, of which 40.0 mW in the SRAM macros (estimate)
   * - router violations
     - 0
   * - refill address path at ``addr_in`` (flow report of the final stage)
     - +144.6 ps setup (SS), +24.2 ps hold (FF)
   * - cells synthesized / placed
     - 45,950 / 50,795
   * - coverage
     - 99.3% of lines (1,345 of 1,354), 99.0% of branches (572 of 578)
   * - mutants
     - 30 of 30, 20 of 20 in control
   * - frame period (bench_frame_cycles)
     - 34,925 cycles, goal at most 40,960
   * - directed runs of design review findings 13 to 17
     - 9 rejected tiles passed through, 41 fabric-reset trials (31 took
       the new set, 10 kept the previous one), 18 tiles ending on a
       four-word miss, 3,108 ``po_`` words sent while ``pi_`` was idle
       (``runs/review_cases.rst``)

The worst setup path runs inside mapper lane 1, from a ``recip_line``
register to ``ratio_high``. The worst hold path is the shift of chain 7 into a transfer
register, which lost its reset in this change.

What the run leaves out or estimates, from its notes: the SRAMs have typical
timing views only and are derated by 10%, so every path through them is an
estimate; their power is the specification's 4.0 and 2.5 mW per macro; the DRC
deck ran on a sample of 63 of 315 windows and the fakeram macros are black
boxes without layout in DRC and LVS; ASAP7 has no LVS deck and no antenna
rules; the rtl check rests 783 of 23,904 compare points (the interpolators'
and mappers' arithmetic) on random cycles; shift mode was not searched for
crossings; the resets' crossings are listed as scheme "other" and printed as
not verified.

The previous whole run, on commit 6c7cdde with the RTL of ad1e195, also gave
SIGNOFF PASS in 1,411 s, with setup +35.4 ps (func SS), hold +8.1 ps (FF),
IR drop 1.98% and 45,622 synthesized cells.

Two whole runs before that one failed and led to fixes:

* a run on commit 606f58d failed ``rtl`` (344 registers' next states and 36
  acoustic address pins differing, 340 window-controller registers without a
  partner), ``crossings`` (a shift-mode entry that matched nothing) and
  ``record``. The unpartnered registers were the window controller's
  two-dimensional arrays, which synthesis names by element and the rtl
  check's reader by first index and bit;
* naming them by first index and bit in synthesis (commit 207460c) fixed the
  window controller but left 380 mapper-lane registers without a partner, so
  that change was reverted and the window controller's arrays were listed
  under ``[[retimed]]`` with their reason (the equivalence checker proves the
  netlist equal to the RTL in CI).

The project's own checks on the same layout (``make -k own-checks``) all
passed: floorplan targets (9 of 9, register-file region 8.2% of the core),
SLVT share 8.7%, port-register clock skew 8.2 ps (clk, SS) and 4.1 ps (hclk,
SS), refill bound (worst 5 cycles over 111,559 misses in the 12 top-level runs
and 135,689 in the window bench), scan shift through all eight chains of the
routed netlist (2,098 shifts), four-state reset on three seeds, and each
check's bad input was rejected.
