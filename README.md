# Mangart-DSC

Mangart-DSC is the curvilinear scan converter with frame persistence of a cart
ultrasound imaging SoC. It maps 32 x 32-pixel display tiles back onto beam and
range samples, interpolates two pixels a cycle from a register-file window
refilled out of double-buffered acoustic SRAMs, and blends each new frame into
the persisted one. It is hardened as one flat block, `mangart_dsc`, on ASAP7 at
889 ps (1.125 GHz) at the slow corner, with six SRAM macros in an L-shaped
outline whose northeast corner is left to the display controller.

![routed layout](doc/images/routed_small.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs that decided something are
recorded in [runs/](runs/index.rst), with the sign-off figures in
[runs/signoff.csv](runs/signoff.csv) and report excerpts in
[runs/signoff_run.rst](runs/signoff_run.rst).

## Status

**Signed off: SIGNOFF PASS.** The whole sign-off run on commit 71afa4c (RTL of 7954dda) passed every check in both modes at every corner (28 passed, 6 not applicable), and the project's own checks passed on the same layout. Figures that rest on the SRAMs' typical-only views (timing through the macros, power, IR drop) are estimates.

**RTL freeze.** The RTL was frozen at commit ad1e195 and has changed once
since, at commit 7954dda, for findings 13 and 14 of the design review, which
directed runs showed failing ([runs/review_cases](runs/review_cases.rst)): a
rejected descriptor now counts as a tile and returns its old words, and the
transfer registers keep the committed set through a fabric reset. An RTL
change needs a reason from a report, a review or a failing test. The outline
is frozen at commit 6c7cdde and did not change: die 207.036 x 148.500 um
(30,745 um2), core bounding box 204.876 x 146.340 um, notch 71.712 x 58.590 um
at the northeast, L-shaped core 25,780 um2, 52.1% utilization from the
synthesized netlist and 56.4% after routing (cells, taps and macros).

Figures come from the whole sign-off run on commit 71afa4c ([runs/signoff_run](runs/signoff_run.rst))
and the flow and own checks on the same layout, unless a row says otherwise.

| target | required | measured | run | state |
|---|---|---|---|---|
| frame period, 256 x 256 reference frame | at most 40,960 cycles | 34,925 cycles (1.88 pixels a cycle) | sign-off bench, `+test=workload` | closed |
| cells | about 52,000 (estimate) | 45,950 synthesized (45,737 logic cells) at `WINDOW_DEPTH` 16, the nearest depth | sign-off size; [runs/synthesis_depth](runs/synthesis_depth.rst) | closed (depth set) |
| setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 in every mode | +28.7 ps func SS; +5,714 ps shift SS | sign-off slack | closed |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | func +22.7 ps SS, +9.5 ps FF; shift +15.3 ps SS, +4.6 ps FF | sign-off slack | closed |
| port budgets, skew at port registers | as the limits give | pass | sign-off sdc, clocks | closed |
| refill address path (review finding 10) | slack >= 0 | +144.6 ps setup (SS), +24.2 ps hold (FF) at `addr_in` | flow report of the final stage, [runs/signoff_run](runs/signoff_run.rst) | closed |
| static IR drop | within 3% per rail | 1.73% (12.1 mV) on VDD | sign-off ir | closed |
| power | reported | 61.1 mW, 40.0 mW of it in the SRAMs | sign-off power, workload activity | estimate (typical-only SRAM views) |
| DRC, LVS, routing | no violation | pass (kit deck, sampled windows; SRAMs as black boxes) | sign-off drc, lvs, routing | closed |
| utilization over the L-shaped core | 52% | 52.05% synthesized, 54.82% placed | `make check-floorplan` | closed |
| outline | 1.4:1, notch 0.35 W x 0.40 H, fixed at freeze | as above | sign-off goals, `make check-floorplan` | closed |
| register-file region | one region, at most 15% of the core | 8.2%, x 27.756 to 81.162 um, y 89.640 to 129.330 um | `make check-floorplan` | closed |
| SLVT share | at most 28% of cells | 8.7% routed | `make check-slvt` | closed |
| miss to refilled entries readable | at most 5 cycles | worst 5 cycles over 111,559 misses in the twelve bench runs, asserted in every run | `make check-refill`, RTL assertion | closed |
| scan | 8 chains, 7 on `clk`, 1 on `hclk` | all 8 shift correctly on the routed netlist | `make scan-shift` | closed |
| control outputs after reset, four-state | never unknown | pass, three seeds | `make reset-x` | closed |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches, no exclusion | sign-off coverage | closed |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants | closed |
| design review findings 13 to 17 | a directed run each, fixed where it fails | 13 and 14 failed on the earlier RTL and were fixed, 15 to 17 were already handled; all pass | [runs/review_cases](runs/review_cases.rst), sign-off bench | closed |

Known limits, each written down where it applies: a footprint cut short by its source swallows the next descriptor as samples, so that tile is lost from the persistence streams' count until the next core reset (STATUS.SOT_IN_FOOTPRINT flags it, interface specification, section Tile count); COMMIT reads 1 for four `hclk` cycles after every fabric reset; a seeded fault that releases an acoustic buffer without waiting for its refill reads goes unseen, because the release latency alone already keeps the next footprint write off the last refill read ([runs/review_cases](runs/review_cases.rst)); the resets' crossings are listed as scheme "other" and the window controller's arrays under `[[retimed]]` ([runs/signoff_run](runs/signoff_run.rst)).

Open items would stand in [signoff/pending](signoff/pending), which is empty: the locked limits now give `cells = 52000`, the requirements' planned size, so the size bar is 1.5 x 52,000 = 78,000 cells with no project row ([runs/lock_sync](runs/lock_sync.rst)).

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the sign-off
function checks (lock, design, bench, coverage, mutants), synthesis and the
flow through placement with its gates (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), the equivalence
proof of the placed netlist against the RTL, the early sign-off run on the
placed layout and the floorplan target check. It took 652 s on a clean
checkout of commit d2adeee with an empty HOME.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and then the project's own checks
(`make own-checks`). Other targets: `make lint`, `make synth counts`,
`make place`, `make layout`, `make views`, `make images`, and
`tests/run_bench.sh` for the bench alone. The hand-off views (GDS, an LEF
abstract that blocks the notch on every layer, Liberty for each mode at SS and FF, each
written with one corner loaded, the routed netlist, SPEF of each corner and the
constraints) are written to `build/views/` and read back by `make views`.
`make port-timing` compares the models with the block's own timing, port by
port, and `make views-check-bad` and `make port-timing-bad` show both checks
failing on a bad input. The integration notes (section Hand-off views)
describe the views.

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
| tools/ | synthesis script, equivalence job, tool variables |
| scripts/ | generators and the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, review table, integration notes, layout pictures |
| runs/ | table of runs, run records, sign-off figures |
| tests/ | bench runner, own checks' make files, own test inputs in tests/cases/ |
