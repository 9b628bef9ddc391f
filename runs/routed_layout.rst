================================
Clock tree, routing and the GDS
================================

The placed layout of commit 606f58d (register-file border kept, RTL of ad1e195) was
taken through the clock tree, global and detailed routing, fill, the GDS
merge and the hand-off views (``make layout``, 8 threads, 212 s from a clean
copy; the final DEF repeated byte for byte). Figures at the slow corner for
setup and the fast corner for hold, 5% derates, 25 and 8 ps uncertainty,
from the flow's own reports and, in the last row, from sign-off's slack check
(``signoff run ... --only slack,electrical,clocks``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS slow / fast (ps)
     - cells
     - area (um2)
     - utilization
     - SLVT
   * - placed (ideal clocks)
     - +30.7
     - n/a
     - 47,733
     - 7,096
     - 54.8%
     - n/a
   * - clock tree
     - +22.3
     - +12.3 / +6.6
     - 49,515
     - 7,288
     - 55.9%
     - 9.0%
   * - global route
     - +23.8
     - +20.5 / +8.5
     - 50,336
     - 7,360
     - 56.2%
     - 8.8%
   * - routed, extracted
     - +28.8
     - +24.5 / +9.8
     - 50,628
     - 7,383
     - 56.3%
     - 8.8%
   * - sign-off slack check, final layout
     - +35.4
     - +23.2 / +9.4
     -
     -
     -
     -

TNS was 0 and no endpoint failed at any stage after the clock tree, in either
mode. The router's violations fell 4,843, 1,401, 517, 199, 82, 0 in the main
pass, and 48 to 0 in the hold round after extraction. ASAP7 has no antenna
rules. Global routing had no overflow beyond the real tracks; two gcell edges
at the notch's inner corner use tracks of the 25% kept back for detailed
routing.

Clock tree: ``clk`` 221 to 241 ps of insertion with 19.7 ps of skew (builder,
no derates), ``hclk`` 103 to 105 ps. The SRAM clock pins hang on the register
tree through their own buffers (BUFx6f) and arrive at 232 to 252 ps, inside
the register spread. 2,401 hold buffers in all (1,288 at the tree, 821 at
global route, 292 after routing).

Refill address path (design review, finding 10):

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - hold slack at addr_in, fast (ps)
   * - clock tree
     - +101.7
     - +19.5
   * - routed, extracted
     - +114.2
     - +26.4

Every hold repair keeps the worst path into each acoustic address pin fixed,
so hold delay goes on the footprint writer's branch. Before that protection
one hold buffer landed on the refill branch and cost about 39 ps.

Failures on the way, each fixed in the flow:

* the first route stopped on one track over the reserve at the notch's inner
  corner; the stage now stops only when the router reports a real shortage;
* filler placement stopped (DPL-0050) because RVT rows got no fillers; each
  threshold flavour now gets its own fillers;
* hold after routing missed by 0.55 ps at two SRAM write-data pins, where
  the wire estimates were up to 10 ps optimistic; the route stage now repairs
  hold once on extracted wires and routes again;
* sign-off's port-buffer item failed (100 ports met logic directly); the
  clock-tree stage now buffers every port, test_mode and hresetn by name;
* sign-off's slew item failed at 23 register-file clock-gate SE pins (332 ps
  against 320 ps), because repair had shrunk the constant scan-enable tree;
  the tree is now frozen after stitching;
* the written netlist gave an SRAM clock buffer and the scan-enable buffers
  the names of their own nets, which sign-off's netlist reader rejects; they
  are now named apart.
