==============================
Hand-off views and port timing
==============================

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
