=========================
Mangart-DSC design review
=========================

The plan was read against the requirements twice. Findings 1 to 12 came from
the first reading, before design work started, and the plan was corrected
before the specification was written. Findings 13 to 17 came from the second,
after the first full layout. Each of those was tried on the design as it then
stood with a directed run, and the fix column says whether the design already
handled the case or was changed. Findings 18 and 19 came from a reading of the
sign-off configuration and reports after the first whole sign-off, and each
has the run that shows it. Findings 20 to 22 came from using the views of
release 1.0 as a top level would, and each has the check that now covers it.
Findings 23 to 25 came from reading the fabric reset of release 1.1 against
the AMBA AHB protocol specification (section Reset). They are fixed by the
functional ECO of release 1.2, and each was shown failing on the frozen RTL
first. Findings 26 to 31 came from the review of that ECO's planned change,
in which its reset cases were worked through cycle by cycle and simulated
around the AHB-Lite slave. Findings 32 to 36 came from the review of the
1.25 GHz grade, which keeps the RTL of release 1.2 with ``clk`` at 800 ps, in
which the crossings, the counts in cycles and the constraints were worked
through at the new ratio of the two clocks and the slave was simulated around
a core reset. Finding 37 came from the search for the cause of the 4.9 ps
left open in release 1.2. Finding 38 came from the warnings of synthesis,
which were read again after release 2.0. Findings 39 and 40 came from working
through every port of release 2.1, the grade with its functional ECO, at each
reset alone, at both together, at both overlapping in either order and at the
first access after each, against the RTL and the interface specification,
with the register slave simulated alone around both resets. Finding 41 came
from a review of release 2.1's slave by a reviewer who had no part in it, who
worked cycle by cycle around the rise and fall of ``rst_n`` at 800 ps and at
every alignment of the 0.799 ns bench, with core resets of one and two edges,
fabric resets inside them and COMMITs in traffic, and simulated the slave
with the first flop of each synchronizer resolving early or late. Findings 42
and 43 came from runs of releases 1.2 and 2.1 with short resets of either
side, each followed by register traffic, and were traced in the slave's
handshakes. Every finding
came with a case that fails on the plan or the design, or with the run that
shows it. The runs are testbench runs (``+test=NAME``), the assertions are in
the RTL, and the floorplan check is ``scripts/check_floorplan.py``.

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
   * - 13
     - serious
     - ``pi_`` and ``po_`` carry no tile marker. A malformed descriptor in the
       middle of a frame was dropped without being counted, so the next tile
       took the old pixels meant for the dropped one, the DMA stored it at
       the dropped tile's address, and every later tile stayed one off. A
       core reset in the middle of a tile's ``pi_`` words had the same effect
       on a DMA that carried on where it was.
     - Changed in the RTL. Once a first-tile descriptor has been accepted
       after a core reset, every descriptor counts as a tile. A rejected one
       takes its buffer and bank in turn and returns its old words unchanged
       on ``po_``. After a core reset, counting starts again at the next
       accepted first-tile descriptor, and both DMA streams restart at
       tile 0.
     - ``passthrough``, ``descriptors``
   * - 14
     - serious
     - Software could write a new set between a commit and the copy at the
       next frame start, so a frame could take parts of two sets, and a
       register that changes at the copying edge can be captured torn. A
       fabric reset just before the copy cleared the registers while the
       core could still take them.
     - A commit captures the working set into transfer registers that change
       at no other time, and a commit while one is pending is ignored, which
       the design already did. Changed in the RTL: the transfer registers
       have no reset, and for four cycles after a fabric reset the fabric
       side follows the acknowledge, so the answer to a withdrawn request
       cannot leave COMMIT pending for good.
     - ``commit_reset``, ``config``
   * - 15
     - moderate
     - If the unload of a frame's last two tiles waited for the next frame's
       ``pi_`` words, a DMA that starts its next ``pi_`` job only when its
       ``po_`` job has completed would deadlock.
     - Already handled. The unload never waits for ``pi_``, and only the
       reload waits, for its words and for the unload of the same word. The
       specification now states it.
     - ``dma_serial``
   * - 16
     - serious
     - After a core reset alone the core's shadows return to 0 while the
       fabric side keeps the committed set and has no commit pending, so
       later frames would be converted without the set that software reads
       back.
     - Already handled. After a core reset with a set committed, the core
       sets its acknowledge apart from the request, COMMIT reads 1, and the
       first frame start copies the set again before its first tile.
     - ``config_restore``, ``reset``
   * - 17
     - serious
     - Released when the check stage passes its tile's last request, a
       buffer could still owe up to three refill reads of that request, and
       the next footprint's first write could meet one of them on the same
       single-port macro.
     - Already handled (finding 1). The release waits until every refill
       read of the buffer has been issued and comes from a register.
     - ``release``, read-with-write assertion in ``dsc_sram_256x128``
   * - 18
     - minor
     - The window controller's need and sequence registers were listed under
       ``[[retimed]]`` as moved by synthesis, which they were not. Synthesis
       and the rtl check's reader named the elements of their
       two-dimensional arrays differently, and the exception kept the check
       from comparing them, so a real fault in them would have gone unseen
       there.
     - Fixed (RTL 26f6788). The arrays are one-dimensional, indexed by
       parity and need, and the exception is gone.
     - sign-off rtl (every register partnered), equivalence proof in CI,
       ``runs/rtl_naming.rst``
   * - 19
     - serious
     - Each synchronized reset asserted asynchronously, so through gates
       such as ``po_valid = po_valid_q && rst_n`` a core reset could drop
       ``po_valid`` or ``pi_ready`` at any point of the DMA's clock cycle,
       and both reset crossings stood as scheme ``other``, not verified.
     - Fixed (RTL 26f6788). Both edges of each reset pass the two-flop
       synchronizer, and the raw reset enters only its first flop.
     - sign-off crossings (scheme ``reset``), ``reset`` and the review-case
       runs with resets at eight phases, ``runs/reset_sync.rst``
   * - 20
     - serious
     - The abstract of release 1.0 blocked the notch on every layer, M1 to
       M9, as the block's database does, so a top could neither place the
       display controller's line-buffer macros in the notch nor route to
       their pins there.
     - Fixed (11787bf). The footprint is the L, given as OVERLAP shapes,
       and nothing lies over the notch on any layer. The block's database
       keeps its notch blockages.
     - ``make notch-top`` (a top with two ``fakeram_256x64`` in the notch,
       placement check and global route to pins on three edges) and
       ``make notch-top-bad`` (fails on the 1.0 obstructions); read-back in
       ``make views``
   * - 21
     - serious
     - The constraint views of release 1.0 sourced the sign-off command's
       ``sdc.tcl`` from a path of this machine, and so did not load at a top.
     - Fixed (5d18737). One self-contained file for each mode, with the port
       delays as numbers referred to the register that sign-off refers to at
       each corner.
     - ``make views`` (the block's worst setup and hold at SS and FF with each
       file, read with the sign-off command's folder hidden, equal to the committed constraints'
       to 0.1 ps), ``make views-sdc-bad``, and after ``make signoff`` the same
       figures against the sign-off run
   * - 22
     - minor
     - The SPEF views of release 1.0 came from the router's own extraction,
       on which the block read 6.4 ps less setup slack at SS than at sign-off
       (19.9 against 26.3 ps), so a top would have timed it on other
       parasitics than it was signed off with.
     - Fixed (060a53c). The views' SPEF comes from the open extractor with
       the kit's rules and cut resistances, as sign-off's does, and equals
       the sign-off run's parasitics but for the date line.
     - the comparison with the sign-off run in ``make signoff`` (finding 21),
       whose sessions read the views' SPEF; on the router's SPEF its func SS
       setup stood 6.4 ps from the sign-off run's
   * - 23
     - serious
     - The protocol requires HREADYOUT high during reset. With a phase left
       in the capture flops at power-up, ``hreadyout`` was 0 for up to three
       ``hclk`` edges while ``hresetn`` was 0, and an ERROR response in
       progress when ``hresetn`` fell kept ``hresp`` at 1 at the next edge.
     - ECO: the raw ``hresetn`` forces ``hreadyout`` to 1 and ``hresp`` to
       OKAY through two gates.
     - every bench run (``hreadyout`` and ``hresp`` at each edge with
       ``hresetn`` 0, from the first edge after power-up), ``reset`` (an
       ERROR response cut by the reset in either cycle), and the sign-off's
       gate simulations from all ones and random starts
   * - 24
     - serious
     - After a ``hresetn`` pulse of two edges, the shortest allowed, an
       address phase sampled at the first edge after the rise was dropped as
       one sampled at the assertion: a write was lost, and a read returned
       0, with OKAY.
     - ECO: every phase captured while the internal reset is asserted is
       held with wait states until it releases, and completes.
     - ``reset`` (fourteen two-edge pulses at several phases of the pin,
       early and late, a write at the first edge after the rise read back)
   * - 25
     - serious
     - A phase left in the capture flops at power-up was dropped only after
       three edges in reset, so a power-on fabric reset of two or three
       edges could release it, and its data phase would act as a transfer
       that no manager issued.
     - ECO: the capture flops take every phase while ``hready`` is 1, which
       the protocol requires during reset, so the phase is replaced in the
       reset.
     - ``make eco-powerup`` (eight power-up states placed in the capture
       and synchronizer flops, resets of two and three edges, an idle bus,
       every register read). On the frozen RTL (``make eco-powerup-bad``)
       the phase is still served with wait states after the rise of two- and
       three-edge resets. The registers stay at their reset values there,
       because the three-edge drop falls on the edge at which the internal
       reset releases. The bench's power-on resets of two and three edges
       (``reset`` and ``registers``) read every register too, but the bench
       cannot set the power-up state and passed on the frozen RTL.
   * - 26
     - serious
     - With the ECO as first planned, a COMMIT write presented just after a
       fabric reset waited for the release and then ended OKAY with no
       commit, because the four settling cycles that follow the reset
       blocked it.
     - ECO: a COMMIT write in the settling cycles is held with wait states
       until they have passed, and is then taken.
     - ``reset`` (twelve COMMIT writes at the first five edges after
       resets of two and five edges, each held to the tenth or eleventh edge
       in releases 1.3 and 2.2, and to the seventh or eighth in releases 1.2
       and 2.1, and then taken and converted)
   * - 27
     - minor
     - If the synchronizer powers up released, a phase left in the capture
       flops completes at the first edge, before the reset acts. A COMMIT
       write among them is copied by a core that already runs.
     - No RTL fix: the specification requires ``rst_n`` to stay 0 until
       ``hclk`` has run three edges with ``hresetn`` 0 (section Resets,
       power-up), and the integration notes repeat it.
     - ``make eco-powerup`` (the registers after such a start)
   * - 28
     - minor
     - The raw ``hresetn`` raises ``hready`` when it falls in one of the
       slave's wait states. Close to an edge, the capture flops, whose
       enable is ``hready``, could split between the old and the new phase
       and run a phase that no manager issued before the reset asserts.
     - ECO: the capture also waits for the slave's own ready, which comes
       from flops alone.
     - ``reset`` (a CTRL write offered in the first cycle of an ERROR
       response, with ``hresetn`` falling at four times before the next edge,
       is not taken, so ``irq`` stays 0)
   * - 29
     - minor
     - The unit bench of the register slave connects it by name and did not
       elaborate with the new port.
     - The bench patch adds the port. The unit bench was then brought to the
       ID of depth 16 and the settling of release 1.2 from the interface
       specification. Its patched copy passes on the ECO slave; on the slave
       of release 1.1 it stays a listed miss, because that slave's capture
       flops keep ``hreadyout`` unknown in four states.
     - ``make unit-benches`` (the slave of release 1.1),
       ``make g1250-unit-benches`` (the ECO slave)
   * - 30
     - minor
     - A bad-size transfer whose ERROR response reaches an edge at which
       ``hresetn`` is 0 ends with OKAY and no effect, so the two reset rules
       of the change conflict there.
     - None: the manager is in reset at that edge. The interface
       specification states the outcome (section Resets).
     - ``reset`` (an ERROR response cut by the reset ends OKAY at once)
   * - 31
     - minor
     - Six statements of the first draft of the specification did not match
       the RTL (a phase sampled while ``hresetn`` is 0, the only path from a
       reset pin in test mode, the power-up state, among others).
     - Corrected in the interface specification and the integration notes.
       The rule that the tables hold for resets of three edges or more was
       kept, as it is the safe side of what the RTL does and also covers the
       core reset.
     - the reset cases above
   * - 32
     - minor
     - At 800 ps the bench's ``clk`` and ``hclk`` edges repeat every 4 ns, so
       the locked runs meet each crossing at five alignments only.
     - None in the design. The grade's bench also runs at 0.799 ns, at which
       the edges take every alignment in 1 ps steps.
     - ``make g1250-bench-spread`` (all twelve runs pass)
   * - 33
     - minor
     - Each synchronizer on ``clk`` has 89 ps less for resolution, and no
       mean time between failures is stated for either part.
     - None in the design. The slack after each first flop is reported (613
       to 660 ps on ``clk``, 1,836 to 1,860 ps on ``hclk``). No MTBF is
       computed, because the kit gives no resolution constant for its flops.
     - ``make g1250-sync-slack``
   * - 34
     - minor
     - The documents gave the 889 ps figures only, so a top that took their
       port budgets for the grade would spend 40, 35 and 45 ps that the
       grade leaves to the block.
     - The integration notes give the grade's budgets and times (section The
       1.25 GHz grade).
     - sign-off sdc, against the grade's locked shares
   * - 35
     - minor
     - The interface specification's bound for the core to see a commit
       withdrawn by a fabric reset was one ``hclk`` cycle short.
     - Corrected in the interface specification (section Resets). The four
       settling cycles still cover the longer bound, with 1.6 ns to spare at
       800 ps.
     - ``reset``
   * - 36
     - serious
     - A COMMIT whose address phase comes within two (889 ps) or three
       (800 ps) ``hclk`` edges after ``rst_n`` rises is taken before the core
       has made its set pending again. COMMIT then reads 0 while the copy is
       pending, and a second COMMIT can change the transfer registers while
       the core may copy them, which the interface specification forbids
       (section Resets, Core reset alone).
     - Fixed in releases 1.3 and 2.2 by their functional ECOs (``eco_1_3/``,
       ``eco_2_2/``), as first in release 2.1. The core takes no copy for 16
       ``clk`` cycles after its reset, and the slave refuses a COMMIT write
       with ERROR until it has seen the core come back (interface
       specification, section Resets, Core reset alone). Releases 1.2 and
       2.0 keep the fault and need the integration rule: no COMMIT write while
       ``rst_n`` is 0 or before the eighth rising ``hclk`` edge after it rises
       (integration notes, section Known limits).
     - ``+test=commit_reset+config_restore+commit_core_reset+commit_core_idle+commit_core_pulse``, which
       fails on the grade's frozen RTL, ``make g1250-eco-commit-core-reset``,
       the COMMIT sweep on the release 2.1 slave with no listed miss, and
       ``make g1250-eco-reset-order``; fault ``commit_taken_in_reset``. ``make commit-core-reset`` and ``make
       g1250-commit-core-reset`` stay listed misses on the slaves of 1.2 and
       2.0, where every point that keeps the rule passes.
   * - 37
     - minor
     - Loaded as two modes of one OpenROAD session, the plain constraints gave
       func FF setup to ``pi_ready`` 4.9 ps high. ``define_scene`` clears the
       port loads of its mode, so files read before their scenes time every
       port without its 6 fF.
     - The integration notes say to read each file after its own scene, as
       ``handoff/two_corner_session.tcl`` does. The flow's own sessions read
       their constraints before their scenes too, but a probe of the grade's
       final layout in the router's session found the 6 fF at ``pi_ready``
       (6.77 fF on its output buffer), so the router keeps the loads.
     - ``make handoff-two-corner`` (equal to 0.1 ps) and
       ``make handoff-two-corner-bad``
   * - 38
     - minor
     - Synthesis warns that three reads can pass the end of their arrays:
       ``queue_q`` (3 entries) and ``store_q`` (5) in ``dsc_win_ctrl``, and
       ``old_data`` (3) in ``dsc_persist``. A pointer past the end would read
       X in simulation and any value from the netlist.
     - None needed. Each read and write pointer is cleared by reset and wraps
       at its last entry, and a proof by induction shows all six inside
       their arrays from the first reset on, in every part, since the two
       modules are shared. Before the first reset they are unknown, as is
       every other register.
     - ``make pointer-range``, and ``make pointer-range-bad``, in which each
       bound lowered by one fails at its own assertion
   * - 39
     - serious
     - In release 2.1 a fabric reset in the core's 16 cycles after a core
       reset can leave COMMIT pending for good. Two sets have been committed
       and copied, so request and acknowledge are 0 and a set is valid.
       ``rst_n`` rises, and at ``clk`` edge 3 after the rise the core sets its
       acknowledge apart (1). ``hresetn`` falls 2 ns after the rise and is 0
       at two ``hclk`` edges. The fabric side resets at ``hclk`` edge 4 (request
       0, set withdrawn) and settles at edges 5 to 9, its request following the
       synchronized acknowledge, so it takes the stale 1 at edges 6 and 7 and
       returns to 0 at edge 8. The core follows the request in turn, to 0 at
       ``clk`` edge 12 once it sees the withdrawal and back to 1 at edge 17,
       and its live flag rises at edge 18 and freezes the acknowledge at 1.
       Settling ends at ``hclk`` edge 9 with request 0 and acknowledge 1.
       COMMIT[0] then reads 1 with nothing pending, every COMMIT write is
       ignored with OKAY and no copy follows, until the next reset of either
       domain. Release 2.0 follows the request in the core's first cycle
       only, so its two sides form no loop.
     - Fixed in the same ECO. In the 16 cycles the core's acknowledge
       follows the request in the first cycle, as in release 1.2, and after
       it only while the set-valid level is 1, so that after a fabric reset
       only the fabric side follows and it settles on the core's last
       acknowledge.
     - ``make g1250-eco-reset-order`` (fabric resets across the core's 16
       cycles, after which a COMMIT must be taken and copied); fault
       ``ack_follows_always``
   * - 40
     - minor
     - In release 2.1 a COMMIT with its address phase at ``hclk`` edges 1 to 4
       after ``rst_n`` falls can be taken after the internal core reset has
       asserted, since the fabric side has not yet seen the live flag fall. If
       it carries the first set since the last fabric reset and the core reset
       is two ``clk`` edges long, its set-valid level can reach the core as
       late as ``clk`` edge 8 or 9 after the fall. The internal core reset
       releases just after edge 4, a first-tile descriptor is taken at edge 5,
       and the tile sequencer decides on the copy at edge 7, so the first frame
       after the reset runs with zero shadows.
     - None needed. The commit is fabric state and is not lost. The core
       copies it at its first frame start after the reset, or at the next
       one in this case, which the order of a commit and a frame start
       allows (interface specification, section Concurrent requests).
     - ``make g1250-eco-reset-order``, whose random resets take COMMITs at
       edges 1 to 4 after the fall, count them among the cases that must be
       reached, and require each to be copied after the reset. The
       frame that runs with zero shadows in the case above is not checked
       by it
   * - 41
     - serious
     - In release 2.1 the core reset cleared the acknowledge and the live flag
       at the same ``clk`` edge, and the two cross to ``hclk`` in synchronizers
       of their own, which can resolve one edge apart. At 0.799 ns, with a set
       committed and not yet copied (request 0, acknowledge 1), the reset
       clears both 2.4 ns after ``rst_n`` falls, at an ``hclk`` edge that the
       acknowledge's first flop takes on time and the flag's late. For one
       ``hclk`` cycle the fabric side sees the new acknowledge with the flag
       still 1, so COMMIT[0] reads 0 and a second COMMIT is taken and
       replaces the pending set, which never reaches the core. With nothing
       pending (request 1, acknowledge 1) the same skew makes a COMMIT write
       end OKAY with no effect.
     - Fixed in the same ECO. The core reset clears the acknowledge only once
       the flag is 0, one cycle after it, and a reset of one cycle leaves the
       acknowledge to the first cycle after the release, so every change of
       the acknowledge that a reset causes reaches the fabric no earlier than
       the flag's. The power-up rule counts five ``clk`` edges instead of four.
     - ``make g1250-eco-reset-order`` with first-flop resolution chosen for
       each synchronizer, and ``make g1250-eco-reset-order-bad``; fault
       ``ack_cleared_with_live``
   * - 42
     - serious
     - In releases 1.2, 2.0 and 2.1 the status request and acknowledge form a
       ring that must hold one toggle, and a reset of either side clears its
       own toggle whatever the ring holds. With the acknowledge at 1, a core
       reset of two to five ``clk`` edges turns it into a 1-0-1 pulse of about
       two cycles, which the synchronizer passes when it spans an ``hclk``
       edge, so the ring holds three toggles. The fabric side then takes a
       snapshot every two or three ``hclk`` cycles while the core reloads the
       holding register, and the events and count changes of the overwritten
       snapshots are lost: with twelve rejected descriptors 80 ``hclk`` cycles
       apart after a core reset, DESC_ERRORS reads 2 while DESC_ERROR stays 0
       and ``irq`` never rises, until a later reset happens to clear the ring.
       It follows about one core reset in six and one fabric reset in 35.
     - Fixed in releases 1.3 and 2.2. Each side keeps a live flag that its
       reset clears, the handshake runs only while both are set, and while
       either is 0 the fabric side keeps one request open against the core's
       acknowledge and the core answers none. Each reset clears its toggle
       only after its flag, and the holding register has no reset (interface
       specification, sections Status handshake and Live flags).
     - ``make eco-1.3-handshake-resets`` and ``make eco-2.2-handshake-resets``
       (STATUS after core and fabric resets of two to five edges, and random
       resets, at 0.889 and 0.800 ns), which fail on the slaves of releases
       1.2 and 2.1 (``make eco-1.3-handshake-resets-bad``); the bench's last
       run; faults ``snap_answered_unlinked`` and ``snap_compared_across_reset``
   * - 43
     - serious
     - In releases 1.2, 2.0 and 2.1, with a set committed and copied, a
       fabric reset followed within a few ns by a core reset can leave the
       configuration request and acknowledge apart with no set valid. Each
       side takes the other's synchronized toggle for a fixed window after its
       own reset (the fabric for its four settling cycles, the core in its
       first cycle, or up to 16 in release 2.1), and when the windows overlap
       each copies a stale value of the other. COMMIT[0] then reads 1 for
       good, every COMMIT write ends OKAY with no effect, and every frame is
       converted with the zero shadows until a later core reset. Seen with
       ``rst_n`` rising 3 to 12 ns after ``hresetn`` rose.
     - Fixed in releases 1.3 and 2.2 by the live flags. Only the fabric side
       realigns its request, to the acknowledge and apart from it while a set
       is valid, and only while either flag is 0. The core no longer sets its
       acknowledge after a reset, and takes no copy while the fabric side is
       not live. The fabric side is live seven ``hclk`` cycles after its reset
       releases, when an acknowledge changed before the core saw the reset
       has crossed.
     - ``make eco-1.3-handshake-resets`` and ``make eco-2.2-handshake-resets``
       (``rst_n`` rising across the fabric side's settling cycles, and random
       resets), which fail on the slaves of releases 1.2 and 2.1; ``make
       eco-2.2-reset-order``; the bench's last run; faults
       ``config_follows_without_set`` and ``fabric_live_early``
