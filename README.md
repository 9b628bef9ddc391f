# Mangart-DSC

Mangart-DSC is the curvilinear scan converter with frame persistence of a cart
ultrasound imaging SoC. It maps 32 x 32-pixel display tiles back onto beam and
range samples, interpolates two pixels a cycle from a register-file window
refilled out of double-buffered acoustic SRAMs, and blends each new frame into
the persisted one. It is hardened as one flat block, `mangart_dsc`, on ASAP7,
with six SRAM macros in an L-shaped outline whose northeast corner is left to
the display controller. It comes in two parts that take the same place in the
SoC: release 1.2 with `clk` at 889 ps (1.125 GHz) at the slow corner, and the
1.25 GHz grade with `clk` at 800 ps, which keeps release 1.2's RTL, pins and
outline.

![routed layout of the 1.25 GHz grade](doc/images/g1250_routed_small.png)

The picture is the grade's routed layout, which release 2.1 keeps but for the
132 cells of its ECO ([marked here](doc/images/g1250_eco_detail.png)).

Release 1.2 is commit 537583b, signed off by its release run and again on
commit c2aa0c3. Release 2.0, the grade, is commit 83782f2, signed off by its
release run in a new clone. Release 2.1, the grade with the ECO of its
register slave, is commit ceb4a07 and is not signed off yet. In a new clone
the sign-off command gave SIGNOFF PASS with the release bars on the grade's
layout, rebuilt byte for byte, and SIGNOFF FAIL on the ECO configuration, whose
only failed check is faults: two of its five faults failed the bench as they
must, but the configuration named that bench run with period 0.800, where the
command names it 0.80, so they were not counted. The name is corrected, and a
new release run is still to be made
([runs/release_history](runs/release_history.rst)).

## Targets and results

The 2.1 column comes from the sign-off of commit ceb4a07 in a new clone, on
the ECO layout of the grade's routed layout, and the own checks beside it; the
timing, size, power and frame figures are also those of the ECO
configuration's `--record` run on commit a27cffe, on the same layout (DEF md5
f76573eb) ([runs/eco_1250](runs/eco_1250.rst)).
The 1.2 column is the ECO layout of release 1.2, from its release run on
commit 537583b. Release 2.0's figures are in
[runs/release_history](runs/release_history.rst). Figures that rest on the
SRAMs' typical-only views (timing through the macros, power, IR drop) are
estimates.

| target | required | release 2.1 | release 1.2 | state (2.1) |
| --- | --- | --- | --- | --- |
| setup, func, at SS (0.63 V, 100 C), TT and FF; 5% OCV, 25 ps uncertainty | slack >= 0 in every mode | +24.4 ps SS, +191.5 ps TT, +242.2 ps FF; shift +5,748.8 ps SS | +26.1, +182.2, +239.1 ps; shift +5,729.6 ps | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +29.3 ps SS, +22.5 ps TT, +11.3 ps FF | +36.2, +24.9, +12.4 ps; shift the same | closed |
| frame period, 256 x 256 reference frame | at most 40,960 cycles (32.8 µs at 800 ps, 36.4 µs at 889 ps) | 34,925 cycles, 27.9 µs (2.35 Gpixel/s) | 34,925 cycles, 31.0 µs (2.11 Gpixel/s) | closed |
| cells | about 52,000 (estimate) | 48,395 synthesized (patched netlist), 54,354 in the routed layout (the grade's 54,250, 132 added, 28 removed) | 46,227 synthesized (patched netlist), 52,773 in the routed layout | closed (`WINDOW_DEPTH` 16, the largest) |
| SLVT share | at most 28% of cells | 14.5% routed | 7.4% routed | closed |
| static IR drop | within 3% per rail, SRAMs at 4.45 and 2.78 mW | 1.28% (8.96 mV) on VDD, 1.23% on VSS, as the grade's | 2.00% on VDD, 1.02% on VSS | estimate (typical-only SRAM views) |
| power at TT on the workload | reported | 68.5 mW | 61.1 mW | estimate (typical-only SRAM views) |
| outline, notch and pins | release 1.2's | the grade's, kept by `[frozen]`; abstract equal to release 1.2's in footprint and every pin (`make check-abstract` on the ECO's views) | die 207.036 x 148.500 um, notch 71.712 x 58.590 um | closed |
| row under the notch | no logic east of the notch's corner (the grade's IR-drop rule) | no new cell there (`make g1250-eco-notch-row`) | not applied | closed |
| register-file region | one region beside both lanes, at most 15% of the core, read in one cycle | 8.1%, x 27.756 to 81.162 um, y 89.640 to 128.790 um | 8.2% | closed |
| miss to refilled entries readable | at most 5 cycles | worst 5 cycles, asserted in every run at 800 ps | worst 5 cycles | closed |
| port budgets, skew at port registers | as the locked limits give | pass; port-register skew 18.3 ps (`clk`, SS) and 3.0 ps (`hclk`, SS) by `make check-port-clocks` | pass; 10.7 ps and 2.8 ps | closed |
| scan | 8 chains, 7 on `clk`, 1 on `hclk` | all 8 shift on the routed netlist; the ECO's eight new flops are on chains 3 (1,050 flops) and 7 (341) | 8 chains | closed |
| function | release 1.2's, and COMMIT after a core reset as the interface specification gives | the locked bench's twelve runs, the last one carrying the new cases, pass at 800 ps on the RTL and the netlists, and again at 0.799 ns (`make g1250-eco-bench-spread`) | the twelve runs at 889 ps | closed |
| COMMIT after a core reset (review findings 36, 39, 41) | interface specification, section Resets | no COMMIT taken while the core is in reset: the sweep passes at 3,040 points with no listed miss, and the reset-order test at 22 checks | listed miss up to 2 `hclk` edges, integration rule | closed in 2.1 |
| ECO bounds | `[frozen]`: ports, pins, pin order, outline, placement, clock tree | 132 cells added, 28 removed, 0 moved, 0 resized, 248 nets rerouted | 62, 47, 0, 0, 165 | closed |
| DRC, LVS, routing | no violation | pass; DRC sampled on 63 of 315 windows; SRAMs as black boxes; the router reported no violation after the ECO | pass | closed |
| clock-domain and reset crossings | every crossing verified | pass, the live flag as a synchronizer crossing | pass | closed |
| netlist against RTL | every register partnered | equiv: every register of the ECO netlist proved against the patched netlist; rtl: 780 of 23,800 compare points on random cycles | the same, 783 on random cycles | closed |
| the project's own faults | each caught | 3 of 5 counted; the other 2 failed the bench run as they must but were not counted, as above | 4 of 4 (ECO), 9 of 9 (1.1) | open |
| coverage | 90% of lines and branches | 99.2% of lines (1,335 of 1,346), 98.8% of branches (570 of 577) | 99.3%, 99.0% | closed |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | closed |
| hand-off views | the set of 1.2, read back, port timing within 5 ps, notch top, two-corner session, a plain SDC for each mode and corner | all written from the ECO layout and read back; port timing within 5 ps; notch top, abstract and two-corner session pass; plain files equal to sign-off | the same | closed |
| design review findings 36, 39 to 41 | a test or a run each | all run | findings 13 to 31 closed | closed |

[signoff/pending](signoff/pending) is empty. The locked limits give
`cells = 52000`, so the size bar is 78,000 cells ([runs/lock_sync](runs/lock_sync.rst)).

## Open items

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the hand-off of both parts, are [doc/integration.rst](doc/integration.rst).
Runs that decided something are recorded in [runs/](runs/index.rst), with the
sign-off figures in [runs/signoff.csv](runs/signoff.csv).

* **Review finding 36** (serious) is fixed in release 2.1 and stays open for
  releases 1.2 and 2.0, whose RTL is frozen. A COMMIT whose address phase
  comes within two (1.2) or three (2.0) `hclk` edges after `rst_n` rises is
  taken before the core has made its set pending again, and `make
  commit-core-reset` and `make g1250-commit-core-reset` keep it as a listed
  miss. Their integration rule stands: no COMMIT write while `rst_n` is 0 or
  before the eighth rising `hclk` edge after it rises. Release 2.1 drops the
  rule ([integration notes](doc/integration.rst), sections Resets and COMMIT at
  a core reset in release 2.1; [review table](doc/design_review.rst)).
* **Release 2.1 is not signed off.** Its ECO configuration failed only the
  faults check, on the name of the bench run in two fault entries (corrected
  since), and its sign-off ran in two halves by hand after a copy collision
  that commit ceb4a07 fixes. One uninterrupted `make signoff
  SIGNOFF_ARGS=--release` of the final commit is still to be made
  ([runs/release_history](runs/release_history.rst)).
* **Release 2.1's first frame after a short core reset** can run with zero
  shadows when the set is the first since a fabric reset and was taken at the
  fall of `rst_n` (review finding 40, minor, allowed by the order of a commit
  and a frame start); the reset-order test does not check that frame.
* **Estimates.** The SRAM views are typical only (timing derated by 10%, power
  from the specification's figures), and the fakeram macros are black boxes in
  the GDS, DRC and LVS. DRC is sampled on 63 of 315 windows, which need not
  include the ECO's cells. ASAP7 has no LVS deck and no antenna rules, and the
  slow and fast SPEF are the same, because the kit has one set of extraction
  rules.
* **Unchecked.** Late resolution of a synchronizer cannot occur in zero-delay
  simulation, so the bench stands in for it with the pin's timing; only the
  reset-order test of release 2.1 replaces the synchronizers by models that
  resolve late, and it does not simulate the RTL's own synchronizers. The RTL's
  immediate assertions can fire from a random start, and the gate-level runs
  have no assertions. A seeded fault that releases an acoustic buffer before
  its refill reads goes unseen and has no fault entry. The bench cannot set up
  fault c (a phase left at power-up), which `make eco-powerup` places itself.
  The four-state reset check starts through the test-mode bypass. The plain
  hand-off SDC files were read in OpenROAD only. No mean time between failures
  is stated, since the kit gives no resolution constant for its flops. The
  release run of 83782f2 did not include the pointer proof (review finding 38),
  which passes on its own in CI.
* **Listed misses.** Besides the COMMIT sweeps, the register slave's unit bench
  is a listed miss on release 1.1's RTL.
* **Known limits** of both parts are listed in the
  [integration notes](doc/integration.rst), section Known limits.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the grade's
function checks and flow through placement with its checks, the benches of
release 2.1's ECO configuration and of release 1.2's two, and the pointer
proof, in five lanes. On commit a27cffe CI passed in 1,394 s in a clean clone
with an empty HOME (`.ci/run`), while the release run of the same commit used
twelve or more threads of the machine, which is above the aim of 20 minutes;
it was not timed on an idle machine.

`make signoff` builds the grade and its ECO, release 2.1, from a clean
checkout and runs the whole sign-off of both configurations, one after the
other, with the own checks and the views' checks, and
`make signoff SIGNOFF_ARGS=--release` adds the release bars.
`make signoff-release-1.2` does the same for release 1.2. The integration
notes (section Building and checking) describe the build, the checks, the
other targets and the repository.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), Verilator, Yosys, SymbiYosys (`sby`, for the
pointer proof), OpenROAD, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Synthesis,
the router, the four-state simulator and the equivalence checker are the
team's in-house tools, described with their versions in
[tools/README.rst](tools/README.rst); every command that names them lives in
`tools/`.
