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
the pin falls, so both clocks must run during reset, and a reset must span at
least two rising edges of its clock. Each reset acts on its own domain alone,
as the interface specification gives in section Resets. After a core reset the DMA restarts
both of its jobs at tile 0 and treats an untransferred ``po_`` word as
withdrawn, and the acoustic source restarts with the first-tile descriptor of
a frame. No port completes a transfer while the logic behind it is in reset.
The AHB-Lite slave holds an address phase that it samples while its internal
reset is still asserted with wait states until the reset releases. After a
fabric reset, software commits its set again if a commit was pending at the
reset.

The AHB-Lite fabric must keep the protocol's reset rules. While ``hresetn`` is
0 every manager drives ``htrans`` IDLE and ``hready`` is 1. The pin must be
free of glitches, and at power-up ``rst_n`` stays 0 until ``hclk`` has run
three rising edges with ``hresetn`` at 0. ``hresetn`` also reaches
``hreadyout`` and ``hresp`` through gates, which force 1 and OKAY while it is
0. This arc is timed in the block as a bounded delay from an asynchronous
input, and the timing views carry it. A top that asserts ``hresetn`` from an
``hclk`` register should time that register through the arc to the fabric's
``hready`` and ``hresp`` sinks as a single-cycle path, so that the forced
response is there at the first edge after the fall.

Releases 1.3 and 2.2 carry the register slave that the interface
specification gives. Releases 1.2, 2.0 and 2.1 carry earlier slaves, whose
limits are listed in section Known limits, and are replaced by them.

COMMIT and the live flags
-------------------------

Each side of the register slave keeps a live flag, which its own reset clears.
The core's is set 16 ``clk`` cycles after the internal core reset releases,
and the fabric side's at the seventh ``hclk`` edge after the internal fabric
reset releases. The configuration and status handshakes run only while both
are set, so no order or overlap of the two resets can upset them. Software
writes the working set, polls COMMIT[0] until it reads 0, and then writes
COMMIT, as in every release.

.. list-table:: COMMIT around resets
   :header-rows: 1
   :widths: 40 30 30

   * - state of the block
     - COMMIT[0] reads
     - a COMMIT write
   * - core in reset or settling, from shortly after ``rst_n`` falls until
       16 ``clk`` cycles after the internal core reset releases, plus the
       crossing to ``hclk``
     - 1
     - ERROR response, no effect
   * - fabric side not yet live, the first seven ``hclk`` cycles after a
       fabric reset, core settled
     - 1
     - held with wait states until the flag is set, then taken or ignored by
       the rules below
   * - both sides live, a set committed since the last fabric reset and not
       yet copied again by the core
     - 1
     - ignored (OKAY, no effect)
   * - both sides live, nothing pending
     - 0
     - taken

The ERROR response lasts two cycles (``hreadyout`` 0 with ``hresp`` ERROR,
then ``hreadyout`` 1 with ``hresp`` ERROR), whatever data the write carries,
and neither the transfer registers nor the request toggle change. A write
refused in its first data cycle stays refused in the second, even if the core
settles between them. The slave answers with ERROR rather than wait states
because ``rst_n`` can stay 0 for any time, and unbounded wait states would hold
the AHB-Lite layer and every other slave on it. Software that polls COMMIT[0]
for 0 before it writes COMMIT meets the ERROR only when a core reset falls
between the read and the write, since COMMIT[0] reads 1 over the same
interval. A COMMIT write that ends with ERROR was not taken and is written
again once COMMIT[0] reads 0. Reads of COMMIT and every other register access
end OKAY. A COMMIT write sees at most nine wait states (up to two while the
internal fabric reset releases and seven while the fabric side becomes live),
and a refusal at their end adds the first cycle of its ERROR response, so
``hreadyout`` is 0 for at most ten cycles of one COMMIT write.

A COMMIT that the slave took just before it saw a core reset is not lost. The
transfer registers hold the new set, COMMIT[0] reads 1, and the core copies
that set at its first frame start after the reset. A frame start that the tile
sequencer requests while the core settles waits for the copy until the core
has settled. After any resets, COMMIT[0] reads 0 once both flags are set
unless a committed set still waits for its copy, and STATUS reports every
event from then on within 16 ``hclk`` cycles. The live flags' cycle counts
hold for an ``hclk`` period of one to three ``clk`` periods, which the
fabric's 2.0 ns meets at both parts' ``clk``. The interface specification
(section Resets) gives the ``hclk`` edges at which a COMMIT around the fall
and the rise of ``rst_n`` is taken or refused.

At power-up, ``hresetn`` must stay 0 until ``clk`` has run five rising edges
and then ``hclk`` three with ``rst_n`` at 0, because the fabric side's view of
the core's state is unknown until the core reset has asserted and crossed to
``hclk``. The earlier rule, ``rst_n`` at 0 until ``hclk`` has run three rising
edges with ``hresetn`` at 0, also stands.

The COMMIT sweep across the rise of ``rst_n`` (``make eco-1.3-commit-core-reset``
and ``make eco-2.2-commit-core-reset``), the reset-order test (``make
eco-1.3-reset-order`` and ``make eco-2.2-reset-order``), the handshake test
(``make eco-1.3-handshake-resets`` and ``make eco-2.2-handshake-resets``) and
the bench's last run check this behaviour.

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

Hand-off
========

The views of release 1.3 come from the ECO layout of commit 2779396: the
routed layout of release 1.1, which make rebuilds unchanged, with the
functional ECO of the slave's handshakes (``eco_1_3/``) applied by the ECO
stage (run record ECOs of releases 1.3 and 2.2: slave handshakes, in runs/).
The whole sign-off run with the release bars passed on both configurations in
a new clone of that commit (run record Releases and their runs, section
Release 1.3). ``make eco-1.3-views`` writes the views from the ECO's final
database into build/eco_1_3/views/ and reads each one back in the tools that
the top uses (OpenROAD and KLayout), with the same targets as ``make views``,
which writes those of the 1.1 layout into build/views/. It fails if a view is
missing, empty or does not load, or if the abstract does not serve a top with
macros in the notch (section Abstract), and ``make eco-1.3-views-signoff``
fails if the constraints do not reproduce the block's signed-off timing
(section Constraints). ``make eco-1.3-views`` also times each model against
the block's own timing of the routed layout, and ``make check-abstract-1.3``
holds the abstract to release 1.2's. ``make signoff-release-1.3`` runs all of
it. The views are not kept in the repository. The sizes below are
those of that run's views.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - file
     - content
     - size (bytes)
   * - ``mangart_dsc.gds``
     - layout merged with the standard cells; the fakeram macros have no
       layout and are empty cells of their own name (black boxes)
     - 92,642,884
   * - ``mangart_dsc.lef``
     - abstract, described below
     - 60,265
   * - ``mangart_dsc.v``
     - routed netlist with the eight scan chains, without taps and fillers
     - 9,403,184
   * - ``mangart_dsc_slow.spef``, ``mangart_dsc_fast.spef``
     - parasitics of the slow and the fast corner
     - 91,715,748 each
   * - ``mangart_dsc_func_slow.lib``, ``mangart_dsc_func_fast.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
     - 917,883 and 928,688
   * - ``mangart_dsc_shift_slow.lib``, ``mangart_dsc_shift_fast.lib``
     - timing models of scan shift at SS and FF
     - 752,050 and 778,892
   * - ``mangart_dsc_func_slow.sdc``, ``mangart_dsc_func_fast.sdc``,
       ``mangart_dsc_shift_slow.sdc``, ``mangart_dsc_shift_fast.sdc``
     - the constraints of each mode and corner, plain SDC, described below
     - 6,658, 6,617, 5,794 and 5,781
   * - ``mangart_dsc_func.sdc``, ``mangart_dsc_shift.sdc``
     - the constraints of each mode for both corners, for OpenROAD, as in
       release 1.1
     - 7,053 and 6,305
   * - ``port_timing.rpt``
     - port timing of the models against the block's own timing
     - written by ``make eco-1.3-views``

Against release 1.1 the views change where the ECO changed the layout. The
netlist has 296 new cells (290 built by the change and 6 hold buffers) and
114 fewer cells in the AHB-Lite slave. The change adds 13 registers and
removes 7, so chain 4 (``clk``) is eight flops longer and chain 7 (``hclk``)
two flops shorter. The models carry the arcs from ``hresetn`` to
``hreadyout`` and ``hresp`` (about 90 to 100 ps at SS into a few fF), and
the constraints carry the patched comment on the bound of ``hresetn``.
Release 2.2's views are the same set, made from its ECO layout into
build/g1250/eco_2_2/views/ (``make eco-2.2-views``).

The placed register-file report and the measured frame throughput are given
below (sections Register-file region and Frame throughput).

The SPEF files come from OpenROAD's extractor with the kit's rules and cut
resistances, and hold the parasitics that sign-off times. The ASAP7 kit has
one set of extraction rules, which sign-off takes for both its maximum and its
minimum RC, so the two files carry the same parasitics.

Constraints
-----------

The committed constraints count their port budgets from the mean clock arrival
at the registers. They source the sign-off command's ``sdc.tcl`` for it, which
refers the port delays to the register clock pin nearest the mean at the one
corner that each sign-off session loads, so the pin differs between SS and FF.
A top cannot read them, so the views hold one plain SDC file for each mode and
corner, with every variable, query and sourced file resolved, the clocks
propagated and the comments on the exceptions kept. Each holds SDC commands
and object queries alone, with every number written out, and refers its port
delays with ``-reference_pin`` to the register of its own corner, which a
comment line names. A top reads the file of the corner that it times. These
are the registers nearest the mean arrival of the rising edge, measured with
one corner loaded on the hand-off netlist and SPEF, the same registers that
the sign-off run chose. The two files of each mode that release 1.1 handed off
are still written. They hold both corners' registers and pick one with Tcl,
for OpenROAD only.

.. list-table:: Reference registers of the ECO layout (arrival of the rising edge, early to late)
   :header-rows: 1
   :widths: 10 10 55 25

   * - clock
     - corner
     - register clock pin
     - arrival (ps)
   * - ``clk``
     - SS
     - ``u_map_lane0.remainder_line[0][17]$_DFF_P_/CLK``
     - 202.89 to 241.48
   * - ``clk``
     - FF
     - ``u_win_ctrl.head_q[39]$_DFFE_PP_/CLK``
     - 119.58 to 137.90
   * - ``hclk``
     - SS
     - ``u_ahb_regs.work_alpha[7]$_DFFE_PP_/CLK``
     - 101.69 to 119.67
   * - ``hclk``
     - FF
     - ``u_ahb_regs.work_alpha[6]$_DFFE_PP_/CLK``
     - 57.83 to 67.26

``make views`` and ``make eco-views`` check the plain files first in a Tcl
interpreter that knows only SDC commands and object queries, so that any
variable, control flow or sourced file fails. Each file is then read alone in
an empty folder, in a session whose mounts hide the sign-off command's folder,
and the block's worst setup and hold, of all paths, of the paths from inputs
and of the paths to outputs, are compared with those of the committed
constraints read as sign-off reads them, one corner a session, on the hand-off
netlist and SPEF. The figures must agree to 0.1 ps, the reference registers
must be the same, and so must every constraint that the timer holds.
``make signoff`` then holds the same figures to the worst slacks of its
sign-off run, to 0.1 ps. ``make handoff-sdc-bad`` shows the check failing on
a file with a variable in it, on one in which ``ac_valid`` alone has a budget
of 350 ps in place of 400, and on the slow shift file read at FF.

.. list-table:: Worst slack of the ECO layout with the hand-off constraints (ps)
   :header-rows: 1
   :widths: 12 12 20 20 36

   * - mode
     - corner
     - setup
     - hold
     - path that sets the setup figure
   * - func
     - SS
     - 26.10
     - 36.18
     - register to register
   * - func
     - FF
     - 239.13
     - 12.37
     - to ``pi_ready``
   * - shift
     - SS
     - 5729.64
     - 36.18
     - from ``scan_in[3]``
   * - shift
     - FF
     - 5846.79
     - 12.37
     - to ``scan_out[1]``

The plain files were read in OpenROAD only, and the pin names in braces may
need escaping in other timers. OpenROAD's ``define_scene`` clears the port
loads (``set_load``) of its mode, so a session that times both corners must
read each file after that corner's scene is defined, as
``handoff/two_corner_session.tcl`` does: ``set_mode`` for each mode, then
``define_scene`` and ``read_sdc`` for one corner after the other. Read this
way, the files give the one-corner figures to 0.1 ps (``make
handoff-two-corner``). Read before the scenes, every port loses its 6 fF, and
func FF setup to ``pi_ready`` comes out 4.9 ps high, which was the difference
left open in release 1.2. Note also that the kit's FF RVT library has one
more arc on the inputs of its XOR2, XNOR2 and HAxp5 cells than the SS
library, so in a two-corner session the corner whose library is not read
first times some internal paths differently, while the block's worst figures
stay the same.

In the shift mode ``scan_en`` holds the SE pin of every clock gate at 1, which
makes the condition of the kit's falling CLK to GCLK arc true, and OpenSTA then
passes no rising clock edge through the gate. With the kit's libraries 3,690 of
the 7,316 registers on ``clk`` had no clock arrival in that mode. The timing
sessions of ``make views`` read copies of the kit's sequential libraries
without that condition, as sign-off's copies are. A top that times the shift
mode needs the same.

Abstract
--------

The abstract's ``SIZE`` is the bounding box, and its footprint is the L, given
as two rectangles on the OVERLAP layer. Nothing lies over the notch on any
layer, so a top can place its own macros there. The abstract of release 1.0
blocked the notch on every layer, as the database does. The present one is
written from the same final database.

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
   * - OVERLAP
     - the footprint: x 0 to 207.036 µm below y 88.830 µm, and x 0 to
       134.244 µm above it
   * - notch
     - nothing on any layer

The kit's technology LEF has its OVERLAP layer commented out. OpenROAD skips a
layer in a LEF read after the technology without a message, and ``read_lef
-tech`` puts it in a second technology, so a top must create the layer in its
database before it reads the abstract::

   odb::dbTechLayer_create [[ord::get_db] getTech] OVERLAP OVERLAP

Without the layer, OpenROAD warns ``ODB-0176 error: undefined layer (OVERLAP)
referenced`` and drops the obstructions that follow in the section. The OVERLAP
shapes come last, so such a top keeps the routing obstructions and loses only
the footprint, which it then takes to be the bounding box.

OpenROAD's placement check and detailed placement follow the OVERLAP shapes:
a standard cell in the notch is legal, and one inside the L overlaps the block.
The placement check lets blocks overlap each other, however, so it does not
judge macros in the notch. The global placer counts the whole bounding box as
taken. In a one-off run beside the check below, with 120 buffers joined only
to the pins of two fakerams in the notch, it reported 32,155 µm² of fixed instances (the bounding box and the fakerams),
left every buffer outside the bounding box and stopped with ``GPL-0305``,
while without the block it put all 120 next to the fakerams. A top therefore
places the line-buffer macros in the notch itself, as fixed instances, and does
the same for standard cells it wants there.

``make views`` checks this use in OpenROAD (``scripts/check_notch_top.tcl``).
The abstract is placed in a top 10.8 µm larger on each side, with two
``fakeram_256x64`` (16.72 x 42 µm) and three buffers fixed in the notch. The
check runs ``check_placement``, compares the fakerams' outlines with the
footprint, and routes 32 nets globally on M2 to M7:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - nets
     - pins
   * - west
     - 8 west-edge pins, each to a top port
   * - south
     - 8 south-edge pins, each to a top port
   * - north
     - 8 north-edge pins, each to a fakeram data pin
   * - notch
     - each fakeram's clock through its buffer, chip enable and write enable,
       from top ports

The check passes when the route has no overflow and every pin lies under a
guide on its own layer. ``make notch-top-bad`` runs it on two copies of the
abstract. In the first the notch is blocked on every routing layer (M1 to M9
and Pad), and the check must fail on the routes into the notch alone. The
second also lacks the OVERLAP shapes, which leaves the shapes of the release
1.0 abstract, and must in addition fail the placement check, on the buffers in
the notch, and the comparison of the fakerams with the footprint.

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
of the SRAMs alone need 770.0 ps at SS and 451.1 ps at FF. The SRAM views are
typical-only and derated by 10%, so all timing and power figures that rest on
them are estimates.

Port timing
-----------

``make port-timing`` reads each model as the only cell of a one-instance top
in OpenROAD and times the routed netlist with the same corner's parasitics
beside it. Both sides take each input at the slew of a ``BUFx4_ASAP7_75t_L``
driver (without the driver's delay) and 6 fF on each output, propagated clocks
and the top's 5% cell derates on the model's delay arcs. Setup and hold are
the time before and after the clock edge at the clock port, and clock to
output is counted from that edge. Each figure is the worst over the
interface's ports. No figure differs by more than 1.7 ps between the model
and the block's own timing (limit 5 ps), in either mode at either corner, on
release 1.3's ECO layout in its release run on commit 2779396 (the clock to
``ac_ready`` at SS). The table gives that layout. Against release 1.1, the
AHB-Lite clock to output rose from 598.9 to 617.2 ps at SS, through the
COMMIT wait in ``hreadyout``, and the AHB-Lite input hold from 33.8 to
34.2 ps. The latest clock to output of ``ac_ready`` and of the persistence
outputs is about 31 ps above that of release 1.2's ECO layout (540.5 and
543.6 ps at SS there); the cause was not traced.

.. list-table:: Port timing, model and own timing (ps)
   :header-rows: 1
   :widths: 30 26 11 11 11 11

   * - interface
     - figure
     - SS model
     - SS own
     - FF model
     - FF own
   * - acoustic in (``ac_valid``, ``ac_sot``, ``ac_data``)
     - setup
     - 180.5
     - 180.1
     - 81.4
     - 81.4
   * - 
     - hold
     - 119.1
     - 119.5
     - 82.0
     - 81.9
   * - acoustic out (``ac_ready``)
     - clock to output, latest
     - 572.5
     - 574.2
     - 302.9
     - 304.2
   * - 
     - clock to output, earliest
     - 357.4
     - 357.9
     - 198.1
     - 198.2
   * - persistence in (``pi_valid``, ``pi_data``, ``po_ready``)
     - setup
     - 168.3
     - 167.9
     - 71.9
     - 71.9
   * - 
     - hold
     - 99.8
     - 100.2
     - 75.7
     - 75.7
   * - persistence out (``pi_ready``, ``po_valid``, ``po_data``)
     - clock to output, latest
     - 574.7
     - 576.1
     - 318.4
     - 319.7
   * - 
     - clock to output, earliest
     - 282.1
     - 282.6
     - 164.0
     - 164.0
   * - AHB-Lite in
     - setup
     - 274.5
     - 274.1
     - 143.3
     - 143.2
   * - 
     - hold
     - 34.2
     - 34.5
     - 24.7
     - 24.8
   * - AHB-Lite out and ``irq``
     - clock to output, latest
     - 617.2
     - 616.8
     - 324.3
     - 323.9
   * - 
     - clock to output, earliest
     - 244.1
     - 244.6
     - 130.6
     - 130.8
   * - ``scan_in[6:0]`` (shift)
     - setup
     - 22.0
     - 21.7
     - -5.6
     - -5.7
   * - 
     - hold
     - 125.0
     - 125.3
     - 76.4
     - 76.5
   * - ``scan_in[7]`` (shift)
     - setup
     - 36.0
     - 35.5
     - 15.6
     - 15.5
   * - 
     - hold
     - 20.5
     - 20.9
     - 15.4
     - 15.5
   * - ``scan_out[6:0]`` (shift)
     - clock to output, latest
     - 438.2
     - 438.1
     - 252.8
     - 252.7
   * - 
     - clock to output, earliest
     - 294.4
     - 294.8
     - 167.7
     - 167.8
   * - ``scan_out[7]`` (shift)
     - clock to output, latest
     - 238.8
     - 239.0
     - 131.9
     - 131.9
   * - 
     - clock to output, earliest
     - 202.5
     - 202.9
     - 113.7
     - 113.8
   * - clocks
     - minimum period (``clk``)
     - 862.6
     - 862.7
     - 486.1
     - 486.2
   * - 
     - clock tree delay, earliest register (``hclk``)
     - 82.4
     - 82.9
     - 48.1
     - 48.2
   * - 
     - clock tree delay, latest register (``clk``)
     - 218.2
     - 218.6
     - 127.9
     - 128.0

Clock insertion at the registers and the skew at the port registers, from the
project's port-clock check on the ECO layout (signed-off drivers, no
derates). The ECO added eight ``clk`` flops, removed two ``hclk`` flops net,
and kept every cell of the tree:

.. list-table:: Clock insertion (ps)
   :header-rows: 1
   :widths: 16 12 36 36

   * - clock
     - corner
     - insertion at the flops, min / mean / max
     - port registers, arrival min / mean / max, skew
   * - ``clk``
     - SS
     - 209.4 / 220.8 / 236.5 (7,324 flops)
     - 210.4 / 222.4 / 227.3, 16.9 (593 registers)
   * - ``clk``
     - FF
     - 116.8 / 127.8 / 136.3
     - 122.4 / 130.4 / 136.1, 13.6
   * - ``hclk``
     - SS
     - 106.4 / 110.3 / 112.8 (343 flops)
     - 106.4 / 110.2 / 112.8, 6.5 (302 registers)
   * - ``hclk``
     - FF
     - 60.2 / 62.2 / 65.9
     - 60.2 / 62.2 / 65.9, 5.7

The block's sign-off clocks check holds every port register within 44.5 ps
(``clk``) and 100 ps (``hclk``) of the mean arrival.

Outline and notch
=================

The outline is the block's bounding box less a notch at its northeast corner,
35% of the width by 40% of the height, which the display controller's
line-buffer macros take. The box is 1.4 times as wide as it is high. The
specification derives the dimensions in section Floorplan. In the block's
database the notch carries placement and routing blockages on every layer, out
to the die edge, while the abstract leaves it open (section Abstract). No pin
lies on the east edge or on the edges of the notch.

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

.. list-table:: Pin edges, from the flow's floorplan report of the placed layout
   :header-rows: 1
   :widths: 22 38 10 10 20

   * - edge
     - ports
     - pins
     - layer
     - pin centres (µm)
   * - west
     - ``clk`` and ``rst_n`` above the acoustic banks
     - 2
     - M4
     - y 89.44, 92.32
   * - west
     - acoustic stream
     - 131
     - M4
     - y 93.47 to 105.95
   * - south
     - ``pi_`` and ``po_`` streams, under the persistence banks
     - 132
     - M5
     - x 171.42 to 187.07
   * - north, west of the notch
     - AHB-Lite, ``irq``, ``hclk``, ``hresetn``
     - 96
     - M5
     - x 4.38 to 90.88
   * - north, west of the notch
     - scan ports, ``scan_en`` and ``test_mode``
     - 18
     - M5
     - x 92.99 to 129.85

The abstract's read-back counts 133 pins on the west edge, 114 on the north
edge and 132 on the south edge, 379 in all, as the netlist has ports.

Power
=====

Signals use M1 to M7. M8 and M9 carry the block's power mesh, and the M9 straps
are its supply pins (VDD and VSS), to be joined by the top-level grid. The
block holds its static IR drop within 3% on each rail, measured from its own
M9 pins. Drops in the top-level grid add to this, so the top's share of the
SoC budget excludes the block's 3%. The block's own worst drop is 2.00% (14 mV) on
VDD, from its M9 pins at the workload's power of 61.1 mW at TT (sign-off ir and
power checks, runs/signoff_run.rst). The power and the drop rest on the
SRAMs' typical-only views and are estimates. The supply pins are 10 VDD and 10
VSS straps of 1.6 µm on M9, across the L-shaped footprint.

The grid has M1 and M2 rails of 18 nm along the rows, vertical M5 straps of
120 nm and horizontal M6 straps of 288 nm at a pitch of 5.4 µm, M7 straps of
544 nm at 10.8 µm, and the M8 and M9 mesh of 1.6 µm at 21.6 µm
(``flow/power.tcl``). At each pitch the grid places one VDD and one VSS
strap.

Last row under the notch
------------------------

The last row under the notch runs to the core's east edge, and its VDD rail
lies on the notch's edge, at y 88.830 µm. West of the notch's corner (x
134.244 µm) the M5 straps cross that rail and join it through via stacks, the
last of them at x 131.172 µm. East of the corner no strap reaches the rail
inside the outline, since the notch is blocked on every layer. In the grade's
routed layout (DEF md5 64d92ea8) the 13 VDD straps on M5 there, at x 136.572
to 201.372 µm, end at y 88.521 µm on their via to the M6 VDD strap at y
88.377 µm, and their last stacks down to the rails are on the VDD rail of the
row below (y 88.290 µm). The rail on the notch's edge is therefore fed along
M1 and M2 from the west alone.

The grade keeps logic out of that row east of the notch's corner
(``grade_1250/floorplan.tcl``), which leaves the row to its taps, its end cap
and fill:

.. list-table:: Static drop on VDD at the last row under the notch (sign-off ir check)
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - row east of the corner
     - worst drop on VDD
   * - grade, commit 51f735a (second whole run)
     - lane 0's registers, placed there with release 1.2's pins
     - 3.02% (21.1 mV), at that rail
   * - grade from commit 40e6312 (``--only power,ir`` run, release runs of
       9cbe688 and 83782f2)
     - taps and fill
     - 1.28% (9.0 mV), inside the core
   * - release 1.2, frozen flow (release run of 537583b)
     - cells
     - 2.00% (14 mV)

With logic in the row, the drop along the rail rose from 0.8% at x 130 µm to
3.02% at x 170 µm. The ECOs on the grade must not change the grid, so the row
stays empty in releases 2.1 and 2.2 (``make eco-2.2-notch-row``).

A later base that needs the row for logic must feed that rail from inside the
outline. The two ways below are a proposal, and neither has been built or
measured:

* M3 stubs. At each of the 13 VDD straps east of the corner, a vertical M3
  stub runs from the stack on the VDD rail at y 88.290 µm up to the rail on
  the notch's edge, with a VIA23 at each end. The stubs tie the edge rail to
  the rail below every 5.4 µm, pass over the VSS rail between the two without
  contact, and take one M3 track (36 nm pitch) for 0.54 µm each.
* Short M5 segments. Each VDD strap east of the corner continues from y
  88.521 µm to the notch's edge, or a segment between two straps starts on the
  M6 VDD strap at y 88.377 µm, which runs under the whole row to x 201.432 µm.
  Each segment ends on the rail with a stack of VIA45, VIA34 and VIA23, as the
  straps west of the corner do. The segment, its vias and their landing pads
  must stay inside the outline and keep the M5 spacing to the notch's routing
  obstructions, which start one site (54 nm) above the edge.

The base's sign-off ir check must then show the drop on VDD within the
specification's 3% with logic placed in the row, on a placement that puts cells
there as release 1.2's pins did, and the drop along the rail must no longer
rise towards the east. The notch-top check and ``make check-abstract`` must
still pass, so that nothing of the new metal lies over the notch, and the
floorplan addition's blockage of the row is removed in that base alone.

Scan
====

The block has eight scan chains with the ports ``scan_in[7:0]`` and
``scan_out[7:0]``, enabled by ``scan_en``. The chain numbering and clocks are
given in the interface specification, section Ports. ``test_mode`` bypasses
the block's reset synchronizers, so the tester controls both resets from
``rst_n`` and ``hresetn``. In shift mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 10 ns (100 MHz). In functional mode both pins are tied
to 0.

.. list-table:: Scan chains, from the flow's scan report and the floorplan check
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - flops
   * - 0 to 5
     - ``clk``
     - 1,045 each
   * - 6
     - ``clk``
     - 1,044
   * - 7
     - ``hclk``
     - 343

The four reset-synchronizer flops are outside the chains. ``make scan-shift``
shifts a pattern through every chain of the routed netlist and checks every
flop's position. Capture mode is not simulated.

Register-file region
====================

The window's register file is placed in one exclusive region above the
mouths of the acoustic channels. The flow prints, for the placed layout of
commit 54edd72::

   region window_rf (EXCLUSIVE): 27.756 89.640 81.162 129.060 um, 2105.3 um2, 8.2% of the core, 6923 cells

Frame throughput
================

The workload run of the bench converts the 256 x 256-pixel reference frame in
34,925 cycles, which is 1.88 pixels a cycle and 2.11 Gpixel/s at 1.125 GHz
(sign-off bench, ``+test=workload``, the figure ``bench_frame_cycles`` of the
whole sign-off run). A tile without refill misses takes 512 cycles (two pixels a
cycle, tile 7 of that run), and a tile that misses on nearly every pair up to
615. The frame period rests on the RTL and does not depend on the SRAMs'
views.

The 1.25 GHz grade
==================

The grade is the same block with ``clk`` at 800 ps (1.25 GHz) at SS, built
from release 1.2's RTL with its own constraints and layout (``make signoff``;
sign-off configuration ``signoff/mangart_dsc_1250.toml``). It takes the place
of release 1.2 in the SoC unchanged: the top module, outline, notch and every
pin, supply pins included, are release 1.2's (``make check-abstract``
compares the two abstracts and fails on a pin moved by 300 nm). The ports,
registers and function are those of the interface specification, and every
count in cycles stays as it is there.

What differs for the SoC is the core clock and what follows from it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.2
     - 1.25 GHz grade
   * - ``clk`` at SS
     - 889 ps
     - 800 ps
   * - delay the top may use before ``ac_`` inputs and after ``ac_ready``
     - 400 ps
     - 360 ps
   * - delay the top may use before ``pi_valid``, ``pi_data``, ``po_ready``
     - 355 ps
     - 320 ps
   * - delay the top may use after ``pi_ready``, ``po_valid``, ``po_data``
     - 445 ps
     - 400 ps
   * - AHB-Lite and ``irq`` (``hclk`` at 2.0 ns), scan shift (10 ns)
     - 1.0 ns, 4.0 ns
     - 1.0 ns, 4.0 ns
   * - frame bound (40,960 cycles)
     - 36.4 µs
     - 32.8 µs
   * - reference frame (34,925 cycles)
     - 31.0 µs, 2.11 Gpixel/s
     - 27.9 µs, 2.35 Gpixel/s
   * - each persistence stream at its peak (half a 64-bit word a cycle)
     - 4.5 GB/s
     - 5.0 GB/s
   * - acoustic stream at its peak (one 128-bit word a cycle)
     - 18 GB/s
     - 20 GB/s

The outside logic of the acoustic and persistence interfaces runs on the
faster clock and keeps its share of the cycle (45%, 40% and 50%). The DMA
and the acoustic source must supply 12.5% more bytes a second for the frame
to stay within its bound; a slower supply lengthens tiles and loses no word.
The SRAMs' power figures scale with the clock (4.45 mW for each 256x128 and
2.78 mW for each 256x64 macro), and the block's own power and static drop
are given in the README's table of targets. Release 2.0 needs the rule for
COMMIT after a core reset (section Known limits), where its window is one
``hclk`` edge longer than release 1.2's, and releases 2.1 and 2.2 drop it.

The grade's hand-off views are the set of release 1.2 and are made the same
way, from the grade's layout, into ``build/g1250/views/`` (``make
g1250-views``): GDS, the abstract, Liberty of each mode at SS and FF, the
routed netlist, SPEF of each corner, the plain constraints of each mode and
corner and the per-mode files. The plain functional files carry the 800 ps
clock and the budgets above. ``make g1250-port-timing`` times the models
against the block's own timing, and ``make g1250-handoff-two-corner`` reads
both corners' plain files in one session.

The grade's synchronizers on ``clk`` have 613 to 660 ps of slack after their
first flop at SS (``make g1250-sync-slack``), in a period 89 ps shorter than
release 1.2's. No mean time between failures is stated for either part,
because the kit gives no resolution constant for its flops.

Building and checking
=====================

Release 1.1's RTL is ``rtl/``, and its routed layout is the start of release
1.3's ECO. The grade's file list, ``grade_1250/design.json``, takes the modules
of ``rtl/`` and, as RTL files in ``grade_1250/rtl/``, release 1.2's two changed
modules, which ``make g1250-rtl-check`` holds equal to release 1.2's patched
copy in ``build/eco/src`` (``rtl/`` with ``eco/rtl.patch``). The grade's
functional constraints are ``constraints/mangart_dsc_1250_func.sdc``, which
share the common and shift-mode files. Both parts run the same flow scripts and
make files. ``make g1250-TARGET`` runs ``make TARGET`` for the grade in
``build/g1250``, with its file list, its constraints, release 1.2's pins from
the committed abstract ``handoff/release_1_2/mangart_dsc.lef``
(``PIN_PLACEMENT``), and one floorplan addition, ``grade_1250/floorplan.tcl``.
Both parts use the locked bench, the grade at ``+period_ns=0.800``.

Release 1.3's RTL change is ``eco_1_3/rtl.patch`` on ``rtl/``, and release
2.2's is ``eco_2_2/rtl.patch`` on the grade's sources. Both give the same
register slave. Make applies each, with the constraint and bench patches
that ``eco_1_3/eco.mk`` and ``eco_2_2/eco.mk`` list, to a copy in
``build/eco_1_3/src`` and ``build/g1250/eco_2_2/src``, synthesizes the patched
copy, and edits the routed database of release 1.1 or of the grade into the
ECO layout (``make eco-1.3``, ``make eco-2.2``; ``make eco-1.3-TARGET`` and
``make eco-2.2-TARGET`` run the ECO rules of ``eco/eco.mk`` for each). The
patches and make file of release 2.1 (``eco_1250/rtl.patch``,
``eco_1250/eco.mk``) and the configurations of releases 1.2 and 2.1 stay in
the tree for the record and run at commit 2c76379, and release 2.1's bench
patch is part of both new benches.

The test command is ``make ci``, which ``.ci/run`` calls after installing what
it needs. For the 1.25 GHz grade it runs the sign-off function checks (lock,
design, bench, coverage, mutants), synthesis and the flow through placement
with its gates (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), the equivalence proof of the placed
netlist against the RTL, the early sign-off run on the placed layout and the
floorplan target check. It runs the lock, design and bench of release 1.1's
layout and of the ECO configurations of releases 1.3 and 2.2, and the pointer
proof (``make pointer-range``). The steps run in five lanes side by side: the
grade's function checks with 11 threads, then synthesis, placement, the checks
of the placed layout and the pointer proof with 4, and the bench of each of
the three other configurations with 2 each, since each waits mostly on one
compile of the bench. The ECOs' patched copies of the sources are written
before the lanes start. The first failing step stops the others and is named.

``make signoff`` builds the grade from a clean checkout to GDS and its hand-off
views, runs the whole sign-off of ``signoff/mangart_dsc_1250.toml`` with the
project's own checks and the views' checks beside it, builds release 2.2's ECO
layout and views, and then runs the whole sign-off of
``signoff/mangart_dsc_2_2.toml`` with the ECO's own checks beside it.
``make signoff SIGNOFF_ARGS=--release`` adds the release bars. The grade's own
checks are the floorplan, SLVT, port clock, refill, scan-shift and four-state
checks on its layout, the unit benches, the COMMIT sweep across a core reset,
release 1.2's power-up check on its slave (``make g1250-powerup``), the
equality of its RTL files with release 1.2's (``make g1250-rtl-check``), the
bench at 0.799 ns (``make g1250-bench-spread``), the abstract against release
1.2's (``make check-abstract``), the proof that the window controller's and
persistence unit's FIFO pointers stay inside their arrays (``make
pointer-range``, shared by every part), and the views' read-back, port timing,
notch top, plain constraints and two-corner session, each with the bad input
it must reject. Release 2.2's own checks are the floorplan, SLVT, port clock,
refill, scan-shift, four-state and power-up checks on the ECO layout and its
slave, the row under the notch, the COMMIT sweep, the reset-order test and the
handshake test on the patched slave, and the bench at 0.799 ns. ``make
signoff-release-1.3`` does the same for release 1.1's layout and release 1.3's
ECO, whose abstract is held to release 1.2's (``make check-abstract-1.3``).

Other targets are ``make lint``, ``make synth counts``, ``make g1250-place``,
``make g1250-place-endpoints``, ``make g1250-sync-slack``, ``make
g1250-images``, ``make eco-1.3-images``, ``make eco-2.2-images``, ``make
unit-benches``, ``make workload-depths``, and ``tests/run_bench.sh`` for
release 1.1's bench alone. The hand-off views of each part (section Hand-off)
are written to ``build/g1250/eco_2_2/views/`` for release 2.2,
``build/eco_1_3/views/`` for release 1.3, ``build/g1250/views/`` for the grade's
layout and ``build/views/`` for the layout of release 1.1.

.. list-table:: Repository
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file
   * - ``model/``
     - bit-exact reference model (SystemVerilog package)
   * - ``tb/``
     - top-level testbench, unit benches, scan and four-state benches, own
       simulation models of the macros and the clock-gate cell
   * - ``constraints/``
     - SDC by mode (func, shift) for release 1.2, the grade's functional SDC,
       in ps and fF
   * - ``flow/``
     - floorplan, power grid, placement, scan, clock tree, routing, GDS and
       view scripts, one a stage
   * - ``handoff/``
     - writer, make file and plainness check of the plain hand-off
       constraints, one file for each mode and corner, the two-corner session,
       and release 1.2's abstract as the grade's reference
   * - ``eco/``
     - the ECO stage shared by every ECO: the netlist comparison, the stage on
       the routed layout, its make rules and the pictures of new cells; the
       RTL, constraints and bench patches of release 1.2
   * - ``eco_1250/``
     - release 2.1's patches on the grade, whose bench patch both new benches
       take
   * - ``eco_1_3/``, ``eco_2_2/``
     - releases 1.3 and 2.2: RTL patch, make file and design description, and
       in ``eco_2_2/`` the bench patch of both
   * - ``grade_1250/``
     - the 1.25 GHz grade: its design description, its two RTL files, its make
       file and its floorplan addition
   * - ``tools/``
     - synthesis script, equivalence job, tool variables
   * - ``scripts/``
     - generators and the project's own checks
   * - ``signoff/``
     - sign-off configurations of release 1.1's layout, of the 1.25 GHz grade
       and of each ECO, locked limits, pending items
   * - ``doc/``
     - specification, interface, review table, integration notes, layout
       pictures
   * - ``runs/``
     - table of runs, run records, sign-off figures
   * - ``tests/``
     - bench runner, own checks' make files, the ECO's power-up check, the
       COMMIT sweep, the unit benches' and the abstract comparison's make
       files, own test inputs in ``tests/cases/``

Known limits
============

Earlier releases
   Releases 1.2, 2.0 and 2.1 lose STATUS events after about one short core
   reset in six and one short fabric reset in 35, until a later reset, and
   can keep COMMIT[0] at 1 with no set valid after a fabric reset and a core
   reset close together, so that every COMMIT is ignored and frames use the
   zero shadows (review findings 42 and 43). Releases 1.2 and 2.0 also take a
   COMMIT whose address phase comes within two (release 1.2) or three
   (release 2.0) ``hclk`` edges after ``rst_n`` rises, before the core has made
   its set pending again (finding 36), and need the integration rule of no
   COMMIT write while ``rst_n`` is 0 nor before the eighth ``hclk`` edge after
   it rises. Releases 1.3 and 2.2 mend all three.

Clock range
   The live flags' cycle counts cover the crossings only while the ``hclk``
   period is one to three ``clk`` periods (section COMMIT and the live flags).

Footprint cut short
   A footprint cut short by its source swallows the next descriptor as
   samples, so that tile is lost from the persistence streams' count until the
   next core reset. STATUS.SOT_IN_FOOTPRINT flags it (interface specification,
   section Tile count).

COMMIT after a fabric reset
   COMMIT reads 1 for seven ``hclk`` cycles after every fabric reset, and a
   COMMIT write in them is held with wait states.

Layout of release 1.1
   The layout of release 1.1 (``signoff/mangart_dsc.toml``) keeps that
   release's fabric reset. After a reset of two edges, an access at the first
   edge after the rise ends with OKAY and no effect, and ``hreadyout`` can be
   0 in reset. Release 1.3 is the ECO layout (``signoff/mangart_dsc_1_3.toml``).

Fabric reset
   The ECO's reset rules rest on the fabric keeping the protocol's (section
   Resets): ``htrans`` IDLE and ``hready`` 1 while ``hresetn`` is 0, a pin free
   of glitches, and at power-up ``rst_n`` held at 0 until ``hclk`` has run
   three edges with ``hresetn`` at 0 (review finding 27). The forced response
   reaches the ports through a combinational arc of about 90 to 100 ps at SS,
   so it is there only at edges that come that long, plus the fabric's own
   delay, after the fall. A bad-size transfer whose ERROR response reaches an
   edge at which ``hresetn`` is 0 ends OKAY with no effect (finding 30).

Late synchronizer resolution
   Late resolution of a synchronizer cannot occur in zero-delay simulation.
   The bench stands in for it with the pin's timing, and the review's harness
   chose it directly.

Power-up phase (fault c)
   Fault c, a phase left at power-up that outlives a short reset, could not be
   set up by the bench, which cannot reach the capture flops. ``make
   eco-powerup`` places the power-up states itself. On release 1.1 it shows
   the phase holding the bus after the rise, but no register changing (review
   finding 25).

Unit benches
   ``make unit-benches`` runs the seven unit benches, and all pass on the
   grade's RTL. On release 1.1's RTL the register slave's bench is a listed
   miss, because that slave's capture flops keep ``hreadyout`` unknown in four
   states from power-up, and from a zero start it shows the fabric-reset faults
   that the ECO mends.

Early buffer release
   A seeded fault that releases an acoustic buffer without waiting for its
   refill reads goes unseen, because the release latency alone keeps the next
   footprint write off the last refill read (run record Second reading of the
   plan: five cases), so it has no fault entry.

Assertions
   The RTL's immediate assertions are evaluated in the first edges after
   power-up, before the internal reset acts, and can fire from a random start.
   The sign-off bench starts from zeros, and the gate-level runs have no
   assertions.

Four-state reset check
   The check starts through the test-mode bypass, because the synchronizer
   flops have no reset and stay unknown in four states until clocked.

Abstract on the OVERLAP layer
   The abstract gives the L-shaped footprint on the OVERLAP layer, which the
   kit's technology LEF leaves out, so a top must create that layer in its
   database before it reads the abstract. OpenROAD's global placer still
   counts the whole bounding box as taken, and its placement check lets macros
   overlap a block, so the top places what goes into the notch itself, and the
   project's check compares the macros with the footprint on its own (section
   Abstract).

Plain constraints
   The plain hand-off SDC files (one for each mode and corner) were read in
   OpenROAD only. OpenROAD's ``define_scene`` clears the port loads of its
   mode, which was the cause of the 4.9 ps left open in release 1.2, so a
   session that times both corners must read each file after its own scene
   (``handoff/two_corner_session.tcl``, ``make handoff-two-corner``). In such a
   session the kit's FF RVT library, which has one more arc on its XOR2, XNOR2
   and HAxp5 inputs than the SS library, times some internal paths
   differently, while the block's worst figures do not change. The per-mode
   files of release 1.1 are still written and hold both corners' registers in
   Tcl. Timing the shift mode needs the kit's clock-gate cells without the
   condition on their falling GCLK arc, as sign-off reads them (section
   Constraints).

Crossings at 800 ps
   At 800 ps the bench's clocks repeat every 4 ns, so the locked runs meet
   each crossing at five alignments. ``make g1250-bench-spread`` runs the
   twelve runs again at 0.799 ns, which walks through every alignment (review
   finding 32). The synchronizers have 613 to 660 ps after their first flop on
   ``clk`` in the grade, and no mean time between failures is stated, because
   the kit gives no resolution constant for its flops (finding 33).

Last row under the notch
   The grade keeps logic out of the last row under the notch east of its
   corner (``grade_1250/floorplan.tcl``), after its drop there reached 3.02%.
   Release 1.2's layout, whose flow is frozen, has cells in that row, and its
   signed-off drop is 2.00% (section Last row under the notch).

Sampled DRC
   DRC runs on sampled windows (63 of 315), which need not include the ECO's
   cells. The router reported no violation on the ECO's nets.

Estimates
   The SRAM views are typical only (timing derated by 10%, power from the
   specification's figures), so timing through the macros, power and IR drop
   are estimates. The fakeram macros are black boxes in the GDS, DRC and LVS.
   ASAP7 has no LVS deck and no antenna rules, and the slow and fast SPEF are
   the same because the kit has one set of extraction rules.
