==================
Whole sign-off run
==================

Release run
===========

In a clean clone of commit 54edd72, with an empty build folder,
``make signoff SIGNOFF_ARGS=--release THREADS=8`` synthesized the RTL, built
the layout to GDS and the hand-off views (``make layout``, which reads every
view back), and then ran ``signoff run signoff/mangart_dsc.toml -j 8
--release`` with ``make -k own-checks`` beside it on the same layout. The
layout was built when the clone stood at commit 43366f5; it was then pulled to
54edd72, whose later commits changed only the testbench, the make file's
``signoff`` target, documents and run records, so make found the layout up to
date. The run is without ``--record``, so ``record`` judged the figures
against ``runs/signoff.csv``.

Verdict lines of the release run (``build/logs/signoff.log`` in the clone)::

   PASS  size         2 of 2 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  crossings    8 of 8 items passed, 407 s
     note: listed with a reason, and not verified: other/rst_n
   PASS  clocks       16 of 16 items passed, 1560 s
   PASS  bench        16 of 16 items passed, 1751 s
   PASS  power        4 of 4 items passed, 1753 s
   PASS  routing      5 of 5 items passed, 1824 s
   PASS  ir           2 of 2 items passed, 2155 s
   PASS  rtl          7 of 7 items passed, 2217 s
   PASS  coverage     3 of 3 items passed, 2408 s
   PASS  drc          3 of 3 items passed, 2444 s
   PASS  gatesim      24 of 24 items passed, 2459 s
   PASS  mutants      2 of 2 items passed, 2488 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1379 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mangart_dsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars added no failure, and ``signoff/pending`` is empty. The
run took about 66 minutes, the faults check 1,379 s of it, and ``make
signoff`` exited with 0. The own checks beside it passed: the floorplan
targets (9 of 9), SLVT share 7.4%, port-register clock skew 12.0 ps (``clk``,
SS) and 2.7 ps (``hclk``, SS), the refill bound (worst 5 cycles over 125,098
misses in the 12 top-level runs and 135,689 in the window bench), scan shift
through all eight chains of the routed netlist (2,098 shifts) and the
four-state reset on three seeds. Each check rejected its bad input. The
figures equal those of the record run below, within the record check's 2%.

Record run
==========

``signoff run signoff/mangart_dsc.toml --record -j 8`` on the layout of
commit 43366f5 (the same RTL, flow and constraints) wrote the 29 figures of
``runs/signoff.csv``. It passed 28 checks and failed ``gatesim``::

   PASS  faults       9 of 9 items passed, 1171 s
   FAIL  gatesim      0 of 24 items passed, 2556 s
     fail synth/test=workload: fails from seed3, ones: BENCH FAIL workload: 2 errors, after: [444] BENCH ERROR
       workload: po_valid raised for tile 0, but only 0 tiles were counted
   SIGNOFF FAIL mangart_dsc (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, record

The reset synchronizer flops have no reset since RTL 26f6788, so from a
random start (seed 3) or all ones the internal core reset is released for the
first two edges, and ``po_valid`` can rise before the power-on reset acts. The
bench's persistence sink judged it from the first edge. Sign-off asks that no
output be judged before reset has acted, and the interface specification says
that the state is unknown until the pin has been 0 for two edges. The sink now
judges nothing before the power-on reset has acted (commit db5f192). The 12
runs then passed on the RTL built with unknown initial values, from all ones
and from two random starts (36 runs, with the RTL's assertions off, since
they fire on the random state before reset; see the integration notes,
section Known limits).

Main figures of the record run, which the release run repeats:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +26.3 / +181.9 / +240.7 ps (first given here as +249.3 ps, the worst
       input setup at FF, read in place of the worst setup)
   * - hold slack, func and shift, SS / TT / FF
     - +36.2 / +24.9 / +12.4 ps
   * - setup slack, shift, SS
     - +5,729.5 ps
   * - port-register skew, SS (``clk``, ``hclk``)
     - 10.7 ps, 2.7 ps
   * - static IR drop
     - 2.00% (14 mV) on VDD, 1.02% on VSS, limit 3%
   * - power on the workload activity, TT
     - 61.1 mW, of which 40.0 mW in the SRAM macros (estimate)
   * - cells synthesized (logic) / placed
     - 45,935 (45,680) / 52,758
   * - coverage
     - 99.3% of lines (1,341 of 1,350), 99.0% of branches (570 of 576)
   * - mutants
     - 30 of 30, 20 of 20 in control
   * - frame period (``bench_frame_cycles``)
     - 34,925 cycles, goal at most 40,960
   * - crossings, func
     - 161: 2 under ``reset``, 5 under ``synchroniser``, 154 under
       ``qualified``
   * - faults
     - 9 of 9 caught (listed below)

Faults
------

.. list-table::
   :header-rows: 1

   * - entry
     - planted
     - caught by
   * - ``unload_waits_for_reload``
     - the persistence unload waits for a reload word after each word
     - bench run ``passthrough+dma_serial+release``: watchdog, no transfer
       for 20,000 cycles
   * - ``config_ack_not_apart``
     - the acknowledge is left equal to the request after a core reset
     - bench run ``commit_reset+config_restore``: 2,305 errors
   * - ``rejected_tile_not_counted``
     - a rejected in-step descriptor takes no tile turn
     - bench run ``passthrough+dma_serial+release``: watchdog after a
       mismatch
   * - ``floorplan_bank_facing_out``
     - an acoustic bank turned FN in the placed DEF
     - ``make check-floorplan``: ``FAIL macros: u_acoustic_even1.u_macro
       (FN) has its pins east, away from channel E``
   * - ``slvt_share_over``
     - every RVT cell of the placed DEF turned SLVT
     - ``make check-slvt``: ``FAIL slvt share``
   * - ``scan_si_swapped``
     - two flops of chain 3 swap scan inputs in the routed netlist
     - ``make scan-shift``: ``FAIL chain 3``
   * - ``reset_x_po_count``
     - ``po_count`` left without reset
     - ``make reset-x``: ``reset_x: FAIL``
   * - ``refill_bound_cut``
     - the refill assertion's bound cut to 4 cycles
     - ``make check-refill``: ``FAIL refill runs``
   * - ``port_register_skewed``
     - six buffers on the clock of a port register
     - ``make check-port-clocks``: ``FAIL port clock skew clk func_slow``

The fault that releases an acoustic buffer without waiting for its refill
reads has no entry, because no run can detect it (``runs/review_cases.rst``).

DRC draws
=========

The drc check runs the deck on 63 of the die's 315 windows. Four further
draws, ``signoff run ... --only drc --seed N`` with N = 11 to 14, each with
its own ``--out``, ran on the layout of commit d9651b8, whose DEF is the
release layout's byte for byte and whose GDS differs only in its date
records (compared record by record):

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - markers in rules that stock blocks break too (not judged)
   * - 11
     - PASS, 3 of 3 items, 258 rules
     - 38,854 in 14 rules
   * - 12
     - PASS
     - 39,587 in 14 rules
   * - 13
     - PASS
     - 38,481 in 14 rules
   * - 14
     - PASS
     - 35,514 in 13 rules

With the default draw these are five draws of 63 windows. Their overlap was
not counted, so the share of the die that the deck has seen is not known, and
no run covered the whole die.

What the runs leave out
=======================

The SRAMs have typical timing views only and are derated by 10%, so every
path through them is an estimate, and their power is the specification's 4.0
and 2.5 mW per macro. The fakeram macros are black boxes without layout in
DRC and LVS. ASAP7 has no LVS deck and no antenna rules. The rtl check rests
788 of 23,791 compare points (the interpolators' and mappers' arithmetic) on
random cycles. Shift mode is not searched for crossings, and its reset entry
stays scheme ``other`` for the test-mode bypass.

Earlier runs
============

The whole run on commit 71afa4c (RTL 7954dda) gave SIGNOFF PASS with setup
+28.7 ps and hold +4.6 ps (shift, FF), IR drop 1.73% and 45,950 synthesized
cells, with ``[[retimed]]`` for the window controller and both resets under
scheme ``other``. The one on commit 6c7cdde (RTL ad1e195) gave SIGNOFF PASS
with setup +35.4 ps, hold +8.1 ps and IR drop 1.98%. Two runs before that
failed and led to fixes of the rtl check's register names and of a
shift-mode crossing entry.
