======================================
ECO: fabric reset at the AHB-Lite port
======================================

Release 1.1 was read against the AMBA AHB protocol specification (section
Reset), and three faults were found at the AHB-Lite port (review findings 23
to 25). The RTL of 1.1 is frozen, so they are fixed by a functional ECO on its
routed database. ``eco/rtl.patch``, ``eco/constraints.patch`` and
``eco/tb.patch`` are applied by make to a copy in ``build/eco/src``, the
patched RTL is synthesized as the frozen RTL was, and ``eco/eco.tcl`` edits the
routed database of 1.1 (``build/flow/6_final.odb``) into
``build/eco/flow/6_final.*``. ``signoff/mangart_dsc_eco.toml`` signs it off.

Faults shown failing first
==========================

Each case was written into the bench patch and run on the frozen RTL before
the RTL patch was applied to the layout. On the frozen RTL with the new bench,
``+test=reset`` failed with 41 errors from a zero start, among them:

.. code-block:: text

   BENCH ERROR reset: bad-size write in cycle 1 of its ERROR response when hresetn fell: hready=0 hresp=1, expected OKAY at once
   BENCH ERROR reset: hreadyout=0 hresp=1 hrdata=00000000 irq=0 at a rising edge of hclk with hresetn 0, 1 rising edges after hresetn fell
   BENCH ERROR reset: write in the first cycle after a two-edge fabric reset (fall 0.01 ns after an edge, rise 0.86 ns after an edge): hready=1 hresp=0 at the rising edge 2 after hresetn rose, expected OKAY at the third or fourth
   BENCH ERROR reset: write in the first cycle after a two-edge fabric reset (fall 0.01 ns after an edge, rise 0.86 ns after an edge): register 030 reads 00000000, expected 00000040 (mask ffffffff)

The first two lines are fault a, and the last two fault b, which failed in all
fourteen two-edge pulses. From all ones, ``registers``, ``reset`` and
``workload`` failed at the first edge of the power-on reset
(``hreadyout=1 hresp=1 ... 1 rising edges after hresetn fell``), and from
random starts ``hreadyout`` was 0 up to the fifth edge. Those runs were made
outside the sign-off command with Verilator's random start; the sign-off
bench starts from zeros, and its gate simulations start from all ones and
three random states.

Fault c could not be shown by the bench, which cannot set the power-up state.
Its power-on resets of two and three edges read every register at its reset
value on the frozen RTL too. ``make eco-powerup-bad`` places eight power-up
states in the capture and synchronizer flops and fails on the frozen RTL:

.. code-block:: text

   FAIL synchronizer asserted, ALPHA write, 2 edges: phase left from power-up still served after hresetn rose, 2 of the 10 edges of the idle bus, first hreadyout=0 hresp=0 at edge 3, the edge 1 after hresetn rose
   FAIL synchronizer asserted, ALPHA write, 3 edges: phase left from power-up still served after hresetn rose, 1 of the 10 edges of the idle bus, first hreadyout=0 hresp=0 at edge 4, the edge 1 after hresetn rose
   eco_powerup: FAIL, 5 checks failed in 8 power-up states

The phase outlives the reset and holds the bus after the rise. It does not
reach a register there: with the synchronizer powered up asserted, the stall
count drops the phase at the fourth edge, which is the edge at which the
internal reset of a two-edge reset releases, and with any other synchronizer
state the phase completes before the reset acts and the reset then clears the
register.

Review of the change
====================

The planned change was worked through cycle by cycle before it was applied,
in a harness around the slave that could choose early and late resolution of
the synchronizer (880 directed cases, 14,404 random transfers, 300 random
power-up states). It found one serious fault (finding 26: a COMMIT write in
the four settling cycles after the reset ended OKAY and was ignored) and
five minor ones (27 to 31). The RTL patch was then extended: a COMMIT write in
the settling cycles is held with wait states, and the capture flops wait for
the slave's own ready, so that a fall of ``hresetn`` in a wait state cannot
split them. The specification was corrected where the review showed it wrong.

The change
==========

The raw ``hresetn`` forces ``hreadyout`` to 1 and ``hresp`` to OKAY through
gates. Every phase that is captured while the internal reset is asserted is
held with wait states until it releases. The capture flops take a phase when
``hready`` and the slave's own ready are 1 or the internal reset is asserted,
and the stall counter that dropped phases after three edges is gone.

``eco/netlist_diff.py`` simulates both synthesized netlists on the same 4,096
random patterns at the register, macro and port boundary. Seventeen endpoints
differ: ``hreadyout``, ``hresp`` and the D pins of the fifteen capture flops
(``phase_valid``, ``phase_write``, ``phase_size[2:0]``,
``phase_addr[9:0]``). Four registers are gone (``hrst_n_q``,
``phase_in_reset``, ``stall_count[1:0]``). No register is added, so no flop
joins the clock tree or a scan chain. The patched cones hold 51 cells with 39
inputs, which the stage takes from the existing nets behind the port buffers
and from the register outputs of the database.

The stage then:

* builds the 51 cells with the patched netlist's names and an ``eco_`` prefix
  (``eco__4394_`` drives ``hresp``' port buffer, for example), and moves the
  seventeen endpoints to them;
* removes the four registers, and their scan chain (chain 7, on ``hclk``)
  takes each one's scan input at the next element, so it shortens from 343 to
  339 flops;
* sweeps the 43 gates, hold buffers and repair cells of the old cones that no
  longer drive anything;
* places the new cells at the mean of what they connect to and legalizes them
  with every start cell locked;
* repairs setup and hold with every cell and net outside the ECO set as
  don't-touch, which added 11 hold buffers on the new capture-flop inputs;
* routes the 93 changed nets again, incrementally, and then the repair's
  nets, adds fill, and writes the database, DEF, netlist, SPEF and GDS.

The new cells landed beside the AHB-Lite logic under the north-edge pins,
between x 81.9 and 100.4 um and y 109.1 and 143.4 um, and the repair's hold
buffers beside the capture flops at x 94.7 to 111.1 um (stage report
``build/eco/flow/reports/eco_changes.rpt``):

.. code-block:: text

   placed eco__4394_ (AND2x2_ASAP7_75t_L) at 90.450 143.640 um
   placed eco__4397_ (INVx1_ASAP7_75t_L) at 89.370 145.260 um
   placed eco_u_ahb_regs._1964_ (AO32x1_ASAP7_75t_L) at 98.658 131.760 um
   repair added hold9691 (BUFx2_ASAP7_75t_R) at 95.742 143.910 um
   repair added hold9693 (BUFx2_ASAP7_75t_R) at 108.540 102.060 um

The stage's summary:

.. code-block:: text

   start cells removed 47 (fillers aside), moved 0, resized 0
   router violations 0, 0 after the first routing
   nets with loads and no single driver: 0

A first repair with the flow's margins on the whole design inserted 1,133 hold
buffers and resized 186 cells, on paths that the change had not touched,
because the flow's 15 ps hold margin started work wherever the slack was
below it. The repair was then limited to the ECO's cells and nets. The
stage repeats exactly: two runs gave the same DEF.

Sign-off configuration and goals
================================

``[frozen]`` starts from ``build/flow/6_final.def`` and keeps ports, pins,
pin_order, outline, placement and clock_tree. Its ``except`` lists the four
registers and 43 cells that the stage removes. ``logic``, ``netlist`` and
``base_layers`` are left out, since a functional ECO changes the logic and
adds cells. The goals come from the ECO's plan, the stage's own report of
51 cells in the patched cones, 47 cells removed and 93 nets routed again, with
room for up to 15 hold buffers: ``cells_added`` at most 66, ``cells_removed``
at most 50, no cell moved or resized, and ``nets_rerouted`` at most 180. They
were written before the first whole sign-off run of the configuration, but
after a first run of its frozen check alone, which had measured 62 cells
added, 47 removed and 165 nets rerouted. The command's 165 are the 62 new
nets, the 47 that went with the removed cells and 56 existing nets whose
wiring changed, among them the ``hclk`` clock leaf and two ``scan_en`` tree
nets that lost the removed registers' pins (a comparison of the two DEFs'
NETS sections).

The configuration's faults undo each fix in the patched copy
(``tests/cases/eco_*``), and each fails ``+test=reset``.
