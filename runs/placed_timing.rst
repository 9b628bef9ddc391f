=============
Placed timing
=============

Placement timing at the slow corner with the functional constraints: scan
flops swapped in and stitched, clock gates in, 5% derates on cells and nets,
10% on the SRAMs, 25 ps setup uncertainty, ideal clocks (no tree yet). The
target was a setup slack of -45 ps or better (5% of the period).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - clk WNS before repair (ps)
     - clk WNS after repair (ps)
     - TNS (ps)
     - refill address (ps)
     - cells placed
     - utilization
   * - place-d12-orient
     - working tree
     - -14.7 (19 endpoints)
     - +29.0
     - 0
     - +143
     - about 46,000
     - 54.8%
   * - place-d16
     - 2ad4e3f
     - not recorded
     - +28.0
     - 0
     - +125.9
     - 46,030
     - 54.9%
   * - place-d16-rf
     - 302ce30
     - not recorded
     - +29.0
     - 0
     - +121.3
     - 47,640
     - 54.8%

Worst paths of place-d16-rf lie in the interpolators' lerp stages, the
mapper's square-root remainder stages and the persistence multiplier, all
about 28 logic levels with small loads, so logic depth and not the floorplan
sets them. The misses before repair were closed by sizing; no RTL change was
needed, so no long path was moved in the RTL at this stage.

The refill address path, reported on its own (design review, finding 10):

::

  u_acoustic_odd1.u_macro/addr_in[6] (fakeram_256x128)  814.00  692.67  121.33 (MET)
  u_acoustic_odd1.u_macro/addr_in[4] (fakeram_256x128)  814.00  678.60  135.40 (MET)
  u_acoustic_odd0.u_macro/addr_in[5] (fakeram_256x128)  814.00  673.82  140.18 (MET)

Cell flavours in place-d16-rf: 6.7% SLVT (limit 28%), the rest LVT and
RVT, where the placer's repair moved cells with slack to the higher
threshold. Congestion estimate: 0.0% of the die above capacity, the
tightest spot at the register-file fence.

Not yet run: clock tree, hold at either corner, routing.
