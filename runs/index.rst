====
Runs
====

Each row is one run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks before the clock tree, 5% derates and
25 ps setup uncertainty. Cells count standard cells without the six macros.
Trial runs marked "working tree" were made on RTL that was committed a few
minutes later with small edits, so they repeat only approximately.

Which commit is which release, and which run signed it off, is given in the
record Releases and their runs (``release_history.rst``), which also holds
CI's time on the present lanes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - synth-d8
     - working tree before 668f0b4
     - synthesis
     - +4 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 41,092
     - 5,822
     - ``synthesis_depth.rst``
   * - synth-d12
     - working tree before 668f0b4
     - synthesis
     - +4 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 43,132
     - 6,150
     - ``synthesis_depth.rst``
   * - synth-d16
     - working tree before 668f0b4
     - synthesis
     - +4 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 44,108
     - 6,318
     - ``synthesis_depth.rst``
   * - place-d12-orient
     - working tree before 668f0b4
     - placement
     - +29.0
     - 0
     - not run
     - 0
     - not run
     - about 46,000 placed
     - 7,020 placed
     - ``acoustic_orientation.rst``
   * - place-d16
     - 2ad4e3f
     - placement
     - +28.0
     - 0
     - not run
     - 0
     - not run
     - 43,968 synthesized
     - 6,290 synthesized
     - ``placed_timing.rst``
   * - place-d16-rf
     - 302ce30
     - placement
     - +29.0
     - 0
     - not run
     - 0
     - not run
     - 45,719 synthesized, 47,640 placed
     - 7,094 placed
     - ``placed_timing.rst``
   * - route-d16-rf
     - 606f58d
     - routed, GDS
     - +35.4 (sign-off slack check)
     - 0
     - +9.4 (fast)
     - 0
     - 0 router violations
     - 50,628 placed
     - 7,383 placed
     - ``routed_layout.rst``
   * - signoff-frozen
     - 6c7cdde
     - whole sign-off, SIGNOFF PASS
     - +35.4 (SS)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 45,622 synthesized, 50,628 placed
     - 7,382 placed
     - ``signoff_run.rst``
   * - review-cases
     - 914f7fa and 7954dda (RTL), 376a8a0 (bench)
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``review_cases.rst``
   * - signoff-cases
     - 71afa4c (RTL of 7954dda)
     - whole sign-off, SIGNOFF PASS
     - +28.7 (SS)
     - 0
     - +4.6 (FF, shift)
     - 0
     - 0 router violations, DRC and LVS pass
     - 45,950 synthesized, 50,795 placed
     - 7,406 placed
     - ``signoff_run.rst``
   * - views
     - fa8f7fc (layout)
     - hand-off views, read back, port timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``hand_off_views.rst``
   * - lock-sync
     - fa8f7fc
     - lock and size checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,737 logic cells synthesized
     - n/a
     - ``lock_sync.rst``
   * - rtl-naming
     - 7f40b8e (before), 26f6788 (after)
     - rtl check without ``[[retimed]]``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``rtl_naming.rst``
   * - reset-sync
     - 26f6788 (RTL), 43366f5 (bench)
     - crossings check, testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``reset_sync.rst``
   * - route-hold-margin
     - d9651b8
     - routed, GDS, timing checks
     - +26.3 (sign-off slack check)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations
     - 52,758 placed
     - 7,548 placed
     - ``closure_layout.rst``
   * - signoff-record
     - 43366f5
     - whole sign-off with --record, SIGNOFF FAIL (gatesim)
     - +26.3 (SS)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 45,935 synthesized, 52,758 placed
     - 7,548 placed
     - ``signoff_run.rst``
   * - drc-seeds
     - d9651b8 (same layout as the release)
     - drc check, seeds 11 to 14
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every draw
     - n/a
     - n/a
     - ``signoff_run.rst``
   * - release-1.0
     - 54edd72, clean checkout
     - make signoff with --release, SIGNOFF PASS
     - +26.3 (SS)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 45,935 synthesized, 52,758 placed
     - 7,548 placed
     - ``signoff_run.rst``
   * - release-1.1
     - d45c9b8, new clone
     - make signoff with --release, SIGNOFF PASS, views and their checks
     - +26.3 (SS)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 45,935 synthesized, 52,758 placed
     - 7,548 placed
     - ``release_1_1.rst``
   * - eco-stage
     - 9739526 to 2ca8d44, main checkout
     - ECO stage on the routed layout of 1.1, partial sign-off runs of the ECO configuration
     - +26.1 (SS)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations, DRC (sampled) and LVS pass
     - 46,227 synthesized (patched), 52,773 placed
     - 7,548 placed
     - ``eco_fabric_reset.rst``
   * - release-1.2
     - 537583b, new clone
     - make signoff with --release, SIGNOFF PASS on both configurations, views and their checks
     - +26.1 (SS)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 46,227 synthesized (patched), 52,773 placed
     - 7,548 placed
     - ``release_1_2.rst``
   * - release-1.2-again
     - c2aa0c3, new clone
     - make signoff-release-1.2 with --release on the grade's commit, SIGNOFF PASS on both configurations, views and their checks, make exit 0
     - +26.1 (SS)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 46,227 synthesized (patched), 52,773 placed
     - 7,548 placed
     - ``release_1_2.rst``
   * - grade-paths
     - af60a0e, main checkout
     - release 1.2's RTL synthesized and placed at 800 ps, endpoints by unit
     - +38.1 (SS, placed)
     - 0
     - not run
     - 0
     - not run
     - 47,223 synthesized, 49,125 placed
     - 7,239 placed
     - ``grade_1250_paths.rst``
   * - grade-first
     - af60a0e to 4392589, main checkout
     - first layout at 800 ps to GDS, first whole sign-off run (faults and record failed), views
     - +21.0 (SS)
     - 0
     - +15.2 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 47,217 synthesized, 54,250 routed
     - 7,687 routed
     - ``grade_1250.rst``
   * - grade-pins-ir
     - 51f735a to 40e6312, main checkout
     - release 1.2's pins (abstract comparison), then the notch row left without logic after a drop of 3.02%
     - +24.4 (SS)
     - 0
     - +12.2 (FF)
     - 0
     - 0 router violations
     - 47,217 synthesized, 54,250 routed
     - 7,703 routed
     - ``grade_1250.rst``
   * - release-2.0-first
     - 9cbe688, new clone
     - make signoff with --release, SIGNOFF PASS, own checks pass, two views' bad-input checks failed
     - +24.4 (SS)
     - 0
     - +12.2 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 47,217 synthesized, 54,250 routed
     - 7,703 routed
     - ``grade_1250.rst``
   * - release-2.0
     - 83782f2, new clone
     - make signoff with --release, SIGNOFF PASS, own checks and views pass
     - +24.4 (SS)
     - 0
     - +12.2 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 47,217 synthesized, 54,250 routed
     - 7,703 routed
     - ``grade_1250.rst``
   * - ci-four-lanes
     - 32ffdcd, clean clone
     - make ci in four lanes, pass in 939 s beside the ECO views of a release run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_history.rst``
   * - eco21-first
     - working tree before f4edbce
     - ECO stage of 68 cells, sign-off equiv fails on 2 outputs and 272 registers
     - +18.9 (flow)
     - 0
     - +30.2 (flow)
     - n/a
     - 0 router violations
     - 54,308 routed
     - 7,710 routed
     - ``eco_1250.rst``
   * - eco21-proved
     - working tree before f4edbce
     - ECO stage of 969 cells with the proof of endpoints that read a new register, sign-off equiv passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations
     - n/a
     - n/a
     - ``eco_1250.rst``
   * - eco21-write-enable
     - working tree before f4edbce
     - RTL patch keeps the working registers' write enable, ECO stage of 526 cells, equiv passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations
     - n/a
     - n/a
     - ``eco_1250.rst``
   * - eco21-record
     - a27cffe
     - ECO stage of 130 cells and 4 new drivers; --record run (bench, size, placement, routing, slack, constrained, exceptions, power) passes
     - +24.4 (SS)
     - 0
     - +11.3 (FF)
     - 0
     - 0 router violations
     - 48,395 synthesized (patched), 54,354 routed
     - 7,713 routed
     - ``eco_1250.rst``
   * - ci-five-lanes
     - a27cffe, clean clone
     - make ci in five lanes, pass in 1,394 s beside a release run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_history.rst``
   * - eco22-pending-gate
     - working tree before f01ae9a
     - ECO stage of 337 cells on the grade with the fabric flag in the core's pending level, which rebuilt the tile sequencer's copy-state cone
     - +2.7 (flow)
     - 0
     - +30.4 (flow)
     - n/a
     - 0 router violations
     - 54,480 routed
     - 7,723 routed
     - ``eco_handshakes.rst``
   * - eco13
     - f01ae9a
     - ECO stage of 290 cells (13 registers) on release 1.1's layout; partial sign-off (equiv, structure, crossings, frozen, electrical, routing, slack, and with --record size, placement, constrained, exceptions) passes
     - +26.3 (SS)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations
     - 46,376 synthesized (patched), 52,940 routed
     - 7,563 routed
     - ``eco_handshakes.rst``
   * - eco22
     - f01ae9a
     - ECO stage of 296 cells (13 registers) on the grade's layout; the same partial sign-off passes, and DRC, LVS, grid, macros, rtl, clocks, sdc, corners and parasitics
     - +24.4 (SS)
     - 0
     - +11.3 (FF)
     - 0
     - 0 router violations
     - 47,685 synthesized (patched), 54,439 routed
     - 7,719 routed
     - ``eco_handshakes.rst``
   * - eco22-full
     - d1fcbdf (working tree)
     - whole --record run of the ECO configuration of release 2.2: SIGNOFF PASS, 30 passed; own scan-shift check fails on chain 7
     - +24.4 (SS)
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 47,685 synthesized (patched), 54,439 routed
     - 7,719 routed
     - ``eco_handshakes.rst``
   * - eco-scan
     - c589aa4
     - both ECO stages run again with the scan listing mended: layouts byte for byte the same, own checks of both ECOs pass in full, scan-shift included
     - as before
     - 0
     - as before
     - 0
     - as before
     - as before
     - as before
     - ``eco_handshakes.rst``
   * - rel22
     - 4e379ed
     - release run of release 2.2 in a new clone: SIGNOFF PASS on the grade's configuration (29 passed) and on the ECO configuration (30 passed), every own check and view check passes
     - +24.4 (SS)
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 47,685 synthesized (patched), 54,439 routed
     - 7,719 routed
     - ``release_history.rst``
   * - rel13
     - 2779396
     - release run of release 1.3 in a new clone: SIGNOFF PASS on release 1.1's layout (29 passed) and on the ECO configuration (30 passed), every own check and view check passes
     - +26.3 (SS)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 46,376 synthesized (patched), 52,940 routed
     - 7,563 routed
     - ``release_history.rst``
