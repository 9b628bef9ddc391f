==============================
Hand-off views and port timing
==============================

The views of release 1.0 are described first, as they were written and
checked. Release 1.1 changed three of them; section Release 1.1 gives why and
what the new checks found.

The views were written by ``make views`` from the final database of the
routed layout of commit fa8f7fc, which was not rebuilt, and compared by
``make port-timing``, 4 threads (2.5 and 7 minutes from an empty views
folder). Every view loaded, and every port figure of
the four models came within 1.4 ps of the block's own timing in OpenROAD. The
figures below are at SS in functional mode unless stated.

Causes and fixes
================

The models were written before the extraction reached the timer, which
the router only hands over through a SPEF file, so they had no wires. The
clock to output of ``po_valid`` came out 167.1 ps early, and the hold at
``po_ready`` 62.2 ps short. Each model now reads its corner's SPEF.

With wires, 22 port figures were still more than 5 ps off. The router times
the inputs of a gate that carry one signal as switching together, and
OpenSTA times them one by one. The models are now written with that off, by a
hook in tools/.

Three further gaps lay in the way a top reads a model, not in the views, and
the comparison and the integration notes follow them. With ideal clocks,
OpenSTA takes the model's clock tree delay out of every arc, so the clock to
``ac_ready`` read 243.0 ps in place of 445.8 ps. The delay arcs carry no
derate and take the top's 5% (20 to 28 ps on the latest clock to output). The
minimum period includes the block's 25 ps setup uncertainty.

Models written from constraints with ``set_driving_cell`` came out byte for
byte the same, so this router does not count the driver in. The copy without
it is kept.

.. list-table:: Largest difference of a port from the block's own timing (ps)
   :header-rows: 1

   * - figure
     - no parasitics
     - joint inputs
     - final
   * - acoustic input hold
     - -59.8 (``ac_data[104]``)
     - +8.9 (``ac_data[110]``)
     - -0.4
   * - persistence input hold
     - -62.2 (``po_ready``)
     - +12.0 (``pi_valid``)
     - -0.4
   * - AHB input setup
     - -69.8 (``hready``)
     - +5.5 (``hwdata[1]``)
     - +0.3
   * - persistence clock to output, latest
     - -167.1 (``po_valid``)
     - +2.8
     - -1.4
   * - AHB clock to output, latest
     - -109.3 (``hreadyout``)
     - +7.7 (``hrdata[9]``)
     - -0.3
   * - AHB clock to output, earliest
     - -97.4 (``hresp``)
     - -20.1 (``hreadyout``)
     - -0.4
   * - minimum period
     - -71.1 (``hclk``)
     - +3.4 (``hclk``)
     - -0.1

Other findings
==============

The router's abstract blocked every layer over the whole die, the M9 supply
pins included. The abstract now blocks M1 to M7 over the L-shaped footprint
with one pitch of clearance around the pins, the M8 straps as drawn, and every
routing layer over the notch, as the block's database does. A first version
left the notch free on every layer; it was changed to follow the database. The router's written constraints name the slow library in
``set_driving_cell`` and stop a session at the fast corner (STA-0115), so the
views take the constraints that sign-off reads. The kit has one set of
extraction rules, and the slow and fast SPEF files are the same byte for byte.

OpenSTA passes no clock edge through a clock gate whose SE is held at 1. In
shift mode, chains 1, 3, 4 and 6 begin and chains 2, 3, 5 and 6 end behind such
gates, and their ports had no path in the block's own timing. The own timing
of shift mode therefore holds the flip-flops' scan enables at 1 in place of
``scan_en``.

No port figure and no minimum period is set by a path through an SRAM. The
paths into and out of the SRAMs alone need 739.7 ps at SS (an SRAM chip enable
from the window controller).

Not checked
===========

The abstract was read by OpenROAD but not placed and routed in a top, so pin
access from the top's router is untested. ``scan_en`` and ``test_mode`` are
held by case analysis in both signed-off modes and have no arcs. The worst
setup slack that the read-back prints (18.7 ps at SS with the slow SPEF) was
not compared with sign-off's figure.

Release 1.1
===========

Three of the 1.0 views could not serve a top level as delivered, and were
changed without touching the layout. The figures below are from ``make
views`` on the layout of commit 54edd72, which the release 1.1 build repeats
byte for byte in its DEF.

Abstract
--------

The 1.0 abstract blocked the notch on every layer. It now gives the L as two
rectangles on the OVERLAP layer and leaves the notch open on every layer. The
kit's technology LEF has OVERLAP commented out, so a session must create the
layer (``odb::dbTechLayer_create``) before it reads the abstract. Without
it, OpenROAD warns ``ODB-0176 error: undefined layer (OVERLAP) referenced`` and
drops the rest of the OBS section, so the OVERLAP shapes come last.

``scripts/check_notch_top.tcl`` builds a top 10.8 µm larger than the block on
each side, fixes the abstract, two ``fakeram_256x64`` and three buffers in the
notch, runs ``check_placement -verbose`` and routes 32 nets globally, to 8 pins
each on the block's west, south and north edges and to the fakerams. On the
new abstract every line passed, with a total overflow of 0. On the abstract
with the 1.0 obstructions the global route overflowed (970), and the nets into
the notch failed::

   notch_blocked: FAIL abstract notch: obstructions over it on M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad
   notch_blocked: FAIL global route: 32 of 32 nets routed, total overflow 970
   notch_blocked: PASS placement check: 6 instances, ...

``check_placement`` allows blocks to overlap each other, so it passed the
fakerams even over the 1.0 obstructions. The check therefore compares the
fakerams with the footprint itself, and the buffers in the notch let
``check_placement`` judge standard cells against the L: with the footprint
removed they overlap the block (``DPL-0005``). In a one-off trial, not in the
make files, the global placer took the whole bounding box as fixed area
(``GPL-0017``, 32,155 µm²), ended with ``GPL-0305`` and left 120 buffers tied
to the fakerams outside the box, while detailed placement followed the L.

Constraints
-----------

The 1.0 constraint views sourced the sign-off command's ``sdc.tcl`` from a
path of this machine. ``flow/view_sdc.tcl`` now writes one file for each
mode. A first version referred the port delays to one register per clock for
both corners, the one nearest the sign-off registers at both. The timer counts
a port path from the register's early or late arrival, and the best register
was still 0.43 ps (SS) and 0.44 ps (FF) from those that sign-off chose, so
the three worst setup figures that a port path sets (func FF, shift SS and FF)
missed the 0.1 ps bar. Each file now names the register of each corner and
picks one by the variable ``mangart_dsc_corner``.

The first comparison also read 19.91 ps of worst setup at SS in func against
26.33 ps at sign-off, with both constraint sets. The views' SPEF came from the
router's own extraction. The views now take the SPEF of OpenROAD's extractor
with the kit's cut resistances, which equals the sign-off run's parasitics but
for the date line, and both constraint sets then gave sign-off's worst slacks:

.. list-table:: Worst slack, committed constraints against the hand-off file (ps)
   :header-rows: 1

   * - mode, corner
     - setup, router's SPEF
     - setup, open extractor
     - hold, open extractor
     - sign-off run
   * - func, SS
     - 19.91 / 19.91
     - 26.33 / 26.33
     - 36.18 / 36.18
     - 26.33, 36.18
   * - func, FF
     - 238.73 / 239.17
     - 240.70 / 240.70
     - 12.37 / 12.37
     - 240.70, 12.37
   * - shift, SS
     - 5,731.32 / 5,731.75
     - 5,729.50 / 5,729.50
     - 36.18 / 36.18
     - 5,729.50, 36.18
   * - shift, FF
     - 5,847.53 / 5,847.10
     - 5,847.59 / 5,847.59
     - 12.37 / 12.37
     - 5,847.59, 12.37

The router's SPEF column used the single-register files. A file with
``ac_valid`` alone at ``-max 350`` failed the check on the constraints that
the timer holds and on the input setup of both corners (+50.00 ps), while the
worst setup and hold did not move.

With the new SPEF the models moved too. ``make port-timing`` still passed,
with every port figure within 2.3 ps of the block's own timing (the clock to
``ac_ready`` at SS, -2.3 ps), against 1.4 ps before.

Not checked in release 1.1
--------------------------

The top check routes globally only, with 32 nets, and places nothing by the
placer. The constraint files were read in OpenROAD only; another timer's
handling of ``-reference_pin`` and of the corner variable was not tried.

Release 1.2
===========

The views of release 1.2 come from the ECO layout and are written by
``make eco-views`` with the targets of ``make views``. Two changes were made
to the constraints.

Plain constraints for each mode and corner
------------------------------------------

The per-mode files of release 1.1 pick each corner's reference register with
Tcl (``if``, ``dict`` and a global variable), which a timer other than
OpenROAD may not read, and a session that loads both corners holds one
register per port. ``handoff/plain_sdc.tcl`` writes one file for each mode and
corner from the same drafts and the arrivals measured with that corner alone,
with every port delay's ``-reference_pin`` written out. A Tcl interpreter that
knows only SDC commands and object queries reads each file first
(``handoff/check_plain_sdc.tcl``), so that a variable, a control statement or
a sourced file fails it. The timing sessions and the comparison are those of
the per-mode files, one file and one corner a session.

On the layout of release 1.1 all 56 lines passed, every figure within
0.00 ps of the committed constraints, and the constraints that the timer held
were the same, line for line (1,433 in func, 1,431 in shift). Against the
sign-off run of release 1.1 (its ``timing`` folder) the eight worst setup and
hold figures agreed to 0.00 ps. ``make handoff-sdc-bad`` failed as planned on
three files:

.. code-block:: text

   FAIL plain mangart_dsc_func_slow.sdc: invalid command name "set"
   FAIL func SS input_setup: hand-off 105.25 ps, committed 55.25 ps, +50.00 ps
   FAIL func FF input_setup: hand-off 299.33 ps, committed 249.33 ps, +50.00 ps

and the slow shift file read at FF gave nine FAIL lines, among them the
reference registers of both clocks and the setup and input setup 1.85 ps off.

Read as two modes of one OpenROAD session, each with its own corner's file,
func FF setup to ``pi_ready`` was 245.59 ps against 240.70 ps in a one-corner
session. The reference register and its arrival were the same. The path
differed at the ``clk`` input (15.13 against 20.23 ps), the output buffer
(19.11 against 23.27 ps) and the port net (0.01 against 0.72 ps). The cause
was not found, and the integration notes ask for one corner a session.

The ECO layout's views
----------------------

The reference registers moved on the ECO layout: ``clk`` takes
``u_map_lane0.remainder_line[0][17]`` at SS and ``u_win_ctrl.head_q[39]`` at
FF, against ``u_map_lane1.dx_high_square[2]`` and
``u_map_lane0.ratio_high[18]`` in release 1.1, and ``hclk`` at FF takes
``u_ahb_regs.work_alpha[6]``. The timer reads the same registers as
sign-off. The constraints carry the patched comment on the bound of
``hresetn``, which now also covers the arc through the gates that force
``hreadyout`` and ``hresp``, and the models carry that arc.
