# Mangart-DSC

Mangart-DSC is the curvilinear scan converter with frame persistence of a cart
ultrasound imaging SoC. It maps 32 x 32-pixel display tiles back onto beam and
range samples, interpolates two pixels a cycle from a register-file window
refilled out of double-buffered acoustic SRAMs, and blends each new frame into
the persisted one. It is hardened as one flat block, `mangart_dsc`, on ASAP7 at
889 ps (1.125 GHz) at the slow corner, with six SRAM macros in an L-shaped
outline whose northeast corner is left to the display controller.

![routed layout](doc/images/routed_small.png)

**Release 1.1 is commit d45c9b8.** In a new clone of that commit with an
empty build folder, `make signoff SIGNOFF_ARGS=--release THREADS=8` built the
layout from synthesis to GDS and the hand-off views, read the views back with
their checks, ran the whole sign-off with the release bars,
`signoff run signoff/mangart_dsc.toml --release -j 8`, with the project's own
checks beside it, and held the hand-off constraints to the run's worst slacks:
SIGNOFF PASS, 30 checks passed and 4 not applicable (frozen, antenna, rebuilt,
levels), with faults (9 of 9) and record (31 of 31) judged, and every own
check passed ([runs/release_1_1](runs/release_1_1.rst)). The layout is that of
release 1.0 (commit 54edd72, [runs/signoff_run](runs/signoff_run.rst)) byte
for byte in its DEF. Release 1.1 gives the abstract the L-shaped footprint
with the notch open, writes self-contained constraints and the signed-off
parasitics into the views, and runs CI's steps side by side. The layout
picture above is of that layout. Commits after it change only documents and
run records.

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the hand-off, are [doc/integration.rst](doc/integration.rst). Runs that decided
something are recorded in [runs/](runs/index.rst), with the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

## Status

Figures come from the release run on commit d45c9b8 and the own checks beside
it, unless a row says otherwise. Figures that rest on the SRAMs' typical-only
views (timing through the macros, power, IR drop) are estimates.

| target | required | measured | run | state |
|---|---|---|---|---|
| frame period, 256 x 256 reference frame | at most 40,960 cycles | 34,925 cycles (1.88 pixels a cycle, 2.11 Gpixel/s at 1.125 GHz) | sign-off bench, `+test=workload` | closed |
| cells | about 52,000 (estimate) | 45,935 synthesized (45,680 logic cells) at `WINDOW_DEPTH` 16, the largest depth; 52,758 placed and routed | sign-off size; [runs/synthesis_depth](runs/synthesis_depth.rst) | closed (depth set) |
| setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 in every mode | func +26.3 ps SS, +181.9 ps TT, +240.7 ps FF; shift +5,729.5 ps SS | sign-off slack | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +36.2 ps SS, +24.9 ps TT, +12.4 ps FF; shift the same | sign-off slack; flow margin 15 ps ([runs/closure_layout](runs/closure_layout.rst)) | closed |
| port budgets, skew at port registers | as the limits give | pass; port-register skew 10.7 ps (`clk`, SS), 2.7 ps (`hclk`, SS) | sign-off sdc, clocks | closed |
| refill address path (review finding 10) | slack >= 0 | +103.6 ps setup (SS), +33.7 ps hold (FF) at `addr_in` | flow report of the final stage | closed |
| static IR drop | within 3% per rail | 2.00% (14 mV) on VDD, 1.02% on VSS | sign-off ir | estimate (typical-only SRAM views) |
| power | reported | 61.1 mW at TT on the workload, 40.0 mW of it in the SRAMs | sign-off power | estimate (typical-only SRAM views) |
| DRC, LVS, routing | no violation | pass; DRC sampled on 63 of 315 windows, and on four more draws (seeds 11 to 14), all clean; SRAMs as black boxes | sign-off drc, lvs, routing | closed |
| clock-domain and reset crossings | every crossing verified | 161 crossings in func mode, both resets under scheme `reset`, none under `other`; shift keeps `other` for the test-mode bypass | sign-off crossings; [runs/reset_sync](runs/reset_sync.rst) | closed |
| netlist against RTL | every register partnered | 7,661 of 7,661 partnered, no `[[retimed]]` entry; 788 of 23,791 compare points on random cycles | sign-off rtl; [runs/rtl_naming](runs/rtl_naming.rst) | closed |
| the project's own faults | each caught | 9 of 9: three seeded RTL faults fail the bench, six bad inputs fail the own checks | sign-off faults | closed |
| utilization over the L-shaped core | 52% | 52.05% synthesized, 54.84% placed | `make check-floorplan` | closed |
| outline | 1.4:1, notch 0.35 W x 0.40 H, fixed at freeze | die 207.036 x 148.500 um (30,745 um2), notch 71.712 x 58.590 um | sign-off goals, `make check-floorplan` | closed |
| register-file region | one region, at most 15% of the core | 8.2%, x 27.756 to 81.162 um, y 89.640 to 129.060 um, 6,923 cells | `make check-floorplan` | closed |
| SLVT share | at most 28% of cells | 7.4% routed | `make check-slvt` | closed |
| miss to refilled entries readable | at most 5 cycles | worst 5 cycles, asserted in every run | `make check-refill`, RTL assertion | closed |
| scan | 8 chains, 7 on `clk`, 1 on `hclk` | all 8 shift correctly on the routed netlist (1,045 flops on chains 0 to 5, 1,044 on 6, 343 on 7) | `make scan-shift` | closed |
| control outputs after reset, four-state | never unknown | pass, three seeds | `make reset-x` | closed |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches, no exclusion | sign-off coverage | closed |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants | closed |
| hand-off views | built, read back, port timing within 5 ps, usable at a top | all views load; every port figure within 2.3 ps of the block's own timing; a top with two SRAM macros in the notch places legally and routes globally without overflow; each self-contained SDC gives the signed-off worst setup and hold at SS and FF to 0.01 ps | `make views`, `make port-timing` ([runs/hand_off_views](runs/hand_off_views.rst)) | closed |
| design review findings 13 to 19 | a directed run or check each | all pass | [doc/design_review](doc/design_review.rst) | closed |

[signoff/pending](signoff/pending) is empty. The locked limits give
`cells = 52000`, so the size bar is 78,000 cells ([runs/lock_sync](runs/lock_sync.rst)).

Known limits, each written down where it applies:

* A footprint cut short by its source swallows the next descriptor as samples,
  so that tile is lost from the persistence streams' count until the next core
  reset (STATUS.SOT_IN_FOOTPRINT flags it; interface specification, section
  Tile count).
* COMMIT reads 1 for four `hclk` cycles after every fabric reset.
* After a fabric reset of two edges, the shortest allowed, an AHB-Lite access
  at the first edge after the rise ends with OKAY and no effect, and when the
  reset synchronizer resolves a release late, a phase sampled at the
  second-last edge before the rise is dropped (interface specification,
  section Resets).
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
* The hand-off SDC names the reference register of each corner and takes the
  SS one unless `mangart_dsc_corner` is set to `fast`; a session that loads
  both corners at once times fast-corner port paths up to 1.9 ps (`clk`) and
  0.6 ps (`hclk`) apart from sign-off, the gap between the two registers'
  arrivals at FF. Timing the shift mode needs the kit's clock-gate cells without the
  condition on their falling GCLK arc, as sign-off reads them (integration
  notes, section Constraints). The files were read in OpenROAD only.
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
placed layout and the floorplan target check. The function checks run in one
lane with 11 threads, and synthesis, placement and the checks of the placed
layout in another with 4, side by side; the first failing step stops both
and is named. It passed in 664 s on a clean checkout of commit b06dbf8 with an
empty HOME, while the release run shared the machine, and in 606 s alone on
commit 1e1e8ec ([runs/release_1_1](runs/release_1_1.rst), section CI).

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, and runs the whole sign-off with the project's own checks
(`make own-checks`) beside it; `make signoff SIGNOFF_ARGS=--release` adds the
release bars. Other targets: `make lint`, `make synth counts`,
`make place`, `make layout`, `make views`, `make images`, and
`tests/run_bench.sh` for the bench alone. The hand-off views (GDS, an LEF
abstract with the L-shaped footprint and the notch open, Liberty for each mode
at SS and FF, each written with one corner loaded, the routed netlist, SPEF of
each corner, one self-contained constraints file for each mode and a plain SDC
file for each mode and corner) are written
to `build/views/` and read back by `make views`, which also places the abstract
in a small top with two SRAM macros in the notch and routes to it
(`make notch-top`), and times the block with each constraints file against the
committed constraints (`make handoff-sdc` for the plain files alone).
`make port-timing` compares the models with the block's
own timing, port by port, and `make views-check-bad`, `make notch-top-bad`,
`make views-sdc-bad`, `make handoff-sdc-bad` and `make port-timing-bad` show
the checks failing on a bad input. The integration notes (section Hand-off) describe the views.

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
| tools/ | synthesis script, equivalence job, tool variables |
| scripts/ | generators and the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, review table, integration notes, layout pictures |
| runs/ | table of runs, run records, sign-off figures |
| tests/ | bench runner, own checks' make files, own test inputs in tests/cases/ |
