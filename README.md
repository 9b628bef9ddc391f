# Mangart-DSC

Mangart-DSC is the curvilinear scan converter with frame persistence of a cart
ultrasound imaging SoC. It maps 32 x 32-pixel display tiles back onto beam and
range samples, interpolates two pixels a cycle from a register-file window
refilled out of double-buffered acoustic SRAMs, and blends each new frame into
the persisted one. It is hardened as one flat block, `mangart_dsc`, on ASAP7 at
889 ps (1.125 GHz) at the slow corner, with six SRAM macros in an L-shaped
outline whose northeast corner is left to the display controller.

![routed layout](doc/images/routed_small.png)

**Release 1.2 is commit 537583b.** It adds a functional ECO on the signed-off
layout of release 1.1 for the fabric reset at the AHB-Lite port, and plain
hand-off constraints for each mode and corner. In a new clone of that commit
with an empty build folder,
`make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=12`
rebuilt the layout of release 1.1 from synthesis to GDS, applied the ECO to
it, wrote and read back both sets of views, and ran the whole sign-off with
the release bars on both configurations, one after the other, with the
project's own checks beside each. Both gave SIGNOFF PASS: "SIGNOFF PASS
mangart_dsc_eco: 31 passed; not applicable: antenna, rebuilt, levels" for the
ECO layout, with faults (4 of 4) and record (31 of 31) judged, and "SIGNOFF
PASS mangart_dsc: 30 passed; not applicable: frozen, antenna, rebuilt,
levels" for the layout of release 1.1, which was rebuilt byte for byte. Every
own check passed, and `make` exited with 0 after 9,719 s
([runs/release_1_2](runs/release_1_2.rst)).

The ECO makes the slave keep the protocol's reset rules (review findings 23 to
31, [runs/eco_fabric_reset](runs/eco_fabric_reset.rst)). `hreadyout` is 1 and
`hresp` OKAY at every `hclk` edge at which `hresetn` is 0, from power-up on,
because the raw `hresetn` forces them through two gates. Every address phase
that a manager presents after `hresetn` rises completes with its effect, with
wait states while the internal reset is still asserted or, for COMMIT, while
the four settling cycles after it run. A phase left in the capture flops at
power-up is replaced during the reset. The RTL, bench, constraints and flow of
release 1.1 stay as they are; the changes are patches in `eco/` that make
applies to a copy, and `eco/eco.tcl` builds the 51 changed cells into free
sites of the routed database with 11 hold buffers, removes 47 cells, moves
none, and routes 93 nets again. `signoff/mangart_dsc.toml` still signs off the layout of release 1.1,
which make rebuilds byte for byte, and `signoff/mangart_dsc_eco.toml` the ECO
layout. The layout picture above is of release 1.1; the ECO's cells lie
under the AHB-Lite pins on the north edge. Commits after the release commit
change only documents and run records.

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the hand-off, are [doc/integration.rst](doc/integration.rst). Runs that decided
something are recorded in [runs/](runs/index.rst), with the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

## Status

Figures come from the release run on commit 537583b and the own checks beside
it, unless a row says otherwise. "1.2" is the ECO layout
(`signoff/mangart_dsc_eco.toml`), the release; "1.1" is the layout of release
1.1 (`signoff/mangart_dsc.toml`), which the same run rebuilt and signed off
again. Figures that rest on the SRAMs' typical-only views (timing through the
macros, power, IR drop) are estimates.

| target | required | measured | run | state |
|---|---|---|---|---|
| frame period, 256 x 256 reference frame | at most 40,960 cycles | 34,925 cycles (1.88 pixels a cycle, 2.11 Gpixel/s at 1.125 GHz), both | sign-off bench, `+test=workload` | closed |
| cells | about 52,000 (estimate) | 1.2: 46,227 in the resynthesized patched netlist, 52,773 placed and routed; 1.1: 45,935 synthesized (45,680 logic cells) at `WINDOW_DEPTH` 16, the largest depth, 52,758 placed | sign-off size; [runs/synthesis_depth](runs/synthesis_depth.rst) | closed (depth set) |
| setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 in every mode | 1.2: func +26.1 ps SS, +182.2 ps TT, +239.1 ps FF; shift +5,729.6 ps SS. 1.1: func +26.3, +181.9, +240.7 ps; shift +5,729.5 ps | sign-off slack | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +36.2 ps SS, +24.9 ps TT, +12.4 ps FF in both; shift the same | sign-off slack; flow margin 15 ps ([runs/closure_layout](runs/closure_layout.rst)) | closed |
| port budgets, skew at port registers | as the limits give | pass in both; port-register skew 10.7 ps (`clk`, SS) and 2.7 ps (`hclk`, SS) in 1.1, 10.7 ps (`clk`, SS) and 2.8 ps (`hclk`, SS) in 1.2 | sign-off sdc, clocks | closed |
| refill address path (review finding 10) | slack >= 0 | +103.6 ps setup (SS), +33.7 ps hold (FF) at `addr_in`, layout of 1.1, which the ECO does not touch | flow report of the final stage | closed |
| static IR drop | within 3% per rail | 2.00% (14 mV) on VDD, 1.02% on VSS, both | sign-off ir | estimate (typical-only SRAM views) |
| power | reported | 61.1 mW at TT on the workload, 40.0 mW of it in the SRAMs, both | sign-off power | estimate (typical-only SRAM views) |
| DRC, LVS, routing | no violation | pass in both; DRC sampled on 63 of 315 windows; SRAMs as black boxes | sign-off drc, lvs, routing | closed |
| clock-domain and reset crossings | every crossing verified | both resets under scheme `reset` in func mode, `hresetn` reaching only its synchronizer and, in 1.2, the two gates of the forced response; shift keeps `other` for the test-mode bypass | sign-off crossings; [runs/reset_sync](runs/reset_sync.rst) | closed |
| netlist against RTL | every register partnered | 1.2: the ECO netlist proved equal to the resynthesized patched netlist (equiv), and 783 of 23,779 compare points against the patched RTL on random cycles; 1.1: 788 of 23,791 | sign-off equiv, rtl; [runs/rtl_naming](runs/rtl_naming.rst) | closed |
| the ECO on the routed layout | within the plan's bounds, no start cell moved | 62 cells added (51 in the patched cones, 11 hold buffers), 47 removed, 0 moved, 0 resized, 165 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept | sign-off frozen, goals; [runs/eco_fabric_reset](runs/eco_fabric_reset.rst) | closed |
| the project's own faults | each caught | 1.2: 4 of 4, each fix undone fails the bench; 1.1: 9 of 9 | sign-off faults | closed |
| utilization over the L-shaped core | 52% | 52.05% synthesized, 54.84% placed (1.1); 56.52% with the ECO's cells in the routed layout | `make check-floorplan`, `make eco-check-floorplan` | closed |
| outline | 1.4:1, notch 0.35 W x 0.40 H, fixed at freeze | die 207.036 x 148.500 um (30,745 um2), notch 71.712 x 58.590 um | sign-off goals, `make check-floorplan` | closed |
| register-file region | one region, at most 15% of the core | 8.2%, x 27.756 to 81.162 um, y 89.640 to 129.060 um | `make check-floorplan` | closed |
| SLVT share | at most 28% of cells | 7.4% routed, both | `make check-slvt` | closed |
| miss to refilled entries readable | at most 5 cycles | worst 5 cycles, asserted in every run | `make check-refill` | closed |
| scan | 8 chains, 7 on `clk`, 1 on `hclk` | all 8 shift correctly on the routed netlists (1,045 flops on chains 0 to 5, 1,044 on 6; chain 7 has 339 in 1.2, where the ECO removed four registers, and 343 in 1.1) | `make scan-shift` | closed |
| control outputs after reset, four-state | never unknown | pass, three seeds, both | `make reset-x` | closed |
| AHB-Lite reset rules (findings 23 to 31) | as the interface specification, section Resets | pass in 1.2: the bench's `reset` run and `make eco-powerup`; each failed on 1.1 first | sign-off bench; [runs/eco_fabric_reset](runs/eco_fabric_reset.rst) | closed |
| coverage | 90% of lines and branches | 1.2: 99.3% of lines (1,332 of 1,341), 99.0% of branches (568 of 574); 1.1: 99.3% and 99.0%; no exclusion | sign-off coverage | closed |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control, both | sign-off mutants | closed |
| hand-off views | built, read back, port timing within 5 ps, usable at a top | 1.2 views from the ECO layout: all load; every port figure within 3.2 ps of the block's own timing; a top with two SRAM macros in the notch places legally and routes globally without overflow; each plain SDC file gives the signed-off worst setup and hold of its corner to 0.01 ps | `make eco-views`, `make port-timing` ([runs/hand_off_views](runs/hand_off_views.rst)) | closed |
| design review findings 13 to 31 | a directed run or check each | all pass | [doc/design_review](doc/design_review.rst) | closed |

[signoff/pending](signoff/pending) is empty. The locked limits give
`cells = 52000`, so the size bar is 78,000 cells ([runs/lock_sync](runs/lock_sync.rst)).

Known limits, each written down where it applies:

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
* The unit bench of the register slave (`tb/unit/ahb_tb.sv`) expects the ID
  of depth 12 and the settling of release 1.0 and fails on both RTLs; no make
  target runs it.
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
  OpenROAD only. Loaded as two modes of one session, they gave func FF setup
  4.9 ps above a one-corner session on the layout of release 1.1, for a cause
  not found; each corner is timed in a session of its own. The per-mode files
  of release 1.1 are still written and hold both corners' registers in Tcl.
  Timing the shift mode needs the kit's clock-gate cells without the
  condition on their falling GCLK arc, as sign-off reads them (integration
  notes, section Constraints).
* DRC runs on sampled windows (63 of 315), which need not include the ECO's
  cells; the router reported no violation on the ECO's nets.
* Estimates: the SRAM views are typical only (timing derated by 10%, power
  from the specification's figures), the fakeram macros are black boxes in the
  GDS, DRC and LVS, ASAP7 has no LVS deck and no antenna rules, and the slow
  and fast SPEF are the same because the kit has one set of extraction rules.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the sign-off
function checks (lock, design, bench, coverage, mutants), synthesis and the
flow through placement with its gates (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), the equivalence
proof of the placed netlist against the RTL, the early sign-off run on the
placed layout, the floorplan target check, and the ECO configuration's lock,
design and bench on the patched copy. The function checks run in one lane
with 11 threads, and synthesis, placement, the checks of the placed layout and
then the ECO's checks in another with 4, side by side; the first failing step
stops both and is named. The ECO configuration's coverage and mutants run in
`make signoff` only, to keep CI within its aim of 20 minutes. It passed in 929 s on a clean checkout of commit 2ca8d44 with an empty HOME,
at low priority while another run shared the machine; the ECO lane's steps
took 650 s of it ([runs/release_1_2](runs/release_1_2.rst), section CI).

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, applies the ECO, and runs the whole sign-off of both
configurations, one after the other, with the project's own checks beside
each (`make own-checks`, `make eco-own-checks`);
`make signoff SIGNOFF_ARGS=--release` adds the release bars. The ECO's steps
are `make eco-src` (the patched copy in `build/eco/src`), `make eco-synth`,
`make eco-change` (the changed endpoints and cones), `make eco-layout` and
`make eco` (GDS and picture), `make eco-views`, `make eco-own-checks` and
`make eco-powerup`. Other targets: `make lint`, `make synth counts`,
`make place`, `make layout`, `make views`, `make images`, and
`tests/run_bench.sh` for the bench alone. The hand-off views (GDS, an LEF
abstract with the L-shaped footprint and the notch open, Liberty for each mode
at SS and FF, each written with one corner loaded, the routed netlist, SPEF of
each corner, a plain SDC file for each mode and corner, and the per-mode files
of release 1.1) are written to `build/eco/views/` for the ECO layout and to
`build/views/` for the layout of release 1.1, and read back by
`make eco-views` and `make views`, which also place the abstract in a small
top with two SRAM macros in the notch and route to it (`make notch-top`), and
time the block with each constraints file against the committed constraints
(`make handoff-sdc` for the plain files alone). `make port-timing` compares
the models with the block's own timing, port by port, and
`make views-check-bad`, `make notch-top-bad`, `make views-sdc-bad`,
`make handoff-sdc-bad`, `make port-timing-bad` and `make eco-powerup-bad`
show the checks failing on a bad input. The integration notes (section
Hand-off) describe the views.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), Verilator, Yosys, OpenROAD, KLayout, Python 3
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
| constraints/ | SDC by mode (func, shift), in ps and fF |
| flow/ | floorplan, power grid, placement, scan, clock tree, routing, GDS and view scripts, one a stage |
| handoff/ | writer, make file and plainness check of the plain hand-off constraints, one file for each mode and corner |
| eco/ | the ECO: RTL, constraints and bench patches, the netlist comparison, the stage on the routed layout, its make file and design description |
| tools/ | synthesis script, equivalence job, tool variables |
| scripts/ | generators and the project's own checks |
| signoff/ | sign-off configurations of release 1.1 and of the ECO, locked limits, pending items |
| doc/ | specification, interface, review table, integration notes, layout pictures |
| runs/ | table of runs, run records, sign-off figures |
| tests/ | bench runner, own checks' make files, the ECO's power-up check, own test inputs in tests/cases/ |
