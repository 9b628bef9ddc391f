=============================
Mangart-DSC integration notes
=============================

Mangart-DSC is delivered as one hard block (``mangart_dsc``) with an L-shaped
outline, for placement in the imaging SoC beside the display controller. Its
ports and registers are specified in the interface specification
(Mangart-DSC interface), and its design in the specification (Mangart-DSC
specification).

Clocks
======

The block has two clock inputs, ``clk`` (core, 0.889 ns) and ``hclk``
(fabric, 2.0 ns). They are asynchronous to each other, and all crossings
between them are synchronized inside the block. Both run at 10 ns in scan
shift. Each clock is used undivided and at its own phase at the boundary, and
the block derives no further clock other than gated branches of these two.

Resets
======

``rst_n`` resets the core and ``hresetn`` the fabric side. Both are active
low and may change at any time. Each passes a two-flop synchronizer inside the
block on both edges, so the top needs no reset synchronizer for either. The
block sees a reset only while its clock runs, two or three rising edges after
the pin falls, and a reset must span at least two rising edges of its clock. Each reset acts on its own domain alone, as the interface
specification gives in section Resets. After a core reset the DMA restarts
both of its jobs at tile 0 and treats an untransferred ``po_`` word as
withdrawn, and the acoustic source restarts with the first-tile descriptor of
a frame. No port accepts or offers a transfer while the logic behind it is in
reset. After a fabric reset, software commits its set again if a commit was
pending at the reset.

DMA and acoustic source
=======================

The persistence streams carry no tile marker. The DMA serves one tile of 256
``pi_`` words and takes one tile of 256 ``po_`` words for every descriptor that
the acoustic source sends, starting with the first-tile descriptor after a core
reset, including descriptors that the block rejects. A rejected tile returns
its old words unchanged, so the DMA stores every tile at the address it came
from. The DMA may run one job a frame and start the next ``pi_`` job only when
the last ``po_`` job has completed, because the unload of the last tiles never
waits for ``pi_``. STATUS.SOT_IN_FOOTPRINT means that the source and the block
may disagree on the tile count, and software then resets the core.

Port budgets
============

The block is timed with the external delays of the requirements (section
Targets), which the locked sign-off limits hold. The specification gives, in
section Port budgets, what each interface leaves inside the block. The top
level must meet the complement.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - interface
     - delay the top may use before an input
     - delay the top may use after an output
   * - acoustic in (``clk``)
     - 400 ps
     - 400 ps
   * - persistence in and out (``clk``)
     - 355 ps (``pi_valid``, ``pi_data``, ``po_ready``)
     - 445 ps (``pi_ready``, ``po_valid``, ``po_data``)
   * - AHB-Lite and ``irq`` (``hclk``)
     - 1.0 ns
     - 1.0 ns
   * - scan ports (shift, 10 ns)
     - 4.0 ns
     - 4.0 ns

Each input is assumed driven by a ``BUFx4_ASAP7_75t_L`` and each output
loaded with 6 fF. The minimum external delays are 0 ps, so hold is met inside
the block for a source that switches at the clock edge.

Hand-off views
==============

``make views`` writes the hand-off views from the final database into
build/views/ and reads each one back in the tools that the top uses (OpenROAD
and KLayout). It fails if a view is missing, empty or does not load.
``make port-timing`` then times each model against the block's own timing of
the routed layout and writes build/views/port_timing.rpt.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``mangart_dsc.gds``
     - layout merged with the standard cells; the fakeram macros have no
       layout and are empty cells of their own name (black boxes)
   * - ``mangart_dsc.lef``
     - abstract, described below
   * - ``mangart_dsc.v``
     - routed netlist with the eight scan chains, without taps and fillers
   * - ``mangart_dsc_slow.spef``, ``mangart_dsc_fast.spef``
     - parasitics of the slow and the fast corner
   * - ``mangart_dsc_func_slow.lib``, ``mangart_dsc_func_fast.lib``,
       ``mangart_dsc_shift_slow.lib``, ``mangart_dsc_shift_fast.lib``
     - timing models of each mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``mangart_dsc_func.sdc``, ``mangart_dsc_shift.sdc``,
       ``mangart_dsc_common.sdc``
     - the constraints of each mode as sign-off reads them
   * - ``port_timing.rpt``
     - port timing of the models against the block's own timing

The placed register-file report (the region's bounds and area) and the
measured frame period of the workload run are delivered with them.

The ASAP7 kit has one set of extraction rules, which sign-off takes for both
its maximum and its minimum RC, so the two SPEF files carry the same
parasitics. The constraints count their port budgets from the mean clock
arrival at the registers. They source the sign-off command's ``sdc.tcl`` for
it, and need ``clock_tree_built`` set to 1 on the routed block.

Abstract
--------

The abstract keeps the bounding box as its ``SIZE``, because the kit's
technology LEF has no OVERLAP layer and OpenROAD drops every obstruction of a
macro that names one. The L shape is given by the obstructions instead.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - layer
     - contents
   * - M1 to M7
     - obstruction over the L-shaped footprint, cut back one track pitch around
       each signal pin on M4 and M5 so that the top's router can reach it
   * - M8
     - the 14 power straps as drawn (1.6 µm), free between them
   * - M9
     - the supply pins, 10 VDD and 10 VSS straps of 1.6 µm, and nothing else
   * - notch
     - obstruction on every routing layer (M1 to M9 and Pad), as the
       block's database blocks it

The abstract follows the block's database, which blocks the notch on every
layer. A top that places the display controller's macros into the notch must
therefore open it in its own copy of the abstract, or its router finds the
macros' pins blocked. That use of the abstract has not been tried.

Timing models
-------------

Each model is written with one corner loaded and from the constraints without
``set_driving_cell``. The clock to output, the reset arcs and the clock tree
delay carry no OCV derate, and the top's own 5% cell derates apply to them.
The setup and hold arcs carry the block's derates, which the top does not
repeat on checks. The minimum period of each clock includes the block's 25 ps
setup uncertainty. The top must time the block with propagated clocks, because
with ideal clocks OpenSTA takes the model's clock tree delay out of every arc.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so they
have no arcs and must be static while the clocks run. Inputs without a load
(``haddr[1:0]``, ``htrans[0]``, ``hburst``, ``hprot``, ``hwdata[31:16]``)
and the ``hrdata`` bits that are tied low have no arcs either. No port figure
and no minimum period is set by a path through an SRAM. The paths into and out
of the SRAMs alone need 739.7 ps at SS and 445.3 ps at FF. The SRAM views are
typical-only and derated by 10%, so all timing and power figures that rest on
them are estimates.

The figures of the models at the port slews of a ``BUFx4_ASAP7_75t_L`` driver
and 6 fF on each output, worst over each interface, measured from the clock
edge at the clock port:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - interface
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - clock to output, latest SS / FF (ps)
     - clock to output, earliest SS / FF (ps)
     - clock
   * - acoustic
     - 143.3 / 55.5
     - 121.2 / 79.3
     - 478.9 / 271.1
     - 369.1 / 205.5
     - ``clk``
   * - persistence
     - 243.3 / 107.5
     - 83.1 / 67.3
     - 495.4 / 288.6
     - 284.6 / 167.0
     - ``clk``
   * - AHB-Lite and ``irq``
     - 279.1 / 129.7
     - 33.2 / 26.2
     - 598.0 / 307.9
     - 227.8 / 121.2
     - ``hclk``
   * - scan chains 0 to 6 (shift)
     - 37.9 / -1.4
     - 137.9 / 81.8
     - 421.7 / 239.8
     - 302.3 / 169.0
     - ``clk``
   * - scan chain 7 (shift)
     - -1.6 / -6.5
     - 58.1 / 36.9
     - 237.7 / 128.6
     - 200.0 / 109.9
     - ``hclk``

.. list-table:: Clocks in the models, at the clock port slew of the same driver
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - clock tree delay, earliest to latest register, SS / FF (ps)
     - minimum period SS / FF (ps)
   * - ``clk``
     - 174.9 to 213.1 / 102.5 to 128.3
     - 870.4 / 488.4
   * - ``hclk``
     - 76.4 to 88.7 / 44.8 to 54.6
     - 669.2 / 339.6

Outline and notch
=================

The outline is the block's bounding box less a notch at its northeast corner,
35% of the width by 40% of the height, which the display controller's
line-buffer macros take. The box is 1.4 times as wide as it is high. The
specification derives the dimensions in section Floorplan. In the block's
database the notch carries placement and routing blockages on every layer, out
to the die edge, and the abstract blocks it on every layer too. No pin lies on
the east edge or on the edges of the notch.

.. list-table:: Outline in die coordinates
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - die
     - 207.036 x 148.500 µm
   * - core bounding box
     - 204.876 x 146.340 µm, 1.08 µm inside the die edge
   * - notch
     - x 134.244 to 207.036 µm, y 88.830 to 148.500 µm

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 30 45 25

   * - edge
     - ports
     - span (µm)
   * - west
     - ``clk`` and ``rst_n`` above the acoustic banks
     - y 89.44, 92.32
   * - west
     - acoustic stream
     - y 93.47 to 105.95
   * - south
     - ``pi_`` and ``po_`` streams, under the persistence banks
     - x 170.75 to 186.30
   * - north, west of the notch
     - AHB-Lite, ``irq``, ``hclk``, ``hresetn``
     - x 4.38 to 90.59
   * - north, west of the notch
     - scan ports, ``scan_en`` and ``test_mode``
     - x 92.70 to 129.37

Power
=====

Signals use M1 to M7. M8 and M9 carry the block's power mesh, and the M9 straps
are its supply pins (VDD and VSS), to be joined by the top-level grid. The
block holds its static IR drop within 3% on each rail, measured from its own
M9 pins. Drops in the top-level grid add to this, so the top's share of the
SoC budget excludes the block's 3%.

Scan
====

The block has eight scan chains with the ports ``scan_in[7:0]`` and
``scan_out[7:0]``, enabled by ``scan_en``. The chain numbering and clocks are
given in the interface specification, section Ports. ``test_mode`` bypasses
the block's reset synchronizers, so the tester controls both resets from
``rst_n`` and ``hresetn``. In shift mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 10 ns. In functional mode both pins are tied to 0.
