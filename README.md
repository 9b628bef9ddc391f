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

The picture is the grade's routed layout.

Release 1.2 is commit 537583b, signed off by its release run and again on
commit c2aa0c3, and release 2.0, the grade, is commit 83782f2, signed off by
its release run in a new clone (SIGNOFF PASS). Release 2.1 is the grade with
the COMMIT ECO of its register slave. It has not been signed off, so its
commit, its run and every figure of it are R21-PENDING
([runs/release_history](runs/release_history.rst)).

## Targets and results

The figures of release 2.0 come from the release runs of commits 9cbe688 and
83782f2, which gave the same figures, and the own checks beside them, on a
layout byte for byte the same as that of the sign-off record (DEF md5
64d92ea8), unless a row says otherwise. The 1.2 column is the ECO layout of
release 1.2, from its release run on commit 537583b; the run of commit c2aa0c3
gave the same sign-off figures on the same layouts. Figures that rest on the
SRAMs' typical-only views (timing through the macros, power, IR drop) are
estimates.

| target | required | release 2.1 | release 2.0 (grade) | release 1.2 | state (2.0) |
| --- | --- | --- | --- | --- | --- |
| setup, func, at SS (0.63 V, 100 C), TT and FF; 5% OCV, 25 ps uncertainty | slack >= 0 in every mode | R21-PENDING | +24.4 ps SS, +191.7 ps TT, +243.2 ps FF; shift +5,749.0 ps SS | +26.1, +182.2, +239.1 ps; shift +5,729.6 ps | closed |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | R21-PENDING | +29.3 ps SS, +22.6 ps TT, +12.2 ps FF; shift +29.3, +18.9, +13.1 ps | +36.2, +24.9, +12.4 ps; shift the same | closed |
| frame period, 256 x 256 reference frame | at most 40,960 cycles (32.8 µs at 800 ps, 36.4 µs at 889 ps) | R21-PENDING | 34,925 cycles, 27.9 µs (2.35 Gpixel/s) | 34,925 cycles, 31.0 µs (2.11 Gpixel/s) | closed |
| cells | about 52,000 (estimate) | R21-PENDING | 47,217 synthesized (46,956 without buffers and ties, sign-off size), 54,250 in the routed layout | 46,227 synthesized (patched netlist), 52,773 in the routed layout | closed (`WINDOW_DEPTH` 16, the largest) |
| utilization over the L-shaped core | 52% at the start | R21-PENDING | 52.59% synthesized, 55.40% placed, 57.57% routed | 52.05% synthesized, 54.84% placed, 56.92% routed (layout of 1.1) | closed |
| SLVT share | at most 28% of cells | R21-PENDING | 14.5% routed | 7.4% routed | closed |
| static IR drop | within 3% per rail, SRAMs at 4.45 and 2.78 mW (grade) | R21-PENDING | 1.28% (9.0 mV) on VDD, 1.23% on VSS | 2.00% on VDD, 1.02% on VSS | estimate (typical-only SRAM views) |
| power at TT on the workload | reported | R21-PENDING | 68.5 mW | 61.1 mW | estimate (typical-only SRAM views) |
| outline, notch and pins | release 1.2's | R21-PENDING | abstract equal to release 1.2's in footprint and every pin, 399 items (`make check-abstract`) | die 207.036 x 148.500 um, notch 71.712 x 58.590 um | closed |
| register-file region | one region beside both lanes, at most 15% of the core, read in one cycle | R21-PENDING | 8.1%, x 27.756 to 81.162 um, y 89.640 to 128.790 um | 8.2%, x 27.756 to 81.162 um, y 89.640 to 129.060 um | closed |
| miss to refilled entries readable | at most 5 cycles | R21-PENDING | worst 5 cycles, asserted in every run at 800 ps | worst 5 cycles | closed |
| port budgets, skew at port registers | as the locked limits give | R21-PENDING | pass; port-register skew 16.6 ps (`clk`, SS) and 2.7 ps (`hclk`, SS), sign-off clocks | pass; 10.7 ps and 2.8 ps | closed |
| scan | 8 chains, 7 on `clk`, 1 on `hclk` | R21-PENDING | all 8 shift on the routed netlist (1,045 flops on chains 0 to 5, 1,044 on 6, 339 on 7) | the same | closed |
| function | release 1.2's | R21-PENDING | the locked bench's twelve runs pass at 800 ps on the RTL and the netlists (sign-off bench, gatesim), and again at 0.799 ns (`make g1250-bench-spread`); the grade's RTL files equal release 1.2's (`make g1250-rtl-check`) | the twelve runs at 889 ps | closed |
| unit benches | each passes or is a listed miss | R21-PENDING | 7 of 7 pass | 6 of 7 on release 1.1's RTL, the slave's a listed miss | closed |
| COMMIT after a core reset (review finding 36) | interface specification, section Resets | R21-PENDING | listed miss: a COMMIT up to 3 `hclk` edges after `rst_n` rises is taken early; every COMMIT from the eighth edge passes | the same, up to 2 edges | open |
| DRC, LVS, routing | no violation | R21-PENDING | pass; DRC sampled on 63 of 315 windows; SRAMs as black boxes | pass | closed |
| clock-domain and reset crossings | every crossing verified | R21-PENDING | pass: both resets under `reset` in func mode, the handshakes as synchronizer and qualified crossings | pass | closed |
| netlist against RTL | every register partnered | R21-PENDING | equiv: all 7,657 registers proved against the synthesized netlist; rtl: 6,877 proved, 780 compare points on random cycles (64 runs, no difference) | the same, 783 on random cycles | closed |
| the project's own faults | each caught | R21-PENDING | 13 of 13: release 1.1's and the ECO's RTL faults carried to the grade's files, and the own checks' bad inputs on its layout | 4 of 4 (ECO), 9 of 9 (1.1) | closed |
| coverage | 90% of lines and branches | R21-PENDING | 99.2% of lines (1,330 of 1,341), 98.8% of branches (567 of 574) | 99.3%, 99.0% | closed |
| mutants | 26 of 30, 14 of 20 in control | R21-PENDING | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | closed |
| hand-off views | the set of 1.2, read back, port timing within 5 ps, notch top, abstract against 1.2's | R21-PENDING | all written and read back; every port figure within 5 ps; notch top passes; plain files equal to sign-off to 0.1 ps, also with both corners in one session | the same | closed |
| design review findings 32 to 38 | a test or a run each | R21-PENDING | all run; finding 36 open (above) | findings 13 to 31 closed | see finding 36 |

[signoff/pending](signoff/pending) is empty. The locked limits give
`cells = 52000`, so the size bar is 78,000 cells ([runs/lock_sync](runs/lock_sync.rst)).

## Open items

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the hand-off of both parts, are [doc/integration.rst](doc/integration.rst).
Runs that decided something are recorded in [runs/](runs/index.rst), with the
sign-off figures in [runs/signoff.csv](runs/signoff.csv).

* **Review finding 36** (serious) is open for releases 1.2 and 2.0. A COMMIT
  whose address phase comes within two (1.2) or three (2.0) `hclk` edges after
  `rst_n` rises is taken before the core has made its set pending again, and
  `make commit-core-reset` and `make g1250-commit-core-reset` keep it as a
  listed miss. Their integration rule stands: no COMMIT write while `rst_n` is
  0 or before the eighth rising `hclk` edge after it rises. It is to be fixed
  in release 2.1, which drops the rule ([integration notes](doc/integration.rst),
  section Resets; [review table](doc/design_review.rst)).
* **Release 2.1** is not signed off, and its column above is R21-PENDING.
* **Estimates.** The SRAM views are typical only (timing derated by 10%, power
  from the specification's figures), and the fakeram macros are black boxes in
  the GDS, DRC and LVS. DRC is sampled on 63 of 315 windows, which need not
  include the ECO's cells. ASAP7 has no LVS deck and no antenna rules, and the
  slow and fast SPEF are the same, because the kit has one set of extraction
  rules.
* **Unchecked.** Late resolution of a synchronizer cannot occur in zero-delay
  simulation, so the bench stands in for it with the pin's timing. The RTL's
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
function checks and flow through placement with its checks, release 1.2's
benches and the pointer proof in four lanes. On commit 32ffdcd CI passed
in 939 s in a clean clone with an empty HOME (`.ci/run`), while the ECO views
of a release run used one or two threads of the machine. It was not timed on
an idle machine.

`make signoff` builds the grade from a clean checkout and runs its whole
sign-off with the own checks and the views' checks, and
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
