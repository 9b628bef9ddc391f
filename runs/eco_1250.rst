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
