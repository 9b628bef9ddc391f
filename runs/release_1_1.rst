===========
Release 1.1
===========

Release 1.1 is commit d45c9b8. It keeps the layout of release 1.0 and changes
three hand-off views, the abstract, the constraints and the SPEF, so that a
top level can use them, and runs CI's steps side by side.

Run
===

In a new clone of commit d45c9b8, with an empty build folder,
``make signoff SIGNOFF_ARGS=--release THREADS=8`` synthesized the RTL, built
the layout to GDS, wrote the hand-off views and read them back as ``make
views`` does (abstract in a top with two SRAM macros in the notch, and each
constraints file against the committed constraints), ran ``signoff run
signoff/mangart_dsc.toml -j 8 --release`` with ``make -k own-checks`` beside
it, and then held the constraints files to the sign-off run's worst slacks.
It ran without ``--record``, so ``record`` judged the figures against
``runs/signoff.csv``. ``make`` exited with 0 after 5,433 s: the layout took 2
minutes, the views and their checks 17, and the sign-off command 72.

Verdict lines (``build/logs/signoff.log`` in the clone)::

   PASS  slack        36 of 36 items passed, 1042 s
   PASS  equiv        6 of 6 items passed, 1633 s
   PASS  clocks       16 of 16 items passed, 2356 s
   PASS  bench        16 of 16 items passed, 2457 s
   PASS  gatesim      24 of 24 items passed, 2629 s
   PASS  drc          3 of 3 items passed, 2660 s
   PASS  mutants      2 of 2 items passed, 2678 s
   PASS  ir           2 of 2 items passed, 2690 s
   PASS  rtl          7 of 7 items passed, 2781 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1514 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mangart_dsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff/pending`` stayed empty, and the release bars added no failure. The
own checks passed, and each rejected its bad input: the floorplan targets,
SLVT share 7.4%, port-register clock skew 12.0 ps (``clk``, SS) and 2.7 ps
(``hclk``, SS), the refill bound (worst 5 cycles), scan shift through all
eight chains of the routed netlist and the four-state reset on three seeds.

The final DEF and the synthesized netlist equal those of the 1.0 layout byte
for byte, and no sign-off figure moved. The figures of record are:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
   * - setup slack, func, SS / TT / FF
     - +26.3 / +181.9 / +240.7 ps
   * - setup slack, shift, SS / FF
     - +5,729.5 / +5,847.6 ps
   * - hold slack, func and shift, SS / TT / FF
     - +36.2 / +24.9 / +12.4 ps
   * - static IR drop
     - 2.00% (14.0 mV) on VDD
   * - power on the workload activity, TT
     - 61.1 mW, of which 40.0 mW in the SRAM macros (estimate)
   * - cells synthesized (logic) / placed
     - 45,935 (45,680) / 52,758
   * - frame period
     - 34,925 cycles
   * - crossings, func
     - 161

The record of release 1.0 gave the func setup slack at FF as +249.3 ps. That
was the worst input setup at FF (249.3 ps), read in place of the worst setup,
which was +240.7 ps in the 1.0 run too (the sign-off timing of that run, read
again for the constraints check), so the figure has not moved. The README and
the earlier records now give +240.7 ps.

Views
=====

The views were read back as ``make views`` does, in the clone. Every view
loaded. The top check placed the abstract with two ``fakeram_256x64`` and three
buffers in the notch, passed ``check_placement`` and routed its 32 nets
globally with an overflow of 0, and ``make notch-top-bad`` failed as required
on the abstract with the notch blocked and on the one with the 1.0 shapes.
The constraints check gave 54 of 54 items, and after the sign-off run every
worst setup and hold of both modes at SS and FF equalled the run's to 0.01
ps::

   PASS func FF setup against sign-off: hand-off 240.70 ps, sign-off 240.70 ps, -0.00 ps (limit 0.10)
   PASS func FF hold against sign-off: hand-off 12.37 ps, sign-off 12.37 ps, -0.00 ps (limit 0.10)
   PASS shift SS setup against sign-off: hand-off 5729.50 ps, sign-off 5729.50 ps, +0.00 ps (limit 0.10)

``make views-sdc-bad`` failed as required on a file with ``ac_valid`` at
``-max 350``. ``make port-timing``, ``make port-timing-bad`` and ``make
views-check-bad`` ran in the clone after the sign-off run and passed. Every
port figure of the four models came within 2.3 ps of the block's own timing
(the latest clock to ``ac_ready`` at SS, model 540.4 ps, own 542.7 ps), against
1.3 ps with the router's SPEF of release 1.0, and the paths into and out of
the SRAMs alone need 770.0 ps at SS.

.. list-table:: View sizes (bytes)
   :header-rows: 1

   * - view
     - release 1.0
     - release 1.1
   * - ``mangart_dsc.lef``
     - 60,634
     - 60,265
   * - ``mangart_dsc_slow.spef``, ``mangart_dsc_fast.spef``
     - 56,569,254 each
     - 91,089,825 each
   * - ``mangart_dsc_func.sdc``, ``mangart_dsc_shift.sdc``
     - 2,057 and 1,625, with 3,208 in ``mangart_dsc_common.sdc``
     - 6,846 and 6,098, self-contained
   * - ``mangart_dsc_func_slow.lib``, ``mangart_dsc_func_fast.lib``
     - 911,644 and 925,212
     - 912,068 and 924,327
   * - ``mangart_dsc_shift_slow.lib``, ``mangart_dsc_shift_fast.lib``
     - 752,313 and 778,222
     - 751,843 and 776,320
   * - ``mangart_dsc.gds``, ``mangart_dsc.v``
     - 92,262,014 and 9,373,041
     - the same

The SPEF files grew by 61%, because OpenROAD's extractor writes 660,289
coupling capacitances where the router's wrote 241,483, and splits the wires
into 502,433 resistor segments. The models moved with the parasitics by up
to 1.9 kB. The abstract lost the notch's obstructions on ten layers and gained
two OVERLAP rectangles.

CI
==

``.ci/run`` passed on a clean checkout of commit b06dbf8 (CI's files as in
d45c9b8) with an empty HOME in 664 s (``ci: every step passed in 664 s``,
11 minutes 4 seconds in all), the function checks setting the time while the
layout steps finished after 288 s. The release run's sign-off shared the
machine for the last minutes. Alone, on commit 1e1e8ec, CI took 606 s. CI on
commit 7cec417, its steps one after another, took 1,397 s.

What was not run
================

The views were not tried in a top beyond the global route of the top check,
and the constraints files were read in OpenROAD only. Everything that the
release 1.0 record lists as left out still holds: typical-only SRAM views,
black-box macros in DRC and LVS, no LVS deck or antenna rules in the kit, DRC
on 63 of 315 windows, and 788 compare points on random cycles.
