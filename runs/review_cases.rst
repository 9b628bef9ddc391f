=======================================
Second reading of the plan: five cases
=======================================

Findings 13 to 17 of the design review were each tried on the design with a
directed testbench run. The bench of commit 376a8a0 was built once against
the RTL before the fixes (commit 914f7fa, the RTL of the signed-off layout)
and once against the RTL after them (commit 7954dda, unchanged since). The
runs were made with ``tests/run_bench.sh`` and with single runs of the same
simulation binary (``+test=NAME +period_ns=0.889``).

Cause and fix
=============

A rejected descriptor was dropped without being counted, while the DMA counts
the descriptors that the source sent. From a rejected tile on, every ``pi_``
tile met the footprint of the tile after it, and ``po_`` returned each tile to
the address of the one before. The sequencer now counts every descriptor once
a first-tile descriptor has been accepted after a core reset. A rejected one
waits for its buffer like an accepted one, puts it straight into READY as a
rejected tile and, when its bank is loaded, hands the bank to the unload with
the old words unchanged. The persistence unit's unload pointer alternates
between the banks, so the rejected tile leaves on ``po_`` in its place.

A fabric reset cleared the transfer registers while the core could still copy
them, because the core sees the withdrawn request only through its
synchronizers. The transfer registers now have no reset. Reading the same
path showed a second fault that no run had hit: the core's acknowledge of a
copy made just before the fabric reset can reach the fabric side after its
reset has released, and COMMIT would then stay pending for good. The fabric
side now follows the acknowledge for its first four cycles after a reset and
takes no commit in them.

The other three cases were already handled. The unload never waited for
``pi_``, the core already copied the committed set again after a core reset
before the first tile, and the buffer release already waited for the refill
reads and comes from a register.

Results
=======

.. list-table:: Bench runs, RTL before and after the fixes
   :header-rows: 1
   :widths: 22 39 39

   * - run
     - RTL of 914f7fa
     - RTL of 7954dda
   * - ``passthrough``
     - FAIL: tile 7 (frame 1) word 0 differs from the model, then no
       transfer for 20,000 cycles, because ``pi_`` and ``po_`` are one tile
       apart
     - PASS, 9 rejected tiles passed through, 2 descriptors before tile 0
       not counted
   * - ``commit_reset``
     - FAIL: at offsets 0, 1 and 2 cycles every tile of the frame matches
       the zero shadows
     - PASS, 41 trials, 31 took the new set and 10 kept the previous one
   * - ``dma_serial``
     - PASS
     - PASS, 3,108 ``po_`` words left while ``pi_`` had nothing to send
   * - ``config_restore``
     - PASS
     - PASS, 768 words differ from a conversion with zero shadows
   * - ``release``
     - PASS
     - PASS, 18 tiles end on a four-word miss with the next footprint
       waiting
   * - ``descriptors``, ``registers``
     - FAIL, since both send rejected descriptors in step, which now count
       as tiles
     - PASS
   * - the other eight runs
     - PASS
     - PASS

The three runs that passed before the fixes were also run against RTL with
one deliberate fault each, to see that they detect the case they stand for.

.. list-table:: Runs against a seeded fault
   :header-rows: 1
   :widths: 40 20 40

   * - fault
     - run
     - result
   * - unload waits for a reload word after each unloaded word
       (``dsc_persist``)
     - ``dma_serial``
     - FAIL: deadlock, ``po_`` stops at tile 1 word 1 of frame 0
   * - acknowledge not set apart after a core reset (``dsc_ahb_regs``)
     - ``config_restore``
     - FAIL: 769 errors, the first frame after the reset is not converted
       with the committed set, because a commit made before it was taken
   * - as above, and no copy into a core that holds no set
       (``dsc_ahb_regs``)
     - ``config_restore``
     - FAIL: 769 errors, as above
   * - buffer released without waiting for the refill reads
       (``dsc_win_ctrl``)
     - ``release``, ``boundary``
     - PASS, the fault is not seen

The release fault is not seen because it cannot cause the failure. The refill
sequencer sends a miss's words on consecutive cycles, the last in the third
cycle after detection. The release pulse comes from a register, the buffer
state follows a cycle later, and the descriptor and the first footprint word
each take a further cycle, so the first footprint write comes in the fourth
cycle after detection at the earliest. The wait for the refill reads is a
second guard, and with the present pipeline the fault is equivalent to the
design.
