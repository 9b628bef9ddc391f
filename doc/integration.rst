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

The Makefile builds the hand-off views from the routed database into build/:

* GDS, merged with the standard cells and the SRAM macros,
* LEF abstract of the L-shaped outline, which leaves the notch free for the
  display controller's macros,
* Liberty timing models at the SS and FF corners,
* the gate-level netlist and its SPEF,
* the SDC of each mode (func and shift).

The placed register-file report (the region's bounds and area) and the
measured frame period of the workload run are delivered with them. The SRAM
Liberty models are typical-only and derated by 10%, so all timing and power
figures that rest on them are estimates.

Outline and notch
=================

The outline is the block's bounding box less a notch at its northeast corner,
35% of the width by 40% of the height, which the display controller's
line-buffer macros take. The box is 1.4 times as wide as it is high. The
specification derives the dimensions in section Floorplan. The notch carries
placement and routing blockages on every layer, out to the die edge, so the
top may place and route into it freely. No pin lies on the east edge or on
the edges of the notch.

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
