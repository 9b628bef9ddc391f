===========
Release 1.2
===========

Release 1.2 is commit 537583b. It adds the functional ECO of the fabric reset
at the AHB-Lite port (run record ECO: fabric reset at the AHB-Lite port) on
the routed layout of release 1.1, and plain hand-off constraints for each mode
and corner (run record Hand-off views, section Release 1.2).

Run
===

In a new clone of commit 537583b, with an empty build folder,
``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=12``
synthesized the RTL of release 1.1 and built its layout to GDS, then ran
``signoff run signoff/mangart_dsc.toml -j 12 --release`` on it. Beside that
run it made the own checks of that layout, its views with their checks, and
the ECO: the patched copy, its synthesis, the stage on the routed database,
the ECO's GDS and its views with their checks. It then held the hand-off
constraints of the 1.1 views to that run's worst slacks, ran
``signoff run signoff/mangart_dsc_eco.toml -j 12 --release`` with the ECO's own
checks beside it, and held the ECO's plain constraints to the second run's
worst slacks. ``make`` exited with 0 after 9,719 s (2 h 42 min). The first sign-off run took
58 minutes, the own checks, the views and the ECO with its views beside it 73,
and the ECO configuration's run 59.

The command refuses ``--record`` together with ``--release``, since a release
run is compared with the record. The ECO configuration's figures were
therefore written by a run of their own on the main checkout before the
release commit (``signoff run signoff/mangart_dsc_eco.toml --record --only
bench,size,placement,routing,slack,constrained,exceptions,power``), and
committed with it. A first try of this run with both options stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``, and a try before that was stopped because the
four-state check's bad input ran with the ECO's file list; both were
restarted from a new clone after the fix.

Verdict lines of the layout of release 1.1 (``build/logs/signoff.log``)::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  crossings    8 of 8 items passed, 243 s
   PASS  rtl          7 of 7 items passed, 996 s
   PASS  coverage     3 of 3 items passed, 1519 s
   PASS  bench        16 of 16 items passed, 1729 s
   PASS  drc          3 of 3 items passed, 1763 s
   PASS  mutants      2 of 2 items passed, 1818 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  gatesim      24 of 24 items passed, 2096 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1268 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mangart_dsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Verdict lines of the ECO layout (``build/logs/signoff_eco.log``)::

   PASS  crossings    8 of 8 items passed, 199 s
   PASS  frozen       7 of 7 items passed, 203 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 1505 s
   PASS  bench        16 of 16 items passed, 1809 s
   PASS  gatesim      24 of 24 items passed, 1937 s
   PASS  drc          3 of 3 items passed, 1941 s
   PASS  mutants      2 of 2 items passed, 1961 s
   PASS  ir           2 of 2 items passed, 1980 s
   PASS  rtl          7 of 7 items passed, 2068 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1423 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mangart_dsc_eco: 31 passed; not applicable: antenna, rebuilt, levels

``signoff/pending`` stayed empty, and the project has no ``tb/pending``. The own
checks of both layouts passed, and each rejected
its bad input: the floorplan targets (utilization 56.52% placed on the ECO
layout), SLVT share 7.4%, port-register clock skew 12.0 ps (``clk``, SS) on
both layouts and 2.7 ps (1.1) and 3.5 ps (ECO) on ``hclk`` at SS, the refill
bound (worst 5 cycles), scan shift through all eight chains of both routed
netlists (chain 7 with 339 flops on the ECO layout), the four-state reset on
three seeds, and on the ECO ``make eco-powerup`` (eight power-up states) with
``make eco-powerup-bad`` failing on the RTL of release 1.1. Coverage of the
patched RTL was 99.3% of lines and 99.0% of branches, and 30 of 30 mutants
(20 of 20 in control) were caught. The four ECO faults were each caught by
``+test=reset`` (for example ``eco_capture_on_hready``: ``BENCH FAIL reset: 4
errors``).

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 layout
     - release 1.2 (ECO layout)
   * - setup slack, func, SS / TT / FF
     - +26.3 / +181.9 / +240.7 ps
     - +26.1 / +182.2 / +239.1 ps
   * - setup slack, shift, SS / FF
     - +5,729.5 / +5,847.6 ps
     - +5,729.6 / +5,846.8 ps
   * - hold slack, func and shift, SS / TT / FF
     - +36.2 / +24.9 / +12.4 ps
     - +36.2 / +24.9 / +12.4 ps
   * - static IR drop
     - 2.00% (14.0 mV) on VDD
     - 2.00% (14.0 mV) on VDD
   * - power on the workload activity, TT
     - 61.1 mW, of which 40.0 mW in the SRAM macros (estimate)
     - 61.1 mW, of which 40.0 mW in the SRAM macros (estimate)
   * - cells synthesized / placed
     - 45,935 / 52,758
     - 46,227 (patched netlist) / 52,773
   * - DRC, LVS, routing
     - pass, DRC on 63 of 315 windows
     - pass, DRC on 63 of 315 windows
   * - frame period
     - 34,925 cycles
     - 34,925 cycles
   * - ECO figures (frozen)
     - 
     - 62 cells added, 47 removed, 0 moved, 0 resized, 165 nets rerouted

The layout of release 1.1 was rebuilt byte for byte: its final DEF has the MD5
sum of releases 1.0 and 1.1 (afaf0720...). The ECO layout of the clone equals
the one made twice on the main checkout, byte for byte in its DEF
(0ddaa481...), and so do the ECO views' sizes and the port timing report.

Views
=====

Both sets of views were made and read back in the clone. For the ECO views
(``build/logs/eco_views.log``): every view loaded (41 lines of the read-back,
none failing); the top with two ``fakeram_256x64`` in the notch passed all
10 lines with no global-route overflow; the plain constraints passed all 60
lines, each file with 45 (func) or 37 (shift) SDC commands and nothing else,
every figure within 0.00 ps of the committed constraints; the per-mode files
passed 54 of 54; ``make port-timing`` passed with every figure within 3.2 ps
of the block's own timing (the clock to ``ac_ready`` at SS). Each bad-input
check failed as planned. After the first sign-off run the 1.1 views' mode files
and plain files gave that run's worst setup and hold to 0.00 ps
(``build/logs/views_sdc_signoff.log``). After the second run the ECO's plain files gave its worst setup and hold to
0.00 ps (``build/logs/eco_views_signoff.log``), for example func FF setup
239.13 against 239.13 ps.

CI
==

``.ci/run`` passed on a clean clone of commit 2ca8d44 with an empty HOME in
929 s, while the release run shared the machine at low priority for CI:
ci-function 628 s, and in the other lane ci-place 46 s, ci-equiv 15 s,
ci-early 215 s, ci-floorplan 3 s and ci-eco-function 650 s. Commit 537583b
adds only the sign-off record to that commit.

Signed off again on the grade's commit
======================================

Release 2.0 is commit 83782f2. Commit c2aa0c3 adds only the grade's release
record to it, and its RTL, bench, constraints, flow and ECO are release 1.2's.
In a new clone of c2aa0c3 with an empty build folder and an empty HOME,
``make signoff-release-1.2 SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=12``
rebuilt the layout of release 1.1 and the ECO layout, ran
``signoff run signoff/mangart_dsc.toml -j 12 --release`` with the own checks,
the views of both layouts and their checks beside it, held the 1.1 views'
constraints to that run's worst slacks, then ran
``signoff run signoff/mangart_dsc_eco.toml -j 12 --release`` with the ECO's
own checks beside it, and held the ECO's plain constraints to that run's
worst slacks. ``make`` exited with 0 after 14,746 s (4 h 6 min): synthesis
and the layout of release 1.1 took 4 minutes, the first sign-off run 79 (58
in the run of 537583b), the own checks, the views and the ECO with its views
beside it 153, and the ECO configuration's run 89 (59). A try in the same clone a minute
earlier stopped at synthesis, because it was started with an environment
that named no kit (``FLOW_HOME`` unset), and the build folder was emptied
before the run above. An earlier try on the same commit was ended by a
restart of the machine during the ECO configuration's run, and gave no
verdict.

Verdict lines (``build/logs/signoff.log`` and ``build/logs/signoff_eco.log``)::

   PASS  faults       9 of 9 items passed, 1880 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mangart_dsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       7 of 7 items passed, 383 s
   PASS  faults       4 of 4 items passed, 1600 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mangart_dsc_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both final DEF files have the MD5 sums of the release run of 537583b
(afaf0720... for the layout of release 1.1, 0ddaa481... for the ECO layout),
and the figures are those of that run: setup +26.33 ps (1.1) and +26.10 ps
(ECO) at SS, hold +12.37 ps at FF on both, 45,935 and 46,227 synthesized
cells, power 61.144 and 61.143 mW, frame 34,925 cycles. The own checks of
both layouts passed with the same figures as above, and each rejected its
bad input; the only MISS lines are the listed ones, the register slave's unit
bench on release 1.1's RTL and the COMMIT sweep across a core reset (review
finding 36). Every check of both sets of views passed, and the plain
constraints gave each run's worst setup and hold to 0.00 ps (for example
func FF setup 240.70 ps on 1.1 and 239.13 ps on the ECO). ``signoff/pending``
was empty.

Not checked
===========

The ECO configuration's coverage and mutants run in ``make signoff`` only.
DRC ran on sampled windows, which need not include the ECO's cells. The plain
constraint files were read in OpenROAD only.
