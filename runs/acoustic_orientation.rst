======================================
Orientation of the acoustic macros
======================================

The fakeram_256x128 macros have every pin on one vertical edge, with the read
data at one end and the address at the other. The refill address path (check
stage to ``addr_in``) has no spare cycle (design review, finding 10), so the
orientation of the four acoustic banks was chosen from placed timing at
depth 12, over three placement seeds each.

.. list-table::
   :header-rows: 1

   * - orientation (pins facing the channel)
     - refill address slack, mean (ps)
     - read data into the register file (ps)
   * - upright (R0 / MY), address at the mouth
     - +47
     - about +400
   * - turned (R180 / MX), read data at the mouth
     - +86
     - about +430

The turned orientation won on both paths, because the check logic and the
register file both sit above the banks, and the address pins at the south end
are reached down the channel from the check stage with buffers that the
placer spreads along it. The flow places even0 R180 and even1 MX around
channel E, odd0 R180 and odd1 MX around channel O. The persistence banks
showed no difference (over 400 ps either way) and stay MY and R0.

Not run here: clock tree, hold repair and routing, which can take back part
of the refill margin (hold buffers on the macro inputs).
