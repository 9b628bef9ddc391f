# Mangart-DSC

Mangart-DSC is the curvilinear scan converter with frame persistence of a cart
ultrasound imaging SoC. It maps 32 x 32-pixel display tiles back onto beam and
range samples, interpolates two pixels a cycle from a register-file window
refilled out of double-buffered acoustic SRAMs, and blends each new frame into
the persisted one. It is hardened as one flat block, `mangart_dsc`, on ASAP7,
with six SRAM macros in an L-shaped outline whose northeast corner is left to
the display controller. It comes in two parts that take the same place in the
SoC: release 1.2 with `clk` at 889 ps (1.125 GHz) at the slow corner, and the
1.25 GHz grade with `clk` at 800 ps.

![routed layout of the 1.25 GHz grade](doc/images/g1250_routed_small.png)

The picture is the grade's routed layout. Release 1.2's ECO layout, with the
62 cells that its ECO added marked, is in
[doc/images/eco_routed.png](doc/images/eco_routed.png) and
[doc/images/eco_detail.png](doc/images/eco_detail.png).

**The 1.25 GHz grade** keeps release 1.2's RTL, fabric-reset ECO included,
which placed at 800 ps with +38.1 ps to spare at SS, so no pipeline stage was
added ([runs/grade_1250_paths](runs/grade_1250_paths.rst)). It has its own
functional constraints (`clk` at 800 ps, port budgets at the same share of
the cycle), release 1.2's pins and outline, and its own layout and views,
signed off by `signoff/mangart_dsc_1250.toml`
([runs/grade_1250](runs/grade_1250.rst)). **Release 2.0, the grade, is commit
83782f2.** In a new clone of it with an empty build folder,
`make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=12` gave
"SIGNOFF PASS mangart_dsc_1250: 30 passed; not applicable: frozen, antenna,
rebuilt, levels", with faults (13 of 13) and record (31 of 31) judged, and
every own check and every check of the views passed; make exited with 0 after
5,063 s. Commits after 83782f2 leave the RTL, the bench, the constraints,
the flow and the ECO as they are: they add run records and documents, the
pointer proof among the own checks (commit 9e2f11e, review finding 38, which
the release run did not include; it passes on its own in CI) and CI's four
lanes (commit 32ffdcd). The release run of commit 9cbe688 in a
new clone, `make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=12`,
gave "SIGNOFF PASS mangart_dsc_1250: 30 passed; not applicable: frozen,
antenna, rebuilt, levels" with faults (13 of 13) and record (31 of 31) judged,
and every own check passed, but two of the views' bad-input checks expected
release 1.2's figures and failed, so that make exited with an error; commit
83782f2 corrected them.

**Release 1.2 is commit 537583b**, signed off with the release bars on both
its configurations ([runs/release_1_2](runs/release_1_2.rst)): the layout of
release 1.1 (`signoff/mangart_dsc.toml`) and the functional ECO of the fabric
reset on it (`signoff/mangart_dsc_eco.toml`), which is the release. Its RTL,
sign-off bench, constraints and ECO are unchanged since, and make still
rebuilds both of its layouts. On commit 83782f2, `make eco-layout` in an empty build folder rebuilt the
layout of release 1.1 and the ECO layout byte for byte (DEF md5 afaf0720 and
0ddaa481, as in the release run of 537583b). Release 1.2's two
configurations were signed off again in a run of their own on commit c2aa0c3,
which adds only the grade's release record to 83782f2: in a new clone with an
empty build folder, `make signoff-release-1.2 SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_THREADS=12` rebuilt both layouts byte for byte and gave "SIGNOFF PASS
mangart_dsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels"
and "SIGNOFF PASS mangart_dsc_eco: 31 passed; not applicable: antenna,
rebuilt, levels", with faults and record judged, every own check and every
check of the views passing, and make exited with 0 after 14,746 s
([runs/release_1_2](runs/release_1_2.rst), section Signed off again on the
grade's commit). The two runs that the release names are therefore that of
83782f2 for the grade and that of c2aa0c3 for release 1.2.

## How the two parts are built

Release 1.2's RTL is `rtl/` with the ECO's patch `eco/rtl.patch`, which make
applies to a copy in `build/eco/src`. The grade's file list,
`grade_1250/design.json`, takes the modules that the ECO left alone from
`rtl/` and the two that it changed as RTL files in `grade_1250/rtl/`, which
`make g1250-rtl-check` holds equal to the patched copy. The grade's functional
constraints are `constraints/mangart_dsc_1250_func.sdc`, which share the
common and shift-mode files. Both parts run the same flow scripts and make
files: `make g1250-TARGET` runs `make TARGET` for the grade in `build/g1250`,
with its file list, its constraints, release 1.2's pins from the committed
abstract `handoff/release_1_2/mangart_dsc.lef` (`PIN_PLACEMENT`), and one
floorplan addition, `grade_1250/floorplan.tcl`. Both parts use the locked
bench, the grade at `+period_ns=0.800`.

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the hand-off of both parts, are [doc/integration.rst](doc/integration.rst).
Runs that decided something are recorded in [runs/](runs/index.rst), with the
sign-off figures in [runs/signoff.csv](runs/signoff.csv).

## Status

The grade's figures come from the release runs of commits 9cbe688 and 83782f2,
which gave the same figures, and the own checks beside them, on a layout byte for byte the same as that of the sign-off
record (DEF md5 64d92ea8), unless a row says otherwise. Figures that rest on the SRAMs' typical-only views (timing
through the macros, power, IR drop) are estimates. The 1.2 column is the ECO
layout of release 1.2, from its release run on commit 537583b; the run of
commit c2aa0c3 gave the same sign-off figures on the same layouts.

| target | required | 1.25 GHz grade | release 1.2 | state (grade) |
|---|---|---|---|---|
| setup, func, at SS (0.63 V, 100 C), TT and FF; 5% OCV, 25 ps uncertainty | slack >= 0 in every mode | +24.4 ps SS, +191.7 ps TT, +243.2 ps FF; shift +5,749.0 ps SS | +26.1, +182.2, +239.1 ps; shift +5,729.6 ps | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +29.3 ps SS, +22.6 ps TT, +12.2 ps FF; shift +29.3, +18.9, +13.1 ps | +36.2, +24.9, +12.4 ps; shift the same | closed |
| frame period, 256 x 256 reference frame | at most 40,960 cycles (32.8 µs at 800 ps, 36.4 µs at 889 ps) | 34,925 cycles, 27.9 µs (2.35 Gpixel/s) | 34,925 cycles, 31.0 µs (2.11 Gpixel/s) | closed |
| cells | about 52,000 (estimate) | 47,217 synthesized (46,956 without buffers and ties, sign-off size), 54,250 in the routed layout | 46,227 synthesized (patched netlist), 52,773 in the routed layout | closed (`WINDOW_DEPTH` 16, the largest) |
| utilization over the L-shaped core | 52% at the start | 52.59% synthesized, 55.40% placed, 57.57% routed | 52.05% synthesized, 54.84% placed, 56.92% routed (layout of 1.1) | closed |
| SLVT share | at most 28% of cells | 14.5% routed | 7.4% routed | closed |
| static IR drop | within 3% per rail, SRAMs at 4.45 and 2.78 mW (grade) | 1.28% (9.0 mV) on VDD, 1.23% on VSS | 2.00% on VDD, 1.02% on VSS | estimate (typical-only SRAM views) |
| power at TT on the workload | reported | 68.5 mW | 61.1 mW | estimate (typical-only SRAM views) |
| outline, notch and pins | release 1.2's | abstract equal to release 1.2's in footprint and every pin, 399 items (`make check-abstract`) | die 207.036 x 148.500 um, notch 71.712 x 58.590 um | closed |
| register-file region | one region beside both lanes, at most 15% of the core, read in one cycle | 8.1%, x 27.756 to 81.162 um, y 89.640 to 128.790 um | 8.2%, x 27.756 to 81.162 um, y 89.640 to 129.060 um | closed |
| miss to refilled entries readable | at most 5 cycles | worst 5 cycles, asserted in every run at 800 ps | worst 5 cycles | closed |
| port budgets, skew at port registers | as the locked limits give | pass; port-register skew 16.6 ps (`clk`, SS) and 2.7 ps (`hclk`, SS), sign-off clocks | pass; 10.7 ps and 2.8 ps | closed |
| scan | 8 chains, 7 on `clk`, 1 on `hclk` | all 8 shift on the routed netlist (1,045 flops on chains 0 to 5, 1,044 on 6, 339 on 7) | the same | closed |
| function | release 1.2's | the locked bench's twelve runs pass at 800 ps on the RTL and the netlists (sign-off bench, gatesim), and again at 0.799 ns (`make g1250-bench-spread`); the grade's RTL files equal release 1.2's (`make g1250-rtl-check`) | the twelve runs at 889 ps | closed |
| unit benches | each passes or is a listed miss | 7 of 7 pass | 6 of 7 on release 1.1's RTL, the slave's a listed miss | closed |
| COMMIT after a core reset (review finding 36) | interface specification, section Resets | listed miss: a COMMIT up to 3 `hclk` edges after `rst_n` rises is taken early; every COMMIT from the eighth edge passes | the same, up to 2 edges | open |
| DRC, LVS, routing | no violation | pass; DRC sampled on 63 of 315 windows; SRAMs as black boxes | pass | closed |
| clock-domain and reset crossings | every crossing verified | pass: both resets under `reset` in func mode, the handshakes as synchronizer and qualified crossings | pass | closed |
| netlist against RTL | every register partnered | equiv: all 7,657 registers proved against the synthesized netlist; rtl: 6,877 proved, 780 compare points on random cycles (64 runs, no difference) | the same, 783 on random cycles | closed |
| the project's own faults | each caught | 13 of 13: release 1.1's and the ECO's RTL faults carried to the grade's files, and the own checks' bad inputs on its layout | 4 of 4 (ECO), 9 of 9 (1.1) | closed |
| coverage | 90% of lines and branches | 99.2% of lines (1,330 of 1,341), 98.8% of branches (567 of 574) | 99.3%, 99.0% | closed |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | closed |
| hand-off views | the set of 1.2, read back, port timing within 5 ps, notch top, abstract against 1.2's | all written and read back; every port figure within 5 ps; notch top passes; plain files equal to sign-off to 0.1 ps, also with both corners in one session | the same | closed |
| design review findings 32 to 38 | a test or a run each | all run; finding 36 open (above) | findings 13 to 31 closed | see finding 36 |

[signoff/pending](signoff/pending) is empty. The locked limits give
`cells = 52000`, so the size bar is 78,000 cells ([runs/lock_sync](runs/lock_sync.rst)).

Known limits, each written down where it applies:

* A COMMIT whose address phase comes within two (release 1.2) or three (the
  grade) `hclk` edges after `rst_n` rises is taken before the core has made its
  set pending again. COMMIT then reads 0 while the copy is pending, and a
  second COMMIT can change the transfer registers while the core may copy
  them, against the interface specification (section Resets, Core reset
  alone). This is serious and open: the RTL of releases 1.1 and 1.2 is frozen
  and the grade keeps release 1.2's function. `make commit-core-reset` and
  `make g1250-commit-core-reset` show it as a listed miss and show that every
  COMMIT from the eighth `hclk` edge after the rise on behaves as specified,
  which is the integration rule (review finding 36; integration notes,
  section Resets).
* A footprint cut short by its source swallows the next descriptor as samples,
  so that tile is lost from the persistence streams' count until the next core
  reset (STATUS.SOT_IN_FOOTPRINT flags it; interface specification, section
  Tile count).
* COMMIT reads 1 for four `hclk` cycles after every fabric reset, and a
  COMMIT write in them is held with wait states (release 1.2).
* The layout of release 1.1 (`signoff/mangart_dsc.toml`) keeps that release's
  fabric reset: after a reset of two edges an access at the first edge after
  the rise ends with OKAY and no effect, and `hreadyout` can be 0 in reset.
  Release 1.2 is the ECO layout (`signoff/mangart_dsc_eco.toml`).
* The ECO's reset rules rest on the fabric keeping the protocol's: `htrans`
  IDLE and `hready` 1 while `hresetn` is 0, a pin free of glitches, and at
  power-up `rst_n` held at 0 until `hclk` has run three edges with `hresetn`
  at 0 (review finding 27). The forced response reaches the ports through a
  combinational arc of about 90 to 100 ps at SS, so it is there only at edges
  that come that long, plus the fabric's own delay, after the fall. A bad-size
  transfer whose ERROR response reaches an edge at which `hresetn` is 0 ends
  OKAY with no effect (finding 30). Late resolution of the synchronizer
  cannot occur in zero-delay simulation; the bench stands in for it with the
  pin's timing, and the review's harness chose it directly.
* Fault c (a phase left at power-up outliving a short reset) could not be set
  up by the bench, which cannot reach the capture flops; `make eco-powerup`
  places the power-up states itself. On release 1.1 it shows the phase
  holding the bus after the rise, but no register changing (review finding 25).
* `make unit-benches` runs the seven unit benches. All pass on the grade's
  RTL. On release 1.1's RTL the register slave's bench is a listed miss,
  because that slave's capture flops keep `hreadyout` unknown in four states
  from power-up, and from a zero start it shows the fabric-reset faults that
  the ECO mends.
* A seeded fault that releases an acoustic buffer without waiting for its
  refill reads goes unseen, because the release latency alone keeps the next
  footprint write off the last refill read ([runs/review_cases](runs/review_cases.rst)),
  so it has no fault entry.
* The RTL's immediate assertions are evaluated in the first edges after
  power-up, before the internal reset acts, and can fire from a random start;
  the sign-off bench starts from zeros, and the gate-level runs have no
  assertions.
* The four-state reset check starts through the test-mode bypass, because the
  synchronizer flops have no reset and stay unknown in four states until
  clocked.
* The abstract gives the L-shaped footprint on the OVERLAP layer, which the
  kit's technology LEF leaves out, so a top must create that layer in its
  database before it reads the abstract. OpenROAD's global placer still counts
  the whole bounding box as taken, and its placement check lets macros overlap
  a block, so the top places what goes into the notch itself, and the
  project's check compares the macros with the footprint on its own
  (integration notes, section Abstract).
* The plain hand-off SDC files (one for each mode and corner) were read in
  OpenROAD only. OpenROAD's `define_scene` clears the port loads of its mode,
  which was the cause of the 4.9 ps left open in release 1.2: a session that
  times both corners must read each file after its own scene
  (`handoff/two_corner_session.tcl`, `make handoff-two-corner`). In such a
  session the kit's FF RVT library, which has one more arc on its XOR2, XNOR2
  and HAxp5 inputs than the SS library, times some internal paths
  differently; the block's worst figures do not change. The per-mode files
  of release 1.1 are still written and hold both corners' registers in Tcl.
  Timing the shift mode needs the kit's clock-gate cells without the
  condition on their falling GCLK arc, as sign-off reads them (integration
  notes, section Constraints).
* At 800 ps the bench's clocks repeat every 4 ns, so the locked runs meet
  each crossing at five alignments; `make g1250-bench-spread` runs the twelve
  runs again at 0.799 ns, which walks through every alignment (review
  finding 32). The synchronizers have 613 to 660 ps after their first flop on
  `clk` in the grade, and no mean time between failures is stated, because
  the kit gives no resolution constant for its flops (finding 33).
* The last row under the notch has its VDD rail on the notch's edge, where no
  strap reaches it inside the outline. The grade keeps logic out of that row
  east of the notch's corner (`grade_1250/floorplan.tcl`), after its drop
  there reached 3.02%. Release 1.2's layout, whose flow is frozen, has cells
  in that row; its signed-off drop is 2.00%.
* DRC runs on sampled windows (63 of 315), which need not include the ECO's
  cells; the router reported no violation on the ECO's nets.
* Estimates: the SRAM views are typical only (timing derated by 10%, power
  from the specification's figures), the fakeram macros are black boxes in the
  GDS, DRC and LVS, ASAP7 has no LVS deck and no antenna rules, and the slow
  and fast SPEF are the same because the kit has one set of extraction rules.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. For the 1.25 GHz grade
it runs the sign-off function checks (lock, design, bench, coverage, mutants),
synthesis and the flow through placement with its gates (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the equivalence proof of the placed netlist against the RTL, the
early sign-off run on the placed layout and the floorplan target check. For
release 1.2 it runs the lock, design and bench of both configurations. It
also runs the pointer proof (`make pointer-range`). The steps run in four
lanes side by side: the grade's function checks with 11 threads; synthesis,
placement, the checks of the placed layout and the pointer proof with 4; and
the bench of each of release 1.2's two configurations with 2 each, since each
waits mostly on one compile of the bench. The ECO's patched copy of the
sources is written before the lanes start. The first failing step stops the
others and is named. On commit 32ffdcd CI passed in 939 s in a clean clone
with an empty HOME (`.ci/run`), while the ECO views of a release run used one
or two threads of the machine: the function lane took 938 s, of which 829 s
went to the bench, the layout lane 467 s, and the benches of release 1.1's
layout and of the ECO 710 s and 827 s. It was not timed on an idle machine.

`make signoff` builds the grade from a clean checkout to GDS and its hand-off
views, and runs the whole sign-off of `signoff/mangart_dsc_1250.toml` with
the project's own checks and the views' checks beside it;
`make signoff SIGNOFF_ARGS=--release` adds the release bars. The grade's own
checks are the floorplan, SLVT, port clock, refill, scan-shift and four-state
checks of release 1.2 on its layout, the unit benches, the COMMIT sweep
across a core reset, release 1.2's power-up check on its slave
(`make g1250-powerup`), the equality of its RTL files with release 1.2's
(`make g1250-rtl-check`), the bench at 0.799 ns (`make g1250-bench-spread`),
the abstract against release 1.2's (`make check-abstract`), the proof that
the window controller's and persistence unit's FIFO pointers stay inside their
arrays (`make pointer-range`, shared by every part), and the views'
read-back, port timing, notch top, plain constraints and two-corner session,
each with the bad input it must reject. `make signoff-release-1.2` rebuilds
release 1.2's two layouts and signs off both configurations, one after the
other, with their own checks and views (`make own-checks`,
`make eco-own-checks`, `make eco-views`). Other targets: `make lint`,
`make synth counts`, `make g1250-place`, `make g1250-place-endpoints`,
`make g1250-sync-slack`, `make g1250-images`, `make eco-images`,
`make unit-benches`, and `tests/run_bench.sh` for release 1.1's bench alone.
The hand-off views of each part (GDS, an LEF abstract with the L-shaped
footprint and the notch open, Liberty for each mode at SS and FF, each written
with one corner loaded, the routed netlist, SPEF of each corner, a plain SDC
file for each mode and corner, and the per-mode files) are written to
`build/g1250/views/` for the grade, `build/eco/views/` for release 1.2 and
`build/views/` for the layout of release 1.1. The integration notes (sections
Hand-off and The 1.25 GHz grade) describe them.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), Verilator, Yosys, SymbiYosys (`sby`, for the
pointer proof), OpenROAD, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Synthesis,
the router, the four-state simulator and the equivalence checker are the
team's in-house tools, described with their versions in
[tools/README.rst](tools/README.rst); every command that names them lives in
`tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model (SystemVerilog package) |
| tb/ | top-level testbench, unit benches, scan and four-state benches, own simulation models of the macros and the clock-gate cell |
| constraints/ | SDC by mode (func, shift) for release 1.2, the grade's functional SDC, in ps and fF |
| flow/ | floorplan, power grid, placement, scan, clock tree, routing, GDS and view scripts, one a stage |
| handoff/ | writer, make file and plainness check of the plain hand-off constraints, one file for each mode and corner, the two-corner session, and release 1.2's abstract as the grade's reference |
| eco/ | the ECO: RTL, constraints and bench patches, the netlist comparison, the stage on the routed layout, its make file and design description, the pictures of its new cells |
| grade_1250/ | the 1.25 GHz grade: its design description, its two RTL files, its make file and its floorplan addition |
| tools/ | synthesis script, equivalence job, tool variables |
| scripts/ | generators and the project's own checks |
| signoff/ | sign-off configurations of release 1.1, of the ECO and of the 1.25 GHz grade, locked limits, pending items |
| doc/ | specification, interface, review table, integration notes, layout pictures |
| runs/ | table of runs, run records, sign-off figures |
| tests/ | bench runner, own checks' make files, the ECO's power-up check, the COMMIT sweep, the unit benches' and the abstract comparison's make files, own test inputs in tests/cases/ |
