=======================
Releases and their runs
=======================

A release is one commit, signed off by the sign-off command with the release
bars in a new clone with an empty build folder. Only SIGNOFF PASS signs a
release off.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 30 16

   * - release
     - commit
     - part and configuration
     - run that signs it off
     - result
   * - 1.2
     - 537583b
     - ``clk`` at 889 ps, the ECO layout of the fabric reset
       (``signoff/mangart_dsc_eco.toml``) on the layout of release 1.1
       (``signoff/mangart_dsc.toml``)
     - release run of 537583b (run record Release 1.2), signed off again on
       commit c2aa0c3 (same record, section Signed off again on the grade's
       commit)
     - SIGNOFF PASS on both configurations, twice
   * - 2.0
     - 83782f2
     - the 1.25 GHz grade, ``clk`` at 800 ps
       (``signoff/mangart_dsc_1250.toml``)
     - release run of 83782f2 (run record 1.25 GHz grade: sign-off runs)
     - SIGNOFF PASS
   * - 2.1
     - ceb4a07
     - the grade with the ECO of the COMMIT handshake at a core reset
       (``eco_1250/``, ``signoff/mangart_dsc_1250_eco.toml``)
     - sign-off in a new clone of a27cffe brought to ceb4a07 (section
       Release 2.1)
     - SIGNOFF PASS on the grade, SIGNOFF FAIL on the ECO configuration
       (faults, on a bench run's name); not signed off, replaced by release
       2.2
   * - 1.3
     - 2779396
     - ``clk`` at 889 ps, the ECO of the slave's handshakes
       (``eco_1_3/``, ``signoff/mangart_dsc_1_3.toml``) on the layout of
       release 1.1 (``signoff/mangart_dsc.toml``)
     - release run of 2779396 (section Release 1.3)
     - SIGNOFF PASS on both configurations
   * - 2.2
     - 4e379ed
     - the grade with the ECO of the slave's handshakes (``eco_2_2/``,
       ``signoff/mangart_dsc_2_2.toml``)
     - release run of 4e379ed (section Release 2.2)
     - SIGNOFF PASS on both configurations

Release 2.0
===========

Release 2.0, the grade, is commit 83782f2. In a new clone of it with an empty
build folder, ``make signoff SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_THREADS=12`` gave "SIGNOFF PASS mangart_dsc_1250: 30 passed; not
applicable: frozen, antenna, rebuilt, levels", with faults (13 of 13) and
record (31 of 31) judged. Every own check and every check of the views
passed, and make exited with 0 after 5,063 s.

Figures of release 2.0
----------------------

The figures of release 2.0 come from the release runs of commits 9cbe688 and
83782f2, which gave the same figures, and the own checks beside them, on a
layout byte for byte the same as that of the sign-off record (DEF md5
64d92ea8), unless a row says otherwise. Figures that rest on the SRAMs'
typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 25 25 38 12

   * - target
     - required
     - release 2.0
     - state
   * - setup, func, at SS (0.63 V, 100 C), TT and FF; 5% OCV, 25 ps uncertainty
     - slack >= 0 in every mode
     - +24.4 ps SS, +191.7 ps TT, +243.2 ps FF; shift +5,749.0 ps SS
     - closed
   * - hold at SS, TT and FF, 8 ps uncertainty
     - slack >= 0
     - +29.3 ps SS, +22.6 ps TT, +12.2 ps FF; shift +29.3, +18.9, +13.1 ps
     - closed
   * - frame period, 256 x 256 reference frame
     - at most 40,960 cycles (32.8 µs at 800 ps, 36.4 µs at 889 ps)
     - 34,925 cycles, 27.9 µs (2.35 Gpixel/s)
     - closed
   * - cells
     - about 52,000 (estimate)
     - 47,217 synthesized (46,956 without buffers and ties, sign-off size), 54,250 in the routed layout
     - closed (``WINDOW_DEPTH`` 16, the largest)
   * - utilization over the L-shaped core
     - 52% at the start
     - 52.59% synthesized, 55.40% placed, 57.57% routed
     - closed
   * - SLVT share
     - at most 28% of cells
     - 14.5% routed
     - closed
   * - static IR drop
     - within 3% per rail, SRAMs at 4.45 and 2.78 mW (grade)
     - 1.28% (9.0 mV) on VDD, 1.23% on VSS
     - estimate (typical-only SRAM views)
   * - power at TT on the workload
     - reported
     - 68.5 mW
     - estimate (typical-only SRAM views)
   * - outline, notch and pins
     - release 1.2's
     - abstract equal to release 1.2's in footprint and every pin, 399 items (``make check-abstract``)
     - closed
   * - register-file region
     - one region beside both lanes, at most 15% of the core, read in one cycle
     - 8.1%, x 27.756 to 81.162 um, y 89.640 to 128.790 um
     - closed
   * - miss to refilled entries readable
     - at most 5 cycles
     - worst 5 cycles, asserted in every run at 800 ps
     - closed
   * - port budgets, skew at port registers
     - as the locked limits give
     - pass; port-register skew 16.6 ps (``clk``, SS) and 2.7 ps (``hclk``, SS), sign-off clocks
     - closed
   * - scan
     - 8 chains, 7 on ``clk``, 1 on ``hclk``
     - all 8 shift on the routed netlist (1,045 flops on chains 0 to 5, 1,044 on 6, 339 on 7)
     - closed
   * - function
     - release 1.2's
     - the locked bench's twelve runs pass at 800 ps on the RTL and the netlists (sign-off bench, gatesim), and again at 0.799 ns (``make g1250-bench-spread``); the grade's RTL files equal release 1.2's (``make g1250-rtl-check``)
     - closed
   * - unit benches
     - each passes or is a listed miss
     - 7 of 7 pass
     - closed
   * - COMMIT after a core reset (review finding 36)
     - interface specification, section Resets
     - listed miss: a COMMIT up to 3 ``hclk`` edges after ``rst_n`` rises is taken early; every COMMIT from the eighth edge passes
     - open
   * - DRC, LVS, routing
     - no violation
     - pass; DRC sampled on 63 of 315 windows; SRAMs as black boxes
     - closed
   * - clock-domain and reset crossings
     - every crossing verified
     - pass: both resets under ``reset`` in func mode, the handshakes as synchronizer and qualified crossings
     - closed
   * - netlist against RTL
     - every register partnered
     - equiv: all 7,657 registers proved against the synthesized netlist; rtl: 6,877 proved, 780 compare points on random cycles (64 runs, no difference)
     - closed
   * - the project's own faults
     - each caught
     - 13 of 13: release 1.1's and the ECO's RTL faults carried to the grade's files, and the own checks' bad inputs on its layout
     - closed
   * - coverage
     - 90% of lines and branches
     - 99.2% of lines (1,330 of 1,341), 98.8% of branches (567 of 574)
     - closed
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - closed
   * - hand-off views
     - the set of 1.2, read back, port timing within 5 ps, notch top, abstract against 1.2's
     - all written and read back; every port figure within 5 ps; notch top passes; plain files equal to sign-off to 0.1 ps, also with both corners in one session
     - closed
   * - design review findings 32 to 38
     - a test or a run each
     - all run; finding 36 open (above)
     - see finding 36


The earlier release run of commit 9cbe688, in a new clone with the same
command and on the same layout, gave the same SIGNOFF PASS with faults and
record judged, and every own check passed. Two of the views' bad-input checks
expected release 1.2's figures and failed, however, so make exited with an
error. Commit 83782f2 corrected them (run record 1.25 GHz grade: sign-off
runs).

Commits after 83782f2 leave the RTL, the bench, the constraints, the flow and
the ECO as they are. They add run records and documents, the pointer proof
among the own checks (commit 9e2f11e, review finding 38) and CI's four lanes
(commit 32ffdcd). The release run of 83782f2 did not include the pointer
proof, which passes on its own in CI.

Release 1.2
===========

Release 1.2 is commit 537583b, and its RTL, sign-off bench, constraints and
ECO are unchanged since. Make still rebuilds both of its layouts. On commit
83782f2, ``make eco-layout`` in an empty build folder rebuilt the layout of
release 1.1 and the ECO layout byte for byte (DEF md5 afaf0720 and 0ddaa481,
as in the release run of 537583b). Its two configurations were signed off
again on commit c2aa0c3, which adds only the grade's release record to
83782f2, by ``make signoff-release-1.2 SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_THREADS=12`` in a new clone (run record Release 1.2, section Signed
off again on the grade's commit).

The two runs that the release of both parts names are therefore that of
83782f2 for the grade and that of c2aa0c3 for release 1.2.

The ECO layout of release 1.2, with the 62 cells that its ECO added marked, is
shown in ``doc/images/eco_routed.png`` and ``doc/images/eco_detail.png``.

Release 2.1
===========

Release 2.1 is the grade with the functional ECO of its register slave, which
refuses a COMMIT while the core is in reset or settling (integration notes,
section COMMIT at a core reset in release 2.1; run record ECO of the 1.25 GHz
grade). Its sign-off ran in a new clone with an empty build folder and an
empty HOME, but not as one uninterrupted ``make signoff``:

* ``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=12`` was
  started on commit a27cffe. It rebuilt the grade's layout byte for byte (DEF
  md5 64d92ea8) and gave "SIGNOFF PASS mangart_dsc_1250: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels", with faults 13 of 13 and
  record 31 of 31, and the grade's own checks passed.
* Commit 03040f0, which corrects the new-cell list of the ECO's picture, was
  pulled into the clone before that step ran.
* The ECO half then could not start: the grade's own checks had written
  release 1.2's patched copy into ``build/g1250/eco/src`` first, and its stamp
  kept release 2.1's copy from being made there. Commit ceb4a07 moves the
  grade's copy to a folder of its own. The make was stopped, the clone was
  brought to ceb4a07, the stale copy was removed, and the recipe's ECO half
  (the ECO layout, its views and checks, the sign-off command on
  ``signoff/mangart_dsc_1250_eco.toml`` with ``--release``, the ECO's own
  checks and the views against sign-off) was run by a script in the same
  order, while the grade's view checks, started by the stopped make, ran to
  their end and the grade's views against sign-off followed.
* The ECO layout in the clone has DEF md5 f76573eb, the same as the layout of
  the ``--record`` run. ``make eco`` in the same clone on ceb4a07 rebuilt
  release 1.2's two layouts byte for byte (DEF md5 afaf0720 and 0ddaa481).

The ECO configuration's run with ``--release`` gave "SIGNOFF FAIL
mangart_dsc_1250_eco (not signed off): 30 passed; failed: faults; not
applicable: antenna, rebuilt, levels". Faults passed 3 of 5. The two faults
that the bench's last run catches, ``commit_taken_in_reset`` and
``ack_apart_once``, made that run fail (BENCH FAIL), but the configuration
named the run ``...,period_ns=0.800`` where the command names it
``...,period_ns=0.80``, so the command did not count them:

.. code-block:: text

   fail commit_taken_in_reset: no item of bench:run/test=commit_reset+config_restore+commit_core_reset+commit_core_idle+commit_core_pulse,period_ns=0.800 went from pass to fail (fail run/test=...,period_ns=0.80: BENCH FAIL ...)

The entries now use the command's name. Every other check passed, record 40
of 40 among them (coverage 99.2% of lines and 98.8% of branches, mutants 30 of
30 and 20 of 20, equiv, rtl, crossings, frozen, goals, DRC on 63 of 315
windows, LVS, IR drop 1.28% on VDD). The grade's view checks and its views
against sign-off passed, and so did the ECO's layout, pictures, views and
their checks (``make g1250-eco-images g1250-eco-views
g1250-eco-grade-view-checks``), its own checks, run in a make of their own
beside the sign-off (``make -k`` of the ECO's own checks, the notch row, the
reset-order test, the COMMIT sweep and the bench at 0.799 ns, exit 0 after
3,339 s), and its views against sign-off (8 lines, all PASS).

The commits between a27cffe and ceb4a07 change the pictures' name matching and
the folder of the grade's copy of release 1.2's sources. The RTL, the bench,
the constraints, the flow and the ECO stage are those of a27cffe. Release 2.1
keeps two faults of the slave's handshakes (review findings 42 and 43) and is
replaced by release 2.2, so its release run was not made again.

Releases 1.3 and 2.2
====================

Releases 1.3 and 2.2 give both parts the slave whose handshakes survive any
order of resets (run record ECOs of releases 1.3 and 2.2: slave handshakes).
Each is a functional ECO on a layout that make rebuilds byte for byte, release
1.1's for release 1.3 (DEF md5 afaf0720) and the grade's for release 2.2
(64d92ea8), both rebuilt on this work's first commit. Their release runs,
``make signoff-release-1.3 SIGNOFF_ARGS=--release`` and ``make signoff
SIGNOFF_ARGS=--release`` in a new clone, are made one after the other, and
take the place of release 2.1's. Release 2.2's was made on commit 4e379ed
(section Release 2.2) and release 1.3's on commit 2779396 (section Release
1.3).

Release 2.2
===========

Release 2.2 is commit 4e379ed. In a new clone of it with an empty build
folder, ``make g1250-layout THREADS=8`` first built the grade's layout, which
came out byte for byte the same as before (DEF md5 64d92ea8), beside the
layout build of release 1.1 in a second clone. ``make signoff
SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=12`` then ran in the first
clone, with no other sign-off run on the machine, and exited with 0 after
16,354 s. It gave:

.. code-block:: text

   SIGNOFF PASS mangart_dsc_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS mangart_dsc_2_2: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in a clone, which has no locked limits
beside it; the configurations carry the same limits. The grade's run judged
faults 13 of 13 and record 31 of 31; the ECO configuration's run judged
faults 5 of 5, frozen 7 of 7, goals 12 of 12 and record 48 of 48. The ECO
layout has DEF md5 55976826, the same as that of the whole ``--record`` run.
Every own check of both layouts (scan-shift with chain 7 of 341 flops in
place on the ECO layout), every check of both sets of views (the abstracts
equal to release 1.2's in 399 of 399 items each) and both comparisons of the
views' constraints with sign-off (8 of 8 lines each) passed.

Figures of release 2.2's ECO configuration from the same run: worst setup
slack +24.4 ps at SS (func), worst hold slack +11.3 ps (FF); coverage 99.19%
of lines and 98.81% of branches; mutants 30 of 30 and 20 of 20; power 68.49 mW
at TT on the workload; IR drop 1.28% (8.96 mV) on VDD and 1.23% on VSS; DRC
with 0 violations on 63 of 315 windows; LVS with 0 shorts and 0 of 57,841
nets open. Power and IR drop rest on the SRAMs' typical-only views and are
estimates.

Release 1.3
===========

Release 1.3 is commit 2779396. In a new clone of it with an empty build
folder, ``make signoff-release-1.3 SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_THREADS=12`` built release 1.1's layout, which came out byte for byte
the same as before (DEF md5 afaf0720), and ran both configurations one after
the other, with no other sign-off run on the machine. It exited with 0 after
14,075 s and gave:

.. code-block:: text

   SIGNOFF PASS mangart_dsc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS mangart_dsc_1_3: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in a clone, as in release 2.2's run. The run
on release 1.1's layout judged faults 9 of 9 and record 31 of 31; the ECO
configuration's run judged faults 5 of 5, frozen 7 of 7, goals 11 of 11 and
record 48 of 48. The ECO layout has DEF md5 d24e32a4, the same as that of the
partial ``--record`` runs. Every own check of both layouts (scan-shift with
chain 4 of 1,053 flops and chain 7 of 341 in place on the ECO layout, the
handshake test, the reset-order test and the COMMIT sweep among them, each
with its bad input), every check of both sets of views (the ECO's abstract
equal to release 1.2's in 399 of 399 items) and both comparisons of the
views' constraints with sign-off (8 of 8 lines each) passed. CI ran beside
the run while it made its views (section CI).

Figures of release 1.3's ECO configuration from the same run: worst setup
slack +26.3 ps at SS (func), worst hold slack +12.4 ps (FF); 46,223 cells
without buffers and ties against the bar of 78,000; coverage 99.33% of lines
and 98.98% of branches; mutants 30 of 30 and 20 of 20; gate-level runs 24 of
24; power 61.17 mW at TT on the workload; IR drop 2.00% (14 mV) on VDD and
1.02% on VSS; DRC with 0 violations on 63 of 315 windows; LVS with 0 shorts
and 0 of 56,453 nets open. Power and IR drop rest on the SRAMs' typical-only
views and are estimates.

An earlier start of the same run, on the same commit, was cut off when its
machine was shut down, and left no result.

CI
==

On commit 2779396, ``.ci/run`` passed in 1,602 s in a clean clone with an
empty HOME, while the views of release 1.3's release run used one thread of
the machine. The lanes took:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - lane
     - threads
     - time (s)
   * - the grade's function checks
     - 11
     - 1,173
   * - synthesis, placement, the checks of the placed layout, the floorplan
       and the pointer proof
     - 4
     - 589 (103, 29, 406, 7, 44)
   * - bench of release 1.1's layout
     - 2
     - 902
   * - bench of release 1.3's ECO configuration
     - 2
     - 1,588
   * - bench of release 2.2's ECO configuration
     - 2
     - 1,586

CI was not timed on an idle machine.
