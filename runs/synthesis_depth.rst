==================================
Synthesis and the window depth
==================================

The first synthesis of the whole RTL ran at each allowed ``WINDOW_DEPTH``
with the LVT slow-corner library as the base, scan-twin flops only, the
instantiated clock gates kept and every register kept by name. Cells are
counted by unit, scan flops and clock gates included, macros excluded
(``make synth counts WINDOW_DEPTH=N``, 8 threads, about 35 s each).

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - depth 8
     - depth 12
     - depth 16
   * - mapper lanes 0 and 1
     - 18,590
     - 18,668
     - 18,808
   * - interpolators 0 and 1 (with the register-file read multiplexers)
     - 5,978
     - 7,050
     - 8,050
   * - persistence
     - 5,349
     - 5,289
     - 5,368
   * - window controller
     - 4,182
     - 4,401
     - 4,292
   * - tile sequencer with row reciprocal
     - 2,790
     - 2,794
     - 2,786
   * - top-level logic, stage clock gate, reset synchronizers
     - 1,830
     - 1,845
     - 1,849
   * - window register file (storage and write logic)
     - 860
     - 1,563
     - 1,450
   * - AHB registers
     - 1,469
     - 1,477
     - 1,461
   * - acoustic SRAM wrappers
     - 44
     - 45
     - 44
   * - total
     - 41,092
     - 43,132
     - 44,108
   * - flops / clock gates
     - 7,167 / 33
     - 7,487 / 49
     - 7,723 / 65

The requirements plan about 52,000 cells. Depth 16 comes nearest, 15% short,
so ``WINDOW_DEPTH`` is 16 (64 entries, inside the accepted 32 to 64). The
shortfall is mostly in the mapper (18.8k against a plan of 24k); the plan's
flop estimate of 4,500 is exceeded (7,700), because the mapper carries its
tag, reciprocal and beam result through 14 stages and the window controller
holds a six-entry skid FIFO. Nothing was added or cut to move the count.

Synthesis's own layout estimate met 889 ps with about 4 ps to spare at every
depth. The worst estimated path ran from the configuration shadows into the
mapper's sample-position multiplier, which is static while pixels are in the
lanes.

Second synthesis, register-file border kept
===========================================

The placed fence of the register file held only its storage, because
synthesis had merged the read multiplexers into the interpolators. Keeping
the border of ``dsc_win_rf`` (commit 302ce30) puts the multiplexers inside
the fence.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - register file
     - interpolators
     - area (um2)
   * - border dissolved
     - 2ad4e3f
     - 43,968
     - 1,450
     - 8,287
     - 6,290
   * - border kept
     - 302ce30
     - 45,719
     - 6,723
     - 3,717
     - 6,381

The kept border costs 1,751 cells (4%). The size check of the sign-off
holds the netlist to 1.5 x 52,000 cells.
