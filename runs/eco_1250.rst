=====================================================
ECO of the 1.25 GHz grade: COMMIT after a core reset
=====================================================

Release 2.0 takes a COMMIT whose address phase comes within three ``hclk``
edges after ``rst_n`` rises, before the core has made its set pending again
(review finding 36). The grade's RTL is frozen, so release 2.1 mends its
register slave by a functional ECO on the grade's routed layout.
``eco_1250/rtl.patch`` and ``eco_1250/tb.patch`` are applied by make to a copy
of the grade's sources in ``build/g1250/eco/src``, the patched RTL is
synthesized as the grade's was, and the ECO stage of ``eco/`` edits the grade's
routed database (``build/g1250/flow/6_final.odb``) into
``build/g1250/eco/flow/6_final.*``. ``signoff/mangart_dsc_1250_eco.toml`` signs
it off with the grade's locked limits.

The change
==========

The core side of the slave keeps a live flag, cleared by the internal core
reset and set 16 ``clk`` cycles after it releases. While it is 0 the core
takes no copy, and while a set is valid its acknowledge stays apart from the
request. The flag crosses to ``hclk`` through a two-flop ``dsc_sync``, and
while the synchronized flag is 0, COMMIT[0] reads 1 and a COMMIT write gets
an ERROR response with no effect. The interface specification (section
Resets) gives the behaviour edge by edge, and the design review table rows 36,
39 and 40 give the findings.

Review finding 39 came from the port-by-port review of the first version. The
core's acknowledge followed the request for all 16 cycles, while after a
fabric reset the fabric's request follows the acknowledge for four, and a
fabric reset inside the 16 cycles could leave the two apart with nothing
pending, so that COMMIT[0] read 1 until the next reset. The acknowledge now
follows only while a set is valid, and in the first cycle.

The ECO stage
=============

The netlist comparison of release 1.2's ECO simulates both synthesized
netlists on random patterns and rebuilds the patched cone of each endpoint
that differs. On this change it proposed 68 cells, but the sign-off
equivalence check failed on the ECO layout (``hreadyout``, ``hrdata[0]`` and
272 registers' next states). The refusal sits behind a decode of the COMMIT
address, which random patterns over ten address bits and the size, write and
valid bits almost never meet, so those endpoints looked unchanged. Two
changes followed, in ``eco/netlist_diff.py``:

* every endpoint that reads a new register and agrees on the patterns is
  proved equal by a SAT miter in Yosys, and is rebuilt where the proof fails;
* where many changed endpoints share one changed net (the enable of the
  transfer registers or of the shadow registers), that net keeps its loads and
  gets the patched driver, and each such new driver is proved by the same
  miter before it is taken.

With the proof and no new drivers the change was 969 cells, and the
equivalence check passed (a run with ``--only equiv``). The RTL patch then kept
the write enable of the working registers as it was, since the refusal
concerns COMMIT alone, and the change fell to 526 cells, which also passed.
With the search for new drivers widened from 20 to 60 candidate nets, four
proved drivers (the shadow registers' and transfer registers' enables, the
capture enable and one shadow-bit enable) left 131 cells to build, with
which the equivalence check passed again. The three versions differ only in
the layout; the patched RTL of the last two is the same.

New registers are built as scan flops under the patched netlist's names,
which the equivalence check and the crossing check read. Each takes the clock
leaf net and the scan enable of a register of its own clock (the acknowledge
register for ``clk``, the request register for ``hclk``) and follows it in its
chain, so the tree keeps every buffer and the chains their order around the
new flops. Chain 3 grows from 1,045 to 1,050 flops (six new, the removed
``core_started`` out) and chain 7 from 339 to 341.

Release 1.2's two layouts rebuild byte for byte with the changed scripts
(DEF md5 afaf0720 and 0ddaa481), and so does the grade's (64d92ea8).

Cases shown failing first
=========================

The bench patch was written from the interface specification by an engineer
who had not written the RTL change, and its cases run after the locked ones in
the last bench run (``+test=commit_reset+config_restore+commit_core_reset+commit_core_idle+commit_core_pulse``),
since the sign-off command takes at most twelve runs. On the grade's frozen
RTL the new cases failed with 716 errors (47 of 47, 31 of 49 and 33 of 57
trials), among them:

.. code-block:: text

   BENCH ERROR commit_core_reset: core reset, mid-traffic, alignment 1: COMMIT[0] reads 0 at hclk edge 5 after rst_n rose, where a COMMIT write must be refused
   BENCH ERROR commit_core_reset: core reset, mid-traffic, alignment 1: COMMIT write 1 at hclk edge 1 after rst_n rose: OKAY where the write must be refused with ERROR
   BENCH ERROR commit_core_idle: core reset, idle, alignment 0: frame 0 takes the second COMMIT's set, expected the first COMMIT's set
   BENCH ERROR commit_core_pulse: rst_n pulse of one clk edge, idle, alignment 4: COMMIT[0] reads 0 at hclk edge 3 after rst_n rose, before any frame start, while the first COMMIT's set waits for its copy

On the patched RTL they pass at 0.800 and 0.799 ns with the same outcomes at
both periods. A COMMIT write placed at each ``hclk`` edge in turn, from the
fall of ``rst_n`` on, ended as follows (T taken, E ERROR, I ignored while a
set was pending):

.. code-block:: text

   mid-traffic      TTEEEEEEEEEEEEEEEITTTTT
   idle             TTTEEEEEEEEEEEEEEEIIIIII
   one-edge pulse   TTEEEEEEIIIIII
   two-edge pulse   TTEEEEEEEIIIIII

The COMMIT sweep across the rise of ``rst_n`` takes release 2.1's rules with
``COMMIT_REFUSAL=1``: ``make g1250-eco-commit-core-reset`` passes at all 3,040
points (ERROR at 2,406, OKAY from address-phase edge 8 at 634) with no listed
miss, and on the frozen slave it fails at 2,640 points. ``make
commit-core-reset`` and ``make g1250-commit-core-reset`` give the same listed
misses as before, byte for byte.

The reset-order test (``make g1250-eco-reset-order``) simulates the slave
with synchronizer models whose first flop takes a change one edge late inside
an aperture, chosen for each instance, at 0.800 and 0.799 ns: the order cases
of finding 41, fabric resets across the core's 16 cycles (finding 39) and
random resets and traffic on eight seeds, 22 checks in about 3 s. On the
slave with the order fix undone it fails 6 of 22 checks, and on the frozen
slave 18.

Review of the change
====================

A reviewer who had no part in the change took the requirements, the interface
specification and the changed slave, worked cycle by cycle around the rise
and fall of ``rst_n`` at 800 ps and at every alignment of the 0.799 ns bench,
with ``rst_n`` pulses of one and two ``clk`` edges, ``hresetn`` falling inside
a core reset and COMMITs in traffic with a second behind the first, and
simulated the slave with the first flop of each synchronizer resolving early
or late. One serious fault came out (review finding 41): the acknowledge and
the live flag were cleared at the same edge and cross in separate
synchronizers, so at one alignment the fabric saw the new acknowledge with the
flag still 1, and a pending COMMIT was replaced, or a COMMIT ended OKAY with
no effect. The reset now clears the acknowledge one cycle after the flag. One
minor wording fault in the interface specification's table of responses was
corrected. The port-by-port review before it had found finding 39 (a stuck
pending state) and the minor finding 40.

Crossings, scan and reset
=========================

The live flag is a register of its own (``u_ahb_regs.core_live``) and passes a
two-flop ``dsc_sync`` (``u_core_live_sync``) behind the wrapper, with a
``[[crossing]]`` entry of its own. The eight new flops are scan flops on the
chains, since every flop but the reset synchronizers' is scanned: the six of
the core side follow the acknowledge register in chain 3, and the
synchronizer's two follow the request register in chain 7, where the chain
goes on from the second stage, so no chain ends on a first stage. The
scan-shift check passes on all eight chains of the ECO netlist, and the
four-state reset check and the power-up check pass on the patched slave
(``make g1250-eco-own-checks``).

Layout
======

The stage builds 130 cells, 8 of them registers, and gives four nets new
drivers; the repair adds 2 hold buffers. It removes 28 cells (the register
``core_started`` and 27 gates of the replaced cones), moves and resizes none,
and routes 181 nets again (the sign-off command counts 248 nets rerouted). The router reported no violation after
either routing. The new cells lie at x 81.3 to 124.7 µm and y 89.4 to 143.9
µm (their lower left corners), between the north AHB-Lite pins and the core side of the slave (picture
``doc/images/g1250_eco_detail.png``), and none is in the row under the notch
(``make g1250-eco-notch-row``, which fails on a copy with one new cell moved
into that row).

The goals were written into the configuration after a run of the frozen check
alone had measured the figures of the change that passed the equivalence
check, and before the first whole run of the configuration.

The views were written one corner to a session, as the flow has done since
release 1.2, and read back.

Figures before and after
========================

"Before" is the grade's layout, from the release run of 83782f2 and its
``--record`` rows; "after" is the ECO layout, from the ECO configuration's
``--record`` run on commit a27cffe and the sign-off of commit ceb4a07 in a new
clone (section Release run). Power and IR drop rest on the SRAMs'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - grade (release 2.0)
     - ECO (release 2.1)
   * - cells added, removed, moved, resized
     - n/a
     - 132, 28, 0, 0
   * - nets routed again (sign-off count)
     - n/a
     - 248
   * - cells in the routed layout
     - 54,250
     - 54,354
   * - setup, func, SS / TT / FF
     - +24.4 / +191.7 / +243.2 ps
     - +24.4 / +191.5 / +242.2 ps
   * - hold, func, SS / TT / FF
     - +29.3 / +22.6 / +12.2 ps
     - +29.3 / +22.5 / +11.3 ps
   * - static IR drop, VDD / VSS
     - 1.28% / 1.23%
     - 1.28% (8.96 mV) / 1.23%
   * - power at TT on the workload
     - 68.5 mW
     - 68.5 mW
   * - SLVT share of cells
     - 14.5%
     - 14.5% (7,880 cells)
   * - frame period
     - 34,925 cycles
     - 34,925 cycles

Hold at FF is 0.9 ps lower. The ECO's worst FF hold path runs from
``pi_data[62]`` to ``u_persist.pi_entry[3][62]`` at the south edge, far from
the ECO's cells. Whether it is the grade's worst path too was not checked, and
the cause of the change was not traced.

Release run
===========

The sign-off of release 2.1 ran in a new clone, in two halves, as the record
Releases and their runs (section Release 2.1) tells. On the grade's layout,
rebuilt byte for byte, the command gave SIGNOFF PASS with the release bars. On
the ECO layout (DEF md5 f76573eb) it gave SIGNOFF FAIL with faults as the only
failed check: the two faults that the bench's last run catches failed that
run, but their entries named it with period 0.800 where the command names it
0.80, so they were not counted. The entries are corrected; the release run is
to be made again, in one piece, on the final commit. The own checks, the views
and their checks passed.

What was not run or not checked: the release run in one piece; the ECO's
power-up behaviour at the bench level (the power-up check places states in the
slave); the first frame after a short core reset when the set is the first
since a fabric reset (review finding 40); and CI on an idle machine (1,394 s
on commit a27cffe beside the release run).
