=================================================
ECOs of releases 1.3 and 2.2: slave handshakes
=================================================

Releases 1.2, 2.0 and 2.1 share a register slave whose two clock-domain
handshakes a reset of either side can upset (review findings 42 and 43), and
releases 1.2 and 2.0 also take a COMMIT in the first ``hclk`` edges after
``rst_n`` rises (finding 36). Both parts are laid out, so the mend is a
functional ECO on each routed layout: release 1.3 on release 1.1's layout
(``eco_1_3/``) and release 2.2 on the grade's (``eco_2_2/``). Each RTL patch
takes the frozen RTL of its start layout to the same mended slave in one step,
so release 1.2's and release 2.1's changes are part of it, and each ECO starts
from a layout that make rebuilds byte for byte (DEF md5 afaf0720 and
64d92ea8 on commit 2c76379 and on this work's commits).

The faults
==========

The status request and acknowledge toggles form a ring that must hold one
toggle. The core reset cleared the acknowledge and the fabric reset the
request, whatever the ring held, so a short reset could leave three toggles in
it. The fabric side then took a snapshot every two or three ``hclk`` cycles
while the core reloaded the holding register, and the events of the
overwritten snapshots were lost until a later reset cleared the ring. The
configuration handshake had a second form of the same fault: after its own
reset each side copied the other's synchronized toggle for a fixed window (the
fabric for four settling cycles, the core in its first cycle, or 16 in release
2.1), and overlapping windows could stop the two apart with no set valid, so
that COMMIT[0] read 1 for good.

The change
==========

Each side keeps a live flag that its own reset clears: the core's is set 16
``clk`` cycles after the internal core reset releases, as in release 2.1, and
the fabric side's at the seventh ``hclk`` edge after the internal fabric reset
releases. Each flag crosses to the other clock through a two-flop
``dsc_sync``. The two handshakes run only while both flags are set. While
either is 0, only the fabric side realigns: its status request follows the
inverted acknowledge, and its configuration request follows the acknowledge,
apart from it while a set is valid, so that the core copies that set again.
It takes no commit and no snapshot. The core answers no snapshot request and
takes no copy while its own flag or the synchronized fabric flag is 0, and no
longer sets its acknowledge after a reset. Each reset clears its side's
toggles one cycle after its flag. The holding register has no reset, and the
first snapshot after a core reset is compared with 0.

The seven fabric cycles cover the crossing of an acknowledge that the core
changed just before it saw the fabric flag fall: at most three ``clk`` edges
for the flag to cross and three ``hclk`` edges for the acknowledge to come back,
so the argument needs an ``hclk`` period of at least one ``clk`` period, and the
specification now states the range as one to three ``clk`` periods. A COMMIT
write after a fabric reset waits until the fabric flag is set, up to nine wait
states instead of six, and completes at the tenth or eleventh ``hclk`` edge
after ``hresetn`` rises instead of the seventh or eighth.

A first version gated the core's copy with the fabric flag inside the pending
level that the tile sequencer reads. The netlist comparison then rebuilt the
sequencer's copy-state cone, whose new cells loaded ``next_gen_buf`` and its
neighbours, and the grade's flow setup slack fell from +18.9 to +2.7 ps on a
path from ``u_tile_seq.next_gen_buf`` to
``u_tile_seq.u_row_recip.divisor_triple[17]``. The gate moved into the copy
itself, where it has the same effect, and the sequencer's cones left the
change; the flow slack returned to +18.9 ps.

.. list-table:: The change in each ECO
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (on release 1.1)
     - release 2.2 (on the grade)
   * - changed endpoints
     - 365
     - 365
   * - registers added, removed
     - 13, 7
     - 13, 3
   * - cells built by the change
     - 290
     - 296
   * - hold buffers of the repair
     - 6
     - 2
   * - cells added, removed, moved, resized (sign-off count)
     - 296, 114, 0, 0
     - 298, 109, 0, 0
   * - nets routed again (sign-off count)
     - 642
     - 636
   * - router violations after the ECO
     - 0
     - 0

Release 1.3 takes more registers out than release 2.2 because its start is
release 1.1's slave, whose reset logic release 1.2's change replaced. The
status holding register's 31 endpoints make up much of both changes, since
they lose their reset. The new cells lie between the north AHB-Lite pins and
the core side of the slave (``doc/images/eco_1_3_detail.png``,
``doc/images/g1250_eco_2_2_detail.png``), and none of release 2.2's is in the
row under the notch (``make eco-2.2-notch-row``).

Tests shown failing first
=========================

The handshake test (``tests/handshake_resets``) simulates the slave alone with
the reset-order test's synchronizer models, whose first flop can take a change
one edge late, at 0.889 and 0.800 ns, with directed and random resets of both
sides. It was written from the specification by an engineer who had not
written the change. On the mended slave it passes 16 of 16 checks at both
periods in about 4 s. On release 1.2's slave it fails 13 of 16, and on release
2.1's 8 of 16, among them:

.. code-block:: text

   FAIL clk 0.889 ns, STATUS, rounds after core resets of two to five clk edges, events reported: 105 failures in 1560 events, first descriptors, round 2 after rst_n low 3 edges: DESC_ERROR at 2955.036 ns not set by 2987.036 ns
   FAIL clk 0.889 ns, COMMIT, directed resets, COMMIT[0] once both sides are live: ... one set copied, rst_n low 2.70 ns, hresetn low 4.60 ns, rst_n rising 5.25 ns after hresetn: COMMIT[0] reads 1 ... with no set waiting
   FAIL clk 0.889 ns, COMMIT at edges 1 to 4 after rst_n rises, not taken before the core's copy: 50 of 96 points failed, first two sets copied, rst_n low 10.7 ns ... write at edge 1: COMMIT taken 2 hclk edges after rst_n rises, before the core's copy

``make eco-1.3-handshake-resets-bad`` and ``make eco-2.2-handshake-resets-bad``
require these failures by name on both old slaves at both periods, and
release 2.1's slave to pass the COMMIT checks after ``rst_n`` rises. The
fabric-reset rounds of the STATUS check pass release 2.1's slave at 0.800 ns,
where its fault needs a rarer alignment, so the bad rule does not require that
line.

The bench patch ``eco_2_2/tb.patch``, also written from the specification by
an engineer who had not written the change, adds three cases to the bench's
last run in both ECO copies: ``status_reset`` (240 rounds of events 80
``hclk`` cycles apart after core resets and after pairs of fabric resets),
``commit_fabric_settle`` (``rst_n`` rising 0 to 19.4 ns after a short fabric
reset, then a COMMIT that must be taken and used) and ``commit_core_rise`` (a
COMMIT at ``hclk`` edges 1 to 4 after ``rst_n`` rises, after odd and even
numbers of commits). The outcomes, from the engineer's own builds of the bench
on each slave:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - case
     - mended slave, 0.889 / 0.800 ns
     - release 1.2's slave
     - release 2.1's slave
   * - ``status_reset``
     - pass / pass
     - fail, 14 rounds / 1 round
     - fail, 14 rounds / 1 round
   * - ``commit_fabric_settle``
     - pass / pass
     - fail / fail
     - fail / fail
   * - ``commit_core_rise``
     - pass / pass
     - fail, 16 of 16 rounds / 16 of 16
     - pass / pass, as specified

.. code-block:: text

   BENCH ERROR status_reset: round 5, core reset of 3 clk edges: stray words 3: STATUS bit 2 still clear 16 hclk cycles after it (STATUS 00000000)
   BENCH ERROR commit_fabric_settle: rst_n rising 5.000 ns after hresetn, hresetn low 2 edges, rst_n low 4 edges: COMMIT[0] still reads 1 32 hclk cycles after the later of the two rises
   BENCH ERROR commit_core_rise: COMMIT at hclk edge 1 after rst_n rose, rst_n low 6 hclk edges, 1 commits since the fabric reset: COMMIT write:  OKAY after 0 wait states ..., expected ERROR

At 0.800 ns the STATUS fault needs an alignment that the bench's clocks
rarely give, so the case fails the old slaves by one round there (a cut-off
footprint's STRAY_WORD later than the bound). The pairs of fabric resets are
two edges long and 2 to 17 edges after a five-edge reset, because random
timing gave the fault in about one fabric reset in 35. Two checks of the
earlier bench patches take the new figures, since the fabric side now waits
seven cycles: ``fabric_reset_commit`` expects OKAY at the tenth or eleventh
``hclk`` edge after ``hresetn`` rises (was the seventh or eighth), and the COMMIT
response shape after a fabric reset allows nine wait states (was seven). The
locked bench is unchanged. The last run takes about 20 s on the mended slave,
against 12 s before.

The reset-order test passes 22 of 22 checks on the mended slave with the bound
on ``hreadyout`` at ten cycles, fails 6 with the acknowledge cleared together
with the live flag and 18 on the grade's frozen slave. The COMMIT sweep across
the rise of ``rst_n`` with release 2.1's rules passes all 3,040 points on both
ECO copies (2,532 refused at 0.889 ns, 2,406 at 0.800 ns), and the power-up
check passes its eight states on both.

Faults
======

Four faults undo one part of the mend each and fail the handshake test at
0.889 ns: the core answering snapshots while the fabric side is not live
(``snap_answered_unlinked``), the first snapshot after a core reset compared
with the last before it (``snap_compared_across_reset``), the fabric side live
two edges after its reset (``fabric_live_early``) and the configuration
request following the acknowledge with a set valid
(``config_follows_without_set``, which the reset-order test also catches). A
fifth, the fabric side taking snapshots while the core is not live
(``snap_taken_unlinked``), passes the handshake test and the reset-order test:
the core stays silent until its flag rises, so the ring recovers, and the
only effect is one stale snapshot taken again after a core reset, which no
test checks. It has no fault entry.

Layout and partial sign-off
===========================

Partial runs of the sign-off command on each ECO layout, on the working tree
of commit f01ae9a, before the bench patch:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check or figure
     - release 1.3
     - release 2.2
   * - equiv, structure, crossings, electrical, routing, frozen
     - pass
     - pass
   * - setup, func, SS / TT / FF
     - +26.3 / +162.8 / +225.4 ps
     - +24.4 / +139.5 / +193.4 ps
   * - hold, func, SS / TT / FF
     - +36.2 / +24.9 / +12.4 ps
     - +29.5 / +21.4 / +11.3 ps
   * - release 1.2 and 2.1, the same figures
     - +26.1 / +182.2 / +239.1; +36.2 / +24.9 / +12.4
     - +24.4 / +191.5 / +242.2; +29.3 / +22.5 / +11.3

The setup slack at SS and every hold slack are those of the earlier ECO
layouts within 0.3 ps. At TT and FF the worst setup slack is lower by 14 to 52
ps. The worst TT path of release 2.2 runs from the core reset synchronizer to
the output ``pi_ready`` through unchanged cells; whether release 2.1's worst TT
path was the same was not checked, and the cause was not traced.

Whole run and own checks
========================

A whole run of the sign-off command with ``--record`` on release 2.2's ECO
configuration, on the working tree of commit d1fcbdf (the bench patch
included), gave "SIGNOFF PASS mangart_dsc_2_2: 30 passed; not applicable:
antenna, rebuilt, levels, record": bench 16 of 16, coverage 99.2% of lines
and 98.8% of branches, mutants 30 of 30 and 20 of 20, gate-level runs 24 of
24, faults 5 of 5, goals 12 of 12, DRC, LVS, power 68.5 mW and IR drop 1.28%
(8.96 mV), and its 46 figures are the rows of ``runs/signoff.csv``. It was
not a release run. Release 1.3's configuration passed its lock, design and
bench (the CI lane, at 0.889 ns) and the partial runs above, and DRC, LVS,
grid, macros, rtl, clocks, sdc, corners and parasitics.

The own checks of both ECOs passed (floorplan, SLVT 14.5% and 7.3%, port clock
skew, refill bound, four-state reset, power-up, notch row, reset-order test,
COMMIT sweep, handshake test, bench at 0.799 ns, each with its bad input),
except at first the scan-shift check: chain 7, the ``hclk`` chain, failed on
both ECO layouts (18 and 29 flops off their listed position), and with it the
check's bad input, which expects chain 3 alone to fail.

Scan listing
============

The ECO stage puts the new ``hclk`` registers after the configuration request
register in its chain, and that register is itself rebuilt by the change (an
enable flop in place of a plain one), so the stage also removes it. The
netlist's chain was right: the removed register's successor took its scan
input, which by then came from the last new register. The written scan
listing, though, dropped the removed register together with the four new
registers that followed it, so the chain was four flops longer than listed
(337 listed, 341 in the netlist). The stage now keeps the new registers in
the removed register's place in the listing (commit c589aa4). Both ECOs were
run again: the layouts are the same byte for byte (DEF md5 d24e32a4 for
release 1.3, 55976826 for release 2.2), chain 7 lists 341 flops, and
``make eco-1.3-own-checks`` and ``make eco-2.2-own-checks`` pass in full,
scan-shift (8 chains, 2,114 shifts) and its bad input included. Since the
layouts did not change, the sign-off runs above stand.

DRC and LVS of release 1.3
==========================

On commit 731d977, with the ECO layout of release 1.3 rebuilt byte for byte
(DEF md5 d24e32a4), ``signoff run signoff/mangart_dsc_1_3.toml --only lvs,drc
--record -j 12`` passed LVS (7 of 7: 0 shorts, 0 of 56,453 nets open, 0 of
381 ports without their label) and DRC (3 of 3: 0 violations with 258 rules on
63 of the die's 315 windows, 40,164 markers in 13 rules that stock blocks
break too, not judged) in 477 s. Its verdict line reads SIGNOFF FAIL, on the
record check alone: neither check gives a figure to record, so ``--record``
had nothing to write, and runs/signoff.csv did not change. The fakeram macros
are black boxes in both checks, and the kit has no LVS deck.

On commit a6c79f1, ``signoff run signoff/mangart_dsc_1_3.toml --only
grid,corners,parasitics,electrical,macros -j 12`` passed all five checks
(grid 7 of 7, macros 11 of 11, electrical 13 of 13, parasitics 3 of 3,
corners 11 of 11) in 381 s.

On commit 4e57e45, ``signoff run signoff/mangart_dsc_1_3.toml --only
bench,power --record -j 8 --out build/signoff_rec/r13_bench_power`` passed the
bench (16 of 16, 1,500 s) and power (4 of 4) in 1,925 s, and wrote their 34
figures to runs/signoff.csv, so that release 1.3's configuration has the same
46 rows as release 2.2's. The reference frame took 34,925 cycles; the status
test ran 240 rounds with 1,080 events, none failing, the slowest seen 11
``hclk`` cycles after its event; the COMMIT trials after core resets (49),
idle cores (51) and pulses (57), the 32 settling trials and the 16 rounds of
``rst_n`` rising had no failure; power was 61.17 mW at TT on the workload, an
estimate on the SRAMs' typical-only views. It ran while an earlier start of
release 1.3's release run, later cut off by a machine stop, made its views,
with no other sign-off run on the machine. The release run itself is in the
record Releases and their runs, section Release 1.3.
