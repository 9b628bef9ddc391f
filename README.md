# Mangart-DSC

Mangart-DSC is the curvilinear scan converter with frame persistence of a cart
ultrasound imaging SoC. It maps 32 x 32-pixel display tiles back onto beam and
range samples, interpolates two pixels a cycle from a register-file window
refilled out of double-buffered acoustic SRAMs, and blends each new frame into
the persisted one. It is hardened as one flat block, `mangart_dsc`, on ASAP7,
with six SRAM macros in an L-shaped outline whose northeast corner is left to
the display controller. It comes in two parts that take the same place in the
SoC: release 1.3 with `clk` at 889 ps (1.125 GHz) at the slow corner, and
release 2.2, the 1.25 GHz grade with `clk` at 800 ps, which keeps the pins and
outline of the first part. Both carry the same register slave, whose
clock-domain handshakes survive any order of resets of either side.

![routed layout of the 1.25 GHz grade](doc/images/g1250_routed_small.png)

The picture is the grade's routed layout, which release 2.2 keeps but for the
298 cells of its ECO ([marked here](doc/images/g1250_eco_2_2_detail.png));
release 1.3's ECO on release 1.1's layout is
[marked here](doc/images/eco_1_3_detail.png).

Both parts are signed off. Release 1.3 is signed off at commit 2779396: its
release run in a new clone gave "SIGNOFF PASS mangart_dsc: 29 passed" on
release 1.1's layout and "SIGNOFF PASS mangart_dsc_1_3: 30 passed" on its ECO
configuration. Release 2.2 is signed off at commit 4e379ed: its release run
gave "SIGNOFF PASS mangart_dsc_1250: 29 passed" on the grade's configuration
and "SIGNOFF PASS mangart_dsc_2_2: 30 passed" on its ECO configuration. In
both runs every own check and every check of the views passed (sections
Release 1.3 and Release 2.2 of
[runs/release_history](runs/release_history.rst)). The parts they replace,
release 1.2 (commit 537583b) and release 2.0 (commit 83782f2), lose STATUS
events after short resets, can keep COMMIT[0] at 1 after a fabric and a core
reset close together, and take a COMMIT in the first `hclk` edges after
`rst_n` rises, so they need the integration rule of the integration notes
(section Known limits). Release 2.1 (commit ceb4a07) has the first two faults
and was never signed off.

## Targets and results

The figures of release 2.2 come from its release run on commit 4e379ed
(ECO layout DEF md5 55976826), which repeat those of its whole `--record` run.
Those of release 1.3 come from its release run on commit 2779396 (ECO layout
DEF md5 d24e32a4), which repeat those of its `--record` runs
([runs/eco_handshakes](runs/eco_handshakes.rst)). Release 1.2's and 2.0's
figures are in
[runs/release_history](runs/release_history.rst). Figures that rest on the
SRAMs' typical-only views (timing through the macros, power, IR drop) are
estimates.

| target | required | release 2.2 | release 1.3 | state |
| --- | --- | --- | --- | --- |
| setup, func, at SS (0.63 V, 100 C), TT and FF; 5% OCV, 25 ps uncertainty | slack >= 0 in every mode | +24.4 ps SS, +139.5 ps TT, +193.4 ps FF; shift +5,750.9 ps SS | +26.3, +162.8, +225.4 ps; shift +5,724.6 ps | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +29.5 ps SS, +21.4 ps TT, +11.3 ps FF | +36.2, +24.9, +12.4 ps | closed |
| frame period, 256 x 256 reference frame | at most 40,960 cycles (32.8 µs at 800 ps, 36.4 µs at 889 ps) | 34,925 cycles at `WINDOW_DEPTH` 16 (the slave does not take part); 36,000 at depth 8 and 35,093 at 12 (`make workload-depths`) | the same | closed |
| cells | about 52,000 (estimate) | 47,685 synthesized (patched netlist), 54,439 in the routed layout (the grade's 54,250, 298 added, 109 removed) | 46,376 synthesized (patched netlist), 52,940 routed | closed (`WINDOW_DEPTH` 16, the largest) |
| STATUS after resets (review finding 42) | every event within 16 `hclk` cycles, interface specification, section Status handshake | the handshake test passes 16 checks at 0.889 and 0.800 ns and fails on the slaves of releases 1.2 and 2.1 | the same (release run) | closed |
| COMMIT after resets (findings 36, 43) | interface specification, section Resets | no COMMIT taken while the core is in reset, and COMMIT[0] reads 0 once both sides are live: the handshake test, the reset-order test (22 checks), the COMMIT sweep (3,040 points) | the same at 889 ps (release run) | closed |
| ECO bounds | `[frozen]`: ports, pins, pin order, outline, placement, clock tree | 298 cells added, 109 removed, 0 moved, 0 resized, 636 nets rerouted | 296, 114, 0, 0, 642 | closed |
| row under the notch | no logic east of the notch's corner (the grade's IR-drop rule) | no new cell there (`make eco-2.2-notch-row`) | not applied | closed |
| DRC, LVS, routing | no violation | pass in the release run; DRC sampled; SRAMs as black boxes | pass in the release run: DRC (0 violations on 63 of 315 windows), LVS (0 shorts, 0 of 56,453 nets open) | closed |
| clock-domain and reset crossings | every crossing verified | pass, both live flags as synchronizer crossings | the same | closed |
| netlist against the patched RTL | every register partnered | equiv passes | equiv passes | closed |
| bench, coverage, mutants, gate-level runs, power, IR drop, faults | as before | pass in the release run: twelve bench runs, coverage 99.2% of lines and 98.8% of branches, mutants 30 of 30 and 20 of 20, gate-level runs, 68.5 mW, IR drop 1.28% (8.96 mV), faults 5 of 5 | pass in the release run: twelve bench runs at 889 ps, coverage 99.3% of lines and 99.0% of branches, mutants 30 of 30 and 20 of 20, gate-level runs, 61.2 mW, IR drop 2.00% (14 mV), faults 5 of 5 | closed |
| scan | 8 chains shift through the routed netlist (`make scan-shift`) | every flop in its listed position on all 8 chains, chain 7 (`hclk`) with 341 flops (`make eco-2.2-own-checks`, release run) | the same, chain 4 with 1,053 flops (release run) | closed |
| hand-off views | the set of 1.2, read back | made and read back, abstract equal to release 1.2's (399 items), constraints against sign-off 8 of 8 (release run) | the same (release run) | closed |

[signoff/pending](signoff/pending) is empty. The locked limits give
`cells = 52000`, so the size bar is 78,000 cells ([runs/lock_sync](runs/lock_sync.rst)).

## Open items

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the hand-off of both parts, are [doc/integration.rst](doc/integration.rst).
Runs that decided something are recorded in [runs/](runs/index.rst), with the
sign-off figures in [runs/signoff.csv](runs/signoff.csv).

* **Earlier releases.** Releases 1.2 and 2.0 keep findings 36, 42 and 43, and
  release 2.1 findings 42 and 43 ([integration notes](doc/integration.rst),
  section Known limits). Release 2.1's release run was never made; release
  2.2's stands in its place. The patches and make file of release 2.1
  (`eco_1250/rtl.patch`, `eco_1250/eco.mk`) and the configurations of releases
  1.2 and 2.1 (`signoff/mangart_dsc_eco.toml`,
  `signoff/mangart_dsc_1250_eco.toml`) stay in the tree outside the build and
  CI, and run at commit 2c76379.
* **A fault that no test catches.** With the fabric side taking snapshots
  while the core is not live (`tests/cases/snap_taken_unlinked`), the slave
  takes the last snapshot before a core reset a second time; the handshake
  and reset-order tests pass it, so it has no fault entry.
* **The first frame after a short core reset** can run with zero shadows when
  the set is the first since a fabric reset and was taken at the fall of
  `rst_n` (review finding 40, minor, allowed by the order of a commit and a
  frame start).
* **Estimates.** The SRAM views are typical only (timing derated by 10%, power
  from the specification's figures), and the fakeram macros are black boxes in
  the GDS, DRC and LVS. DRC is sampled on 63 of 315 windows, which need not
  include the ECOs' cells. ASAP7 has no LVS deck and no antenna rules, and the
  slow and fast SPEF are the same, because the kit has one set of extraction
  rules.
* **Unchecked.** Late resolution of a synchronizer cannot occur in zero-delay
  simulation, so the bench stands in for it with the pin's timing; the
  reset-order and handshake tests replace the synchronizers by models that
  resolve late, and do not simulate the RTL's own synchronizers. The RTL's
  immediate assertions can fire from a random start, and the gate-level runs
  have no assertions. A seeded fault that releases an acoustic buffer before
  its refill reads goes unseen and has no fault entry. The bench cannot set up
  fault c (a phase left at power-up), which `make eco-powerup` places itself.
  The four-state reset check starts through the test-mode bypass. The plain
  hand-off SDC files were read in OpenROAD only. No mean time between failures
  is stated, since the kit gives no resolution constant for its flops. At TT
  and FF the ECO layouts' worst setup slack is 14 to 52 ps below the earlier
  ECO layouts', on paths through unchanged cells, and the cause was not traced.
  The latest clock to output of `ac_ready` and the persistence outputs in
  release 1.3's models is about 31 ps above release 1.2's (integration notes,
  section Port timing), also not traced.
* **Listed misses.** The COMMIT sweeps of releases 1.2 and 2.0, and the
  register slave's unit bench on release 1.1's RTL.
* **Known limits** of both parts are listed in the
  [integration notes](doc/integration.rst), section Known limits.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the grade's
function checks and flow through placement with its checks, the benches of
release 1.1's layout and of the ECO configurations of releases 1.3 and 2.2,
and the pointer proof, in five lanes. On commit 2779396, `.ci/run` passed in
a clean clone with an empty HOME in 1,602 s, the slowest lane being release
1.3's bench (1,588 s), while the views of a release run used one thread of
the machine.

`make signoff` builds the grade and its ECO, release 2.2, from a clean
checkout and runs the whole sign-off of both configurations, one after the
other, with the own checks and the views' checks, and
`make signoff SIGNOFF_ARGS=--release` adds the release bars.
`make signoff-release-1.3` does the same for release 1.1's layout and release
1.3. The integration notes (section Building and checking) describe the build,
the checks, the other targets and the repository.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), Verilator, Yosys, SymbiYosys (`sby`, for the
pointer proof), OpenROAD, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Synthesis,
the router, the four-state simulator and the equivalence checker are the
team's in-house tools, described with their versions in
[tools/README.rst](tools/README.rst); every command that names them lives in
`tools/`.
