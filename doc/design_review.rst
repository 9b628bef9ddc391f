=========================
Mangart-DSC design review
=========================

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. Each finding below came with a case that
fails, and the plan was corrected before the specification was written. The
runs are testbench runs (``+test=NAME``), the assertions are in the RTL, and
the floorplan check is ``scripts/check_floorplan.py``. Later changes to the
architecture are reviewed in the same way and added to this table.

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - The plan freed an acoustic buffer for the next footprint when its
       tile's last pixel was generated. The tile's last requests reach the
       check stage a mapper latency later, more than 10 cycles. When the
       serpentine order ends on footprint beam 0, a refill of word 7 of that
       beam can fall in the same cycle as the footprint write of beam 0 of
       the tile two ahead, on the same single-port macro, and the refill
       returns the wrong beam.
     - A buffer passes through DRAINING after ACTIVE and becomes FREE only on
       the release pulse that the window controller gives once the tile's
       last request has passed the check stage and its refill reads have
       been issued.
     - ``boundary`` (back-to-back tiles at full input rate ending on
       beam 0), read-with-write assertion in ``dsc_sram_256x128``
   * - 2
     - serious
     - A frame start that changes ALPHA (0x40 to 0xC0) while about 40 pixels
       of the previous frame are still between mapper and blend applies the
       new ALPHA to them, and persistence carries the error into all later
       frames. A frame start between two register writes copies half of a new
       geometry.
     - Software writes a working set and commits it. The core copies a
       committed set only at a frame start, after the pipeline has drained,
       and computes the first row's reciprocal after the copy.
     - ``config`` against the model
   * - 3
     - serious
     - At a bank swap the bank to be unloaded and reloaded still takes the
       last write of the tile before and the first read-ahead of the tile
       after, so 508 to 510 cycles are free for 512 accesses at peak, and
       nothing holds back a late reload. Unloading all 256 words before
       reloading needs each DMA stream at twice its average rate, and at 0.5
       word a cycle the frame drops to 1.32 pixels a cycle.
     - The unload starts when the tile's last write lands, unload and reload
       alternate word by word behind small FIFOs, and a tile starts only when
       its bank has finished reloading.
     - ``throttle`` (empty tiles at peak, streams at 0.5 word a cycle and in
       bursts), reload assertion in ``dsc_persist``
   * - 4
     - serious
     - The last tile of a frame was unloaded only when the next frame
       started, so a frozen image kept the previous frame's last tile. In a
       frame of two tiles the next reload comes before the unload, and in a
       frame of one tile before the result exists.
     - A bank unloads as soon as its tile's last write lands. Frames of one
       or two tiles are rejected by the descriptor checks and flagged.
     - ``workload`` (all tiles of the final frame checked on ``po_`` after
       the stream ends), ``descriptors`` (frames of one and two tiles)
   * - 5
     - serious
     - An AHB-Lite write presented in the first cycle after ``hresetn`` rises
       meets a slave whose flops the synchronizer still holds in reset, so
       the write is dropped although it completes with OKAY. When ``rst_n``
       falls between two edges, ``ac_ready`` stays high at the next edge and
       the source counts a word that the reset discards. A synchronously reset flop behind a clock gate
       that is off during reset keeps its old value.
     - ``ac_ready``, ``pi_ready`` and ``po_valid`` are gated by the
       synchronized reset, which asserts asynchronously. The slave captures
       the first address phase and holds it with wait states until its reset
       releases. Each clock-gate enable includes the reset.
     - ``reset`` (each reset alone in mid-traffic, an access in the first
       cycle after release, a core reset while ``po_ready`` is low with a
       word pending)
   * - 6
     - serious
     - At a tile boundary the first pair of the new tile needs both even
       slots while the previous pair still reads them for two cycles. With
       the compare made first, the four straddling words go out late and the
       last is readable seven cycles after the compare.
     - A request waits at the check stage until the slots that it would
       replace are free, and only then compares, so detection follows the
       wait. The wait is an occupancy stall in the throughput budget.
     - refill-bound assertion in ``dsc_win_ctrl`` in all runs,
       ``boundary`` (worst miss forced at a tile boundary)
   * - 7
     - minor
     - Credit-based flow control with fewer credits than the round trip
       from generator through mapper to check stage (about 16 cycles)
       throttles generation to the credits divided by that round trip.
     - The generator and mapper stop on a registered enable through their
       clock gate, and the skid FIFO keeps room for the pairs that still
       leave the mapper during the enable's latency.
     - peak-rate assertion in ``dsc_win_ctrl``, ``workload`` and
       ``throttle`` (tiles without misses)
   * - 8
     - minor
     - After a core reset at word 200 of a footprint, the sequencer takes
       word 201 as a descriptor and misreads the rest of the stream.
     - Descriptors are marked by ``ac_sot``, and words are dropped until the
       next marked word, with STRAY_WORD set.
     - ``reset``, ``descriptors``
   * - 9
     - minor
     - The plan's outline of 206 x 147 µm with a 72 x 59 µm notch gives 53.8%
       utilization for 14,000 µm², not 52%.
     - The outline is derived from the core area, about 209 x 150 µm with a
       73 x 60 µm notch for 26,900 µm², and is recomputed from the first
       synthesis and frozen with the RTL at a core of 204.876 x 146.340 µm
       with a 71.712 x 58.590 µm notch (52.0% utilization).
     - floorplan check (utilization over the L-shaped core)
   * - 10
     - minor
     - The refill address path runs from the check stage about 80 µm down
       the channel to the macro pins and is estimated at 750 ps at the slow
       corner. Hold buffers on the macro inputs can push it past the cycle,
       and the five-cycle bound leaves no room for another register.
     - The word address is computed before the check register, hold delay
       is kept off the critical branch, and the macro orientation follows the
       first placed timing, which put the address pins at the south end of
       the channels.
     - placed timing report of the refill address path, recorded in runs/
   * - 11
     - minor
     - Placed at the middle of the west edge, ``clk`` and ``rst_n`` would
       face an acoustic macro, which blocks M1 to M4 there.
     - Both pins are placed on the west edge above the acoustic banks.
     - floorplan check (pin sides and positions)
   * - 12
     - minor
     - A reference frame whose sector is fitted to the display width leaves
       half of its 64 tiles outside the sector. Those run at peak, so the
       frame average reaches 1.6 pixels a cycle while the tiles inside the
       sector manage only 1.33.
     - The reference frame's depth fills all 256 rows, which gives 51
       beams, and the testbench prints the cycles of each tile.
     - ``workload`` (frame period and per-tile cycles)
