===========================================
Layout with the hold margin and the new RTL
===========================================

The layout was rebuilt from synthesis for the reset synchronizers and the
window controller's arrays (RTL 26f6788), with the flow of commit d9651b8
(``make layout THREADS=8``, 8 threads). The earlier layout, of commit 71afa4c,
ended with thin hold at the fast corner: +9.5 ps in the functional mode and
+4.6 ps in shift.

Hold margin
===========

The flow now repairs hold to one margin of 15 ps at the clock tree, on the
global routes and in the round on extracted wires after detailed routing,
where it had used 6, 6 and 4 ps. The margin comes on top of the 8 ps hold
uncertainty of the constraints, and covers two known shifts. Extraction took
up to 10 ps from the global-route estimates at the SRAMs' write data, and
hold inside a block reads 4 to 6 ps worse in flat timing at a top than in the
block alone. The margin is set once, in ``flow/setup.tcl``.

The round on extracted wires is the layout's ECO step. On the detailed routes,
before that round, the worst hold slack was +3.5 ps (fast corner, at
``u_acoustic_odd0.u_macro/wd_in[0]``), with no endpoint below 0 and 145
endpoints below the margin, all at SRAM write-data pins. The round took those
145 endpoints to the margin with 1,321 buffers (0.7% of the cell area), and
the router then cleared every violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, func SS (ps)
     - hold WNS, SS / FF (ps)
     - hold buffers
     - cells
   * - placed (ideal clocks)
     - n/a
     - n/a
     - 0
     - 48,005
   * - clock tree
     - +20.4
     - +24.3 / +15.0
     - 2,378
     - 50,800
   * - global route
     - +16.0
     - +19.9 / +14.8
     - 760
     - 51,437
   * - detailed route, extracted, before the ECO round
     - n/a
     - n/a / +3.5
     - n/a
     - n/a
   * - final, flow's extraction
     - +19.9
     - +36.4 / +14.9
     - 1,321
     - 52,758

The flow's figures hold for both modes, since the shift mode's worst hold
paths are the functional ones.

Sign-off timing on this layout
==============================

``signoff run signoff/mangart_dsc.toml --only
slack,electrical,clocks,sdc,constrained,exceptions -j 4``: all six checks
passed (slack 36 of 36 items)::

   figures: period_ns=0.889 setup_slack_ns=0.026329 hold_slack_ns=0.012366 timed_endpoints=32180

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst hold path
   * - func SS
     - +26.3
     - +36.2
     - register file, slot 2 to slot 3 scan input
   * - func TT
     - +181.9
     - +24.9
     - register file scan input
   * - func FF
     - +240.7 (first given as +249.3, the worst input setup)
     - +12.4
     - ``u_tile_seq.head_data[69]`` to ``u_acoustic_odd1.u_macro/wd_in[69]``
   * - shift SS
     - +5,729.5
     - +36.2
     - as func SS
   * - shift FF
     - +5,847.6
     - +12.4
     - as func FF

Hold at the fast corner rose from +9.5 to +12.4 ps in the functional mode and
from +4.6 to +12.4 ps in shift. Setup fell from +28.7 to +26.3 ps. Sign-off
reads hold 2.5 ps below the flow's own extraction, within the margin.

The refill address path (design review, finding 10) keeps +103.6 ps of setup
at the slow corner and +33.7 ps of hold at the fast corner at ``addr_in``, from
the flow's final report. Router violations: 0. SLVT share 7.4% of the cells.

Not checked here: hold at the top, which depends on the top's own clock tree,
and the SRAM paths beyond their typical-only views (estimates).
