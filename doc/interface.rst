=====================
Mangart-DSC interface
=====================

Mangart-DSC has two clock domains. The core (``clk``) takes the acoustic
stream and exchanges persisted pixels with the DMA over two persistence
streams. The fabric side (``hclk``) is an AHB-Lite slave that holds the
configuration, the status and the interrupt. Each domain has its own reset.
The arithmetic that produces each pixel is given in the specification
(Mangart-DSC specification), section Arithmetic, and the reference model
implements it bit for bit.


Ports
=====

The top module is ``mangart_dsc`` with one parameter, ``WINDOW_DEPTH`` (8, 12
or 16, default 16). The parameter changes the window size, the ID register
and the number of stall cycles, and no function.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.889 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ac_valid``
     - in
     - 1
     - ``clk``
     - acoustic word valid
   * - ``ac_sot``
     - in
     - 1
     - ``clk``
     - the word is a tile descriptor
   * - ``ac_data``
     - in
     - 128
     - ``clk``
     - descriptor or eight samples
   * - ``ac_ready``
     - out
     - 1
     - ``clk``
     - acoustic word accepted
   * - ``pi_valid``
     - in
     - 1
     - ``clk``
     - persistence-in word valid
   * - ``pi_data``
     - in
     - 64
     - ``clk``
     - four old pixels
   * - ``pi_ready``
     - out
     - 1
     - ``clk``
     - persistence-in word accepted
   * - ``po_valid``
     - out
     - 1
     - ``clk``
     - persistence-out word valid
   * - ``po_data``
     - out
     - 64
     - ``clk``
     - four new pixels
   * - ``po_ready``
     - in
     - 1
     - ``clk``
     - persistence-out word accepted
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 3'b010 is accepted
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - not used
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - not used
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete on the bus
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer complete
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - level interrupt, active high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 in the RTL

Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``. The chains
are connected after placement, so a simulation of the RTL sees ``scan_out`` at
0 and ignores ``scan_in``. Functional simulation holds ``scan_en`` and
``test_mode`` at 0.


Streams
=======

Handshake
---------

All three streams are valid/ready streams on ``clk``. A word is transferred at
a rising edge at which valid and ready are both 1. A source that asserts valid
holds valid and the data unchanged until the transfer. A source may withdraw
an untransferred word once the internal core reset has asserted, and restarts
as section Resets gives. Ready may be 0 in any cycle, and a source must not
depend on a pattern of ready.

The block drives ``ac_ready``, ``pi_ready``, ``po_valid`` and ``po_data`` from
registers, so none of them depends combinationally on a stream input.
``ac_ready``, ``pi_ready`` and ``po_valid`` are also gated by the core's
synchronized reset, so they are 0 whenever the core is in reset. Once
``po_valid`` is 1 it stays 1 with ``po_data`` unchanged until the transfer,
unless a core reset withdraws the word.

Acoustic stream
---------------

The acoustic stream carries tiles. Each tile is one descriptor word, marked by
``ac_sot`` = 1, followed by its footprint of beam_count x words_per_beam
sample words. After a core reset the first word expected is a descriptor.

.. list-table:: Descriptor word (``ac_sot`` = 1)
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - rule
   * - [9:0]
     - origin_x
     - display column of the tile's left edge, bits [4:0] must be 0
   * - [15:10]
     - reserved
     - 0
   * - [25:16]
     - origin_y
     - display row of the tile's top edge, bits [20:16] must be 0
   * - [31:26]
     - reserved
     - 0
   * - [39:32]
     - first_beam
     - absolute beam of footprint beam 0
   * - [47:40]
     - first_sample
     - absolute sample of footprint word 0, sample 0, bits [42:40] must be 0
   * - [52:48]
     - beam_count
     - 1 to 16, and first_beam + beam_count <= 256
   * - [55:53]
     - reserved
     - 0
   * - [61:56]
     - words_per_beam
     - 1 to 32, and first_sample / 8 + words_per_beam <= 32
   * - [63:62]
     - reserved
     - 0
   * - [64]
     - first_tile
     - first tile of a frame
   * - [65]
     - last_tile
     - last tile of a frame
   * - [127:66]
     - reserved
     - 0

The footprint follows the descriptor beam by beam. Footprint word (j, k), with
beam j from 0 to beam_count − 1 as the outer count and word k from 0 to
words_per_beam − 1 as the inner count, carries eight samples of absolute beam
first_beam + j.

.. list-table:: Footprint word (j, k)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [16i+15:16i], i = 0 to 7
     - sample first_sample + 8k + i of beam first_beam + j, unsigned 16 bits

``ac_sot`` is not examined during a footprint. A word with ``ac_sot`` = 1 in a
footprint is taken as samples and sets STATUS.SOT_IN_FOOTPRINT. The
footprint's length is always the one that its descriptor gives.

A tile is the 32 x 32 pixels at (origin_x, origin_y). The acoustic input is a
two-entry buffer, and ``ac_ready`` is 1 while its second entry is free. A
descriptor that counts as a tile (section Tile count) is taken only when the
acoustic buffer of its tile is FREE. Until then it waits in the first entry,
one more word can be transferred, and ``ac_ready`` falls in the cycle after
that word. ``ac_ready`` rises again in the cycle after the descriptor has been
taken. A descriptor that does not count is dropped at once.
Footprint words and dropped words pass at one word a cycle.

Descriptor checks
-----------------

A descriptor is checked as follows, and a failure of any check rejects it.

#. A reserved bit is set, origin_x, origin_y or first_sample is not aligned,
   beam_count or words_per_beam is out of range, or the footprint extends past
   beam 255 or sample 255.
#. first_tile and last_tile are both set.
#. No frame is open and first_tile is clear.
#. A frame is open and first_tile is set.
#. last_tile is set on the second tile of the open frame.

A frame opens when a descriptor with first_tile is accepted and closes when a
descriptor with last_tile is accepted. Checks 2 and 5 reject frames of one and
of two tiles, because a frame needs at least three. A rejected tile that
counts (section Tile count) counts toward the three, so check 5 passes a
last tile that follows a rejected second tile.

.. list-table:: Stream errors
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - effect on the stream
     - status
   * - descriptor rejected
     - the descriptor and the words after it are dropped until the next word
       with ``ac_sot`` = 1, and the frame state is unchanged. Once the stream
       is in step (section Tile count), the descriptor still counts as a tile
       whose old words return unchanged.
     - DESC_ERRORS + 1 and DESC_ERROR, until the count has saturated at
       255
   * - word with ``ac_sot`` = 0 while a descriptor is expected
     - dropped until the next word with ``ac_sot`` = 1
     - STRAY_WORD
   * - word with ``ac_sot`` = 1 in a footprint
     - taken as samples
     - SOT_IN_FOOTPRINT
   * - pixel in the sector but outside the footprint
     - the pixel's value is 0
     - FOOTPRINT_SHORT

A rejected descriptor counts once, whichever checks it fails. The words that
follow a rejected descriptor do not set STRAY_WORD, since the error has
already been flagged. The rest of a footprint cut off by a core reset arrives
while a descriptor is expected, so it does set STRAY_WORD.

Tile count
----------

The persistence streams carry no tile marker, so the block and the DMA keep
them in step with the acoustic tiles by counting. After a core reset the
stream is out of step, and every descriptor is rejected by its checks until a
first-tile descriptor is accepted. That descriptor is tile 0. From then on
every descriptor counts as one tile, in the order of arrival, whether it is
accepted or rejected.

A rejected tile takes its turn like an accepted one. It waits in the acoustic
input until its acoustic buffer is FREE, no pixel is generated for it, and
its persistence bank passes the old words through. Its 256 ``pi_`` words are
taken as usual and leave on ``po_`` unchanged, in their place in the tile
order. Only the rejected tile misses its update, and the DMA writes its old
pixels back where they came from.

Descriptors before tile 0 do not count. A source that resumes in the middle of
a frame after a core reset therefore loses the rest of that frame, and the
streams restart at the next frame. A word with ``ac_sot`` = 1 inside a
footprint is taken as a sample and does not count, because the block cannot
tell a spurious flag from a footprint cut short by its source. If the
footprint was short, the descriptor that it swallowed is lost from the count,
and the streams stay one tile apart until the next core reset. Software treats
STATUS.SOT_IN_FOOTPRINT as a reason to reset the core.

Footprint coverage
------------------

The source must send a footprint that contains all four taps of each
in-sector pixel of the tile. The condition on beam_int and sample_int is the
footprint check of the specification, section Arithmetic. A pixel in the
sector that fails it has the value 0 and sets STATUS.FOOTPRINT_SHORT.

Persistence streams
-------------------

``pi_`` delivers the old pixels of each tile and ``po_`` returns the new ones.
Each tile is 256 words, sent in word order w = 0 to 255 on both streams.

.. list-table:: Persistence word w of a tile
   :header-rows: 1
   :widths: 25 75

   * - bits
     - content
   * - [16i+15:16i], i = 0 to 3
     - pixel at tile-local row w >> 3, column 4 * (w & 7) + i, unsigned 16 bits

``pi_`` carries the words of tile 0, 1, 2 and so on, counted as section Tile
count gives. ``po_`` returns each tile's 256 words in the same order, with the
old words unchanged for a rejected tile. A core reset restarts both streams at
tile 0: the next ``pi_`` word is word 0 of the first tile of the first frame
accepted after the reset, ``pi_`` words taken before the reset are discarded,
and no word of an earlier tile is offered on ``po_`` after it. The DMA
restarts both of its jobs at that tile.

The block can take the old words of tiles 0 and 1 (512 words) as soon as it
leaves reset, before any tile runs. Tile k starts only when all 256 of its old
words are in its bank. When the last new pixel of tile k has been written, its
words are offered on ``po_`` in order, and the old words of tile k + 2 are
written behind them into the same bank, word w only after word w of tile k has
been read out. An input FIFO of four words can take ``pi_`` words ahead of
that point, and ``pi_ready`` is 0 while it is full. The DMA must therefore accept
``po_`` words without waiting for ``pi_`` transfers. The unload of a tile
starts whether or not another tile follows, so the last tile of a stream
appears on ``po_`` without further input.

At peak rate each stream moves 256 words in a tile of 512 cycles, which is
0.5 word a cycle. Slower streams lengthen the tiles, and no word is lost at any
rate.


Pixel values
============

Each new pixel on ``po_`` blends the old pixel at the same position, taken
from ``pi_``, with the pixel interpolated from the footprint, using ALPHA from
the core's shadows. A pixel outside the sector or the footprint is
interpolated as 0. All pixels of a frame use one configuration set. The
interpolation, the blend, the rounding and the saturation are given in the
specification, section Arithmetic, and the reference model
(``model/dsc_model_pkg.sv``) computes whole tiles from them.


Registers
=========

AHB-Lite slave
--------------

The slave decodes ``haddr[11:0]`` and accepts word accesses only. A transfer
is taken when ``hsel``, ``htrans[1]`` and ``hready`` are 1 at a rising edge of
``hclk``. SEQ is treated as NONSEQ, and IDLE and BUSY get a zero-wait OKAY
response. ``hburst`` and ``hprot`` are not used. Accesses are word-aligned as
AHB-Lite requires for a word size.

.. list-table:: Responses
   :header-rows: 1
   :widths: 40 60

   * - access
     - response
   * - ``hsize`` = 3'b010, mapped address
     - OKAY, zero wait states
   * - ``hsize`` = 3'b010, unmapped address
     - OKAY, zero wait states, reads 0, writes ignored
   * - ``hsize`` other than 3'b010
     - ERROR in two cycles (``hreadyout`` 0 then 1, ``hresp`` 1 in both), no
       effect, ``hrdata`` to be ignored
   * - address phase taken while the slave's internal reset is asserted
     - wait states until that reset releases, then the response above
       (section Transfers at reset edges)
   * - COMMIT write while the fabric side is not yet live after a fabric
       reset
     - wait states until it is live, then the response of a COMMIT write
       (section Resets, Fabric reset alone)
   * - COMMIT write while the core's synchronized live flag is 0
     - ERROR in two cycles, no effect (section Resets, Core reset alone)
   * - any edge at which ``hresetn`` is 0
     - ``hreadyout`` 1 and ``hresp`` OKAY (section Resets)

A read returns the value that the register holds in the read's data phase.
Bits that a register does not define read 0 and ignore writes. Writes to
read-only registers are ignored with OKAY.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 14 48

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4D44_01xx
     - [7:0] ``WINDOW_DEPTH`` (0x4D44_0110 at the default depth)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] VIRTUAL_APEX, [8] IRQ_FRAME_EN, [9] IRQ_ERROR_EN
   * - 0x008
     - COMMIT
     - W1, RO
     - 0
     - write [0] = 1 commits the working set, read [0] = commit pending
   * - 0x010
     - APEX_X
     - RW
     - 0
     - [15:0] signed, apex column in pixels x 16
   * - 0x014
     - APEX_Y
     - RW
     - 0
     - [15:0] signed, apex row in pixels x 16
   * - 0x018
     - OFFSET
     - RW
     - 0
     - [15:0], apex offset in pixels x 16
   * - 0x01C
     - ANGLE0
     - RW
     - 0
     - [15:0] signed, angle of beam 0 (16384 = 45 degrees)
   * - 0x020
     - BEAM_SCALE
     - RW
     - 0
     - [15:0], beams per angle unit x 2^24
   * - 0x024
     - SAMPLE_SCALE
     - RW
     - 0
     - [15:0], samples per pixel, Q4.12
   * - 0x028
     - NUM_BEAMS
     - RW
     - 0
     - [8:0], 0 to 256
   * - 0x02C
     - NUM_SAMPLES
     - RW
     - 0
     - [8:0], 0 to 256
   * - 0x030
     - ALPHA
     - RW
     - 0
     - [7:0], persistence weight of the new value in 256ths
   * - 0x040
     - STATUS
     - RO, W1C
     - 0
     - events and state, see below
   * - 0x044
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames completed since the last core reset, modulo 65536
   * - 0x048
     - DESC_ERRORS
     - RO
     - 0
     - [7:0] descriptors rejected since the last core reset, saturating at 255

All other offsets are unmapped. A write of 0 to COMMIT[0] has no effect.

.. list-table:: STATUS (0x040)
   :header-rows: 1
   :widths: 10 24 12 54

   * - bit
     - name
     - access
     - set when
   * - [0]
     - FRAME_DONE
     - W1C
     - a snapshot's FRAME_COUNT differs from the previous snapshot's
   * - [1]
     - DESC_ERROR
     - W1C
     - a snapshot's DESC_ERRORS differs from the previous snapshot's, so
       no longer once the count has saturated at 255
   * - [2]
     - STRAY_WORD
     - W1C
     - a word was dropped while a descriptor was expected
   * - [3]
     - SOT_IN_FOOTPRINT
     - W1C
     - a footprint word had ``ac_sot`` = 1
   * - [4]
     - FOOTPRINT_SHORT
     - W1C
     - an in-sector pixel lay outside its tile's footprint
   * - [16]
     - CONFIG_LOADED
     - RO
     - the core holds a copied set
   * - [17]
     - FRAME_OPEN
     - RO
     - the core has accepted a first tile and not yet the last tile of its
       frame

Bits [4:0] are sticky until software writes 1 to them. STRAY_WORD may be set
once for a run of dropped words or more often, so software and the testbench
treat it as a flag and not as a count. A frame is completed, and
FRAME_COUNT increments, when its last tile's last persistence write has
landed, which is before that tile leaves on ``po_``.

Interrupt
---------

::

    irq = (FRAME_DONE and IRQ_FRAME_EN) or (STATUS[4:1] != 0 and IRQ_ERROR_EN)

``irq`` is driven from a register that is loaded at the same ``hclk`` edge as
the STATUS and CTRL bits that it follows. It stays high until the bits that raise it are cleared or their enable
is cleared.

Configuration handshake
-----------------------

The geometry registers (CTRL[0] and 0x010 to 0x030) form the working set.
Software writes a complete set and then writes COMMIT[0] = 1. The interrupt
enables CTRL[9:8] are not part of the set and take effect at once.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - effect
   * - COMMIT write, none pending
     - the working set is copied into the transfer registers and COMMIT[0]
       reads 1. The transfer registers change at no other time, and they
       have no reset.
   * - COMMIT write while pending
     - ignored, the transfer registers keep the earlier set
   * - working-set write
     - changes only the working set, at any time
   * - first tile of a frame with a set pending in the core
     - the core waits until its pipeline is empty, copies the transfer
       registers into its shadows and then converts the frame with them,
       CONFIG_LOADED becomes 1
   * - copy done
     - COMMIT[0] reads 0 within 16 ``hclk`` cycles of the copy
   * - fabric reset with a commit pending
     - the commit is withdrawn. A copy that the core makes before it sees the
       withdrawal takes the committed set whole, because the transfer
       registers keep it through the reset. Otherwise the core keeps its
       shadows.

A set is pending in the core when a commit has not yet been copied, or when a
committed set exists and the core holds none (after a core reset). The
transfer registers cannot be read. Until the first copy after a core reset
the shadows are 0, which makes all pixels outside the sector (NUM_BEAMS = 0)
and leaves the persisted pixels unchanged (ALPHA = 0).

Status handshake
----------------

The core keeps FRAME_COUNT, DESC_ERRORS, CONFIG_LOADED, FRAME_OPEN and an
event toggle for each of STATUS[4:2]. The sequencer drives the toggles of
STRAY_WORD and SOT_IN_FOOTPRINT, and the top level drives the toggle of
FOOTPRINT_SHORT from the window controller's pulses. Each toggle flips at most
once in 64 core cycles. Events during that hold are merged into one flip at
its end.

The core compares each toggle with its value in the previous core cycle and
collects the changes each cycle. The fabric side requests snapshots
continuously with a request toggle. When the core sees a new request, it
loads a holding register, clears the collected changes and acknowledges.

.. list-table:: Snapshot in the holding register
   :header-rows: 1
   :widths: 35 65

   * - field
     - content
   * - FRAME_COUNT, DESC_ERRORS
     - the core's counts
   * - CONFIG_LOADED, FRAME_OPEN
     - the core's state
   * - events of STATUS[4:2]
     - the toggle changes collected since the previous snapshot, including
       those in the capturing cycle
   * - event of STATUS[1]
     - DESC_ERRORS differs from the previous snapshot's
   * - event of STATUS[0]
     - FRAME_COUNT differs from the previous snapshot's

The fabric side takes the holding register when it sees the acknowledge,
loads FRAME_COUNT, DESC_ERRORS and STATUS[17:16] from it, sets the STATUS bits
of its events and requests the next snapshot. A change in the core appears in
the registers within 16 ``hclk`` cycles, and the testbench allows that long.
A STATUS[4:2] event that follows another of its kind within 64 core cycles
appears within 16 ``hclk`` cycles of the end of that hold.

The handshake runs only while both sides are live (section Resets, Live
flags), so that exactly one request is ever on its way and a reset of either
side cannot add a second. While either side is not live the fabric side takes
no snapshot and keeps one request open against the core's acknowledge, and the
core answers no request and keeps collecting events. The holding register has
no reset and changes only when the core answers a request, so the fabric side
never samples it while it changes. Events collected while the other side is in
reset, or in the core's first 16 cycles after a core reset, are reported with
the first snapshot after both sides are live, and every later event within the
bounds above, whatever resets came before.


Resets
======

Each reset pin passes two flops in its own clock domain on both edges, so the
internal reset asserts and releases on rising edges of that clock. The raw
pin enters only the first of the two flops.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rule
   * - clock during reset
     - must run. Neither the assertion nor the release of ``rst_n`` or
       ``hresetn`` reaches the block without rising edges of its clock.
   * - shortest reset
     - two rising edges of the clock while the pin is 0. A shorter pulse can
       be missed. The internal reset then lasts at least one clock cycle.
   * - edges around the release
     - as the tables below give, for a reset of at least three rising edges,
       or four when the first flop resolves the assertion late. A shorter
       reset still resets the domain, but its assertion can fall on an edge
       that the tables count after the rise.
   * - internal reset asserted
     - just after the second rising edge after the pin falls, or the third
       when the first flop resolves late
   * - internal reset released
     - just after the second rising edge after the pin rises, or the third
   * - power-up
     - the block's state is unknown until the pin has been 0 for two rising
       edges with the clock running, or three when the first flop resolves
       late. ``rst_n`` must stay 0 until ``hclk`` has run three rising edges
       with ``hresetn`` at 0, because a phase left in the AHB-Lite capture
       flops can complete at the first of them if the synchronizer powers up
       released, and a COMMIT write among them would otherwise reach a
       running core. ``hresetn`` must also stay 0 until ``clk`` has run five
       rising edges and then ``hclk`` three with ``rst_n`` at 0. The
       synchronizers that carry the live flags (section Live flags) have no
       reset, and each output is known only once its side's internal reset
       has cleared the flag and two or three edges of the other clock have
       carried the 0. Until then COMMIT could read either value and a COMMIT
       write could be taken or refused.
   * - ``test_mode`` = 1
     - the pins act directly as the internal resets, without the flops, for
       scan shift
   * - fabric during a fabric reset
     - ``htrans`` IDLE from every manager and ``hready`` 1 at every rising
       edge of ``hclk`` at which ``hresetn`` is 0, as the AMBA AHB protocol
       specification requires (section Reset, in its chapter on clock and
       reset)

Between the fall of a pin and the assertion of its internal reset the domain
runs normally. Stream words at those two or three edges are transferred and
count, and an AHB-Lite read or write completing at them takes its normal
effect (a transfer of a bad size excepted, below).
From the assertion on, every port of the domain changes only just after a
rising edge of its clock, like any other register output.

``hreadyout`` and ``hresp`` are the exception. The raw ``hresetn`` drives
them to 1 and OKAY through gates alone, so they hold those values at every
rising edge of ``hclk`` at which ``hresetn`` is 0, from power-up on, whatever
the synchronizer and the capture flops hold. The fall must reach the ports
before the edge: ``hresetn`` must fall at least the delay of this arc (given
in the timing views) plus the fabric's own delay to its ``hready`` and
``hresp`` sinks before the first edge at which it is taken as 0. A fall that
arrives later is seen at the next edge. A wait state or an ERROR response in
progress when ``hresetn`` falls therefore ends at once, and a transfer of a bad
size, or a refused COMMIT write, that ends at an edge at which
``hresetn`` is 0 ends with OKAY and no effect, since the manager is in reset.
When ``hresetn`` rises, the two ports return to the slave's own response. That
response is 1 and OKAY unless the manager broke the reset rule above (section
Transfers at reset edges), so they change only at an edge, as usual. In
functional mode this is the only path from a reset pin to a port. The pin must
be free of glitches, since a pulse shorter than two edges can end an ERROR
response early without resetting the domain.

Outside its internal reset, the slave's capture flops take a new address
phase only when ``hready`` is 1 and the slave's own response, which comes from
flops alone, is ready too. A fall of ``hresetn`` in one of the slave's wait
states raises ``hready`` close to an edge, and this keeps the capture from
splitting between the old and the new phase. While the internal reset is
asserted they take a phase whenever ``hready`` is 1.

The protocol also releases ``hresetn`` just after a rising edge of
``hclk``. The slave does not rely on that. A rise close to an edge is taken
early or late by the first synchronizer flop, and the tables below hold for
either.

Live flags
----------

Each side of the register slave keeps a live flag, which its internal reset
clears. The core's flag (``core_live``) is set 16 ``clk`` cycles after the
internal core reset releases, and the fabric side's (``fabric_live``) at the
seventh rising ``hclk`` edge after the internal fabric reset releases. Each
flag reaches the other side through a two-flop synchronizer. The
configuration and status handshakes run only while both flags are set.

While either side is not live, the fabric side takes no commit and no
snapshot, and its request toggles follow the core's acknowledges. The
configuration request is kept apart from the acknowledge while a set is
valid, so that the core copies that set again, and the status request is kept
apart, so that one snapshot is asked for. The core takes no copy and answers
no snapshot request while its own flag or the synchronized fabric flag is 0.
Each reset clears its side's toggles from its second edge on, after the flag
has fallen, so the other side never sees a toggle change before the flag.
When both flags are set, request and acknowledge differ only by what is still
to be done, whatever resets came before and in whatever order they released.

The 16 core cycles let a commit that the fabric side took just before it saw a
core reset reach the core before it copies, as section Core reset alone gives.
The seven fabric cycles let an acknowledge that the core changed before it saw
the fabric flag fall reach the fabric side before its requests stop following,
which takes at most three ``clk`` and three ``hclk`` periods from the edge at
which the flag falls. Both arguments hold for the clock range of the
specification, an ``hclk`` period of one to three ``clk`` periods.

Core reset alone
----------------

While ``rst_n`` is 0 the core is in reset, and the fabric side keeps running.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state after a core reset
   * - streams
     - ``ac_ready``, ``pi_ready`` and ``po_valid`` are 0 from the assertion of
       the internal core reset, two or three rising edges of ``clk`` after
       ``rst_n`` falls, and stay 0 through at least the first two rising
       edges after ``rst_n`` rises
   * - acoustic stream
     - no frame open, both buffers free, out of step (section Tile count), a
       descriptor expected, words before the next ``ac_sot`` = 1 dropped as
       stray words, and descriptors rejected until a first-tile descriptor
       is accepted
   * - persistence
     - both banks empty, accepted ``pi_`` words and unsent ``po_`` words
       discarded, the next ``pi_`` word is word 0 of tile 0
   * - pipeline and window
     - empty, no pixel of an unfinished tile reaches ``po_``
   * - FRAME_COUNT, DESC_ERRORS
     - 0 in the core, seen in the registers with the next snapshot, without
       setting FRAME_DONE or DESC_ERROR
   * - shadows
     - 0, CONFIG_LOADED 0
   * - fabric side
     - registers, working set, transfer registers and ``irq`` unchanged

After a core reset the DMA restarts ``pi_`` and ``po_`` at tile 0, and the
acoustic source restarts with the first-tile descriptor of a frame. If a set
has been committed since the last fabric reset, the core copies the transfer
registers again at the first frame start after the reset, so the first frame
after a core reset is converted with the set that software reads back. No tile
starts before that copy. The copy also waits for the core's live flag, so a
frame that starts in the first 16 cycles after the internal release waits for
it.

A core reset clears the counts, the event toggles, the collected changes and
the previous snapshot together, so a core reset alone raises no STATUS event.
Events from before the reset that were already reported stay in STATUS.

While the core's synchronized live flag is 0, COMMIT[0] reads 1, and a
COMMIT write, whatever its data, gets an ERROR response and has no effect, so
neither the transfer registers nor the request change. The slave decides in
each cycle of the data phase once its own internal reset has released. A
COMMIT write is refused in the first such cycle in which the synchronized flag
is 0, and the refusal holds through the second cycle of the ERROR response
even if the flag rises in between. Reads of COMMIT and all other accesses keep
their responses. Once both flags are set, COMMIT[0] reads 1 if a set has been
committed since the last fabric reset, until the core has copied it again at
its first frame start after the reset, and 0 otherwise, and a COMMIT write is
taken or ignored by the usual rule.

The slave answers with an ERROR and not with wait states because ``rst_n`` can
be held at 0 for any time, and wait states without a bound would hold the
AHB-Lite layer and every other slave on it. The ERROR ends in two cycles and
tells the manager that the write was not taken. COMMIT[0] reads 1 over the
same interval, so software that polls COMMIT[0] for 0 before it writes COMMIT
meets the ERROR only when a core reset falls between the read and the write.
A COMMIT write presented as the protocol requires sees at most nine wait
states, up to two while the internal fabric reset releases and seven while
the fabric side becomes live (section Fabric reset alone). A refusal at their
end adds the first cycle of its ERROR response, so ``hreadyout`` is 0 for at
most ten cycles of one COMMIT write.

A COMMIT that the fabric side takes in the first edges after ``rst_n`` falls,
before the synchronized flag has fallen, is not lost. The transfer registers
hold its set, COMMIT[0] reads 1, and the core copies that set at its first
frame start after the reset. Such a commit changes the request at most about
6 ns after the live flag falls, and the change reaches the core within three
``clk`` cycles more. The 16 cycles (12.8 ns at 800 ps, 14.2 ns at 889 ps) hold
copies off until that change has arrived and the transfer registers have been
still for several cycles, with about 3.6 ns to spare at 800 ps. When that set
is the first since the last fabric reset and the core reset is short, the
first frame can start before the set has reached the core, and the set is
then used from the next frame, as for any commit that reaches the core near a
frame start (section Concurrent requests).

Nothing changes the transfer registers while the core may copy them. The core
copies only while both flags are set in its view, and the fabric side takes a
commit only while both flags are set in its view and no commit is pending.
A commit taken near the fall therefore meets no copy in progress, and none is
taken while the core leaves reset. The edges of each case are given in
section Transfers at reset edges.

Fabric reset alone
------------------

While ``hresetn`` is 0 the fabric side is in reset and the core keeps running.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state after a fabric reset
   * - AHB-Lite
     - ``hreadyout`` 1 and ``hresp`` OKAY at every rising edge of ``hclk`` at
       which ``hresetn`` is 0 (section Resets). After the rise, wait states
       hold each address phase taken while the internal fabric reset is
       still asserted, and the phase then completes with its normal effect.
   * - registers
     - working set, commit state and STATUS reset to 0, FRAME_COUNT and
       DESC_ERRORS read 0 until the first snapshot. The transfer registers
       keep the last committed set.
   * - ``irq``
     - 0
   * - core
     - keeps its shadows, CONFIG_LOADED and counts, and converts without a
       break, and the streams continue
   * - commits
     - none requested until the next COMMIT write. COMMIT[0] reads 1 until
       the fabric side's live flag is set at the seventh ``hclk`` edge after
       the internal reset releases, and a COMMIT write in that time waits
       with ``hreadyout`` 0 until the flag is set and is then taken.
       COMMIT[0] also reads 1 while the core's synchronized live flag is 0,
       and a COMMIT write that finds that flag at 0, in its first cycle or in
       one of these waits, is refused with ERROR (section Core reset alone).

The core stops answering snapshot requests within three ``clk`` cycles of the
edge at which the internal fabric reset asserts, and takes no copy from then
on. A snapshot that it made in those cycles is not taken by the fabric side,
so its events are lost with the STATUS that the reset clears, as are events
already on their way. Events that the core collects after that snapshot,
including those during the reset, are reported with the first snapshot after
the fabric side is live again.

A fabric reset withdraws a pending commit. The set-valid flag falls at the
edge at which the internal fabric reset asserts, and a copy that the core
makes before it sees the reset takes the committed set whole, since the
transfer registers have no reset and only a COMMIT write changes them. The
acknowledge of such a copy reaches the fabric side before its live flag is
set, while its request still follows the acknowledge, so it cannot be taken
for the acknowledge of a new commit. A COMMIT write that arrives before the
flag is set is held with wait states, so that no transfer after a fabric
reset ends OKAY without its effect. Software commits again after a fabric
reset if it needs a set that was pending at the reset.

Transfers at reset edges
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - stream word at the first or second rising edge after ``rst_n``
       falls
     - transferred as usual, then lost with the core state
   * - stream word at the third rising edge after ``rst_n`` falls
     - transferred only if the first synchronizer flop resolved late.
       ``ac_ready``, ``pi_ready`` and ``po_valid`` show which, since they
       fall just after the edge at which the internal reset asserts.
   * - stream word at a later edge while ``rst_n`` is 0
     - no transfer
   * - ``po_`` word pending (``po_valid`` 1, ``po_ready`` 0) when the
       internal core reset asserts
     - withdrawn without a transfer, and the DMA must not count it
   * - stream word presented in the first cycle after ``rst_n`` rises
     - not transferred at the first two rising edges, then transferred when
       ready rises, without loss, as long as the source holds it
   * - AHB-Lite data phase completing at the first or second rising edge
       after ``hresetn`` falls
     - completes at that edge, since ``hreadyout`` is 1. A read or write
       takes its normal effect and returns its read data. A transfer of a
       bad size, or a refused COMMIT write, ends with OKAY
       and no effect, since ``hresp`` is OKAY.
   * - AHB-Lite address phase presented while ``hresetn`` is 1, after a
       fabric reset of two rising edges or more
     - captured, and completes with its normal effect. If the internal
       fabric reset is asserted at its sampling edge, or asserts at the next
       edge (after a reset of two edges with a late assertion), ``hreadyout``
       is 0 until the internal reset releases, at the second edge after
       ``hresetn`` rises or the third when the first flop resolves the rise
       late, and the phase completes at the next edge. Counted from the
       rise, a phase sampled at the first edge after it completes at the
       third or fourth edge. A COMMIT write then waits further, until the
       fabric side's live flag is set at the ninth edge after the rise, or the
       tenth when the first flop resolves the rise late, and completes at the
       next edge (section Fabric reset alone).
   * - AHB-Lite address phase presented while ``hresetn`` is 0
     - outside the protocol, which requires IDLE. Its data phase completes
       at the next edge, with its normal effect if the internal reset has
       not asserted by then, and otherwise with OKAY and no effect (a read
       returns 0). A phase sampled at the last edge before ``hresetn`` rises
       is treated as one sampled at the first edge after the rise, and
       ``hreadyout`` then falls when ``hresetn`` rises.
   * - phase left in the capture flops at power-up
     - replaced at a rising edge of ``hclk`` while ``hresetn`` is 0, since
       ``hready`` is 1 there, by the edge at which the internal reset
       asserts at the latest. If the synchronizer powers up released, the
       phase can complete at the first edge with its effect, before the
       registers are reset (section Resets, power-up). After a fabric reset
       of two edges or more no register changes until a manager presents a
       transfer.

The testbench changes ``rst_n`` and ``hresetn`` away from the rising edges of
their clocks, at several phases of the clock.

A COMMIT around a core reset behaves as the next table gives for the grade (``clk`` 0.800 ns, ``hclk`` 2.0 ns). Edges are the rising
``hclk`` edges after the pin changes, edge 1 being the first, and a COMMIT
whose address phase is sampled at edge k has its data phase in the cycle
after edge k. The ranges come from the phase of the pin against both clocks
and from the resolution of the first flop of the core's reset synchronizer
and of the live flag's synchronizer. The rows for the rise hold once
``rst_n`` has been 0 at five rising ``hclk`` edges. After a shorter pulse the
synchronized flag can still be 1 in the first edges after the rise, and a
COMMIT there is taken as at the fall, with the same effect. A COMMIT taken at
the fall makes COMMIT[0] read 1 from the next transfer on, and its set is
copied at the first frame start after the reset (section Core reset alone).

.. list-table:: COMMIT around a core reset at 800 ps
   :header-rows: 1
   :widths: 10 13 31 26 20

   * - pin
     - address phase at edge
     - slave
     - COMMIT write
     - COMMIT read
   * - ``rst_n`` falls
     - 1
     - internal core reset asserts just after ``clk`` edge 2 or 3, live flag
       falls just after ``clk`` edge 3 or 4
     - taken or ignored with OKAY by the usual rule
     - value before the fall
   * - ``rst_n`` falls
     - 2 to 4
     - synchronized flag falls just after edge 2 at the earliest and edge 5
       at the latest
     - as at edge 1 while the synchronized flag is 1, otherwise ERROR
     - as at edge 1 while the synchronized flag is 1, otherwise 1
   * - ``rst_n`` falls
     - 5 until ``rst_n`` rises
     - synchronized flag 0
     - ERROR
     - 1
   * - ``rst_n`` rises
     - 1 to 7
     - internal release just after ``clk`` edge 2 or 3, live flag rises just
       after ``clk`` edge 18 or 19 (13.6 to 15.2 ns after the rise)
     - ERROR
     - 1
   * - ``rst_n`` rises
     - 8 to 10
     - synchronized flag rises just after edge 8 at the earliest and edge 11
       at the latest
     - ERROR while the synchronized flag is 0, otherwise as from edge 11
     - 1 while the synchronized flag is 0, otherwise as from edge 11
   * - ``rst_n`` rises
     - 11 and later
     - core out of reset, its set pending again
     - ignored with OKAY until the core's copy if a set has been committed
       since the last fabric reset, otherwise taken
     - 1 until that copy, otherwise 0


Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - refill read and footprint write on one acoustic macro
     - never in one cycle. A buffer is read by refills only while ACTIVE or
       DRAINING and written by its footprint only while FILLING, and it
       returns to FREE only after its tile's last request has passed the
       check stage and that request's refill reads have been issued. The
       wrapper asserts that no cycle carries both.
   * - two refill words on one acoustic bank
     - sent one a cycle, in the order of the check stage
   * - refill write and a read of the same register-file entry
     - the write lands at the end of its cycle, and the read stage reads the
       entry no earlier than the next cycle
   * - slot retargeting and the last read of the slot's old beam
     - allowed in the same cycle, because the refill's write lands a cycle
       later, so the last read sees the old beam
   * - read-modify-write and unload or reload on the persistence banks
     - on different banks. The read-modify-write runs on the bank of the
       running tile, and unload and reload run on the other bank.
   * - unload and reload on one bank
     - alternate word by word, and word w is reloaded only after it was
       unloaded
   * - read-modify-write read and write on one word
     - never meet, because each word is read once, ahead of its pixels, and
       written once
   * - read-modify-write and an unfinished reload
     - a tile starts only when its bank is loaded, and ``dsc_persist``
       asserts that no read-modify-write read comes earlier
   * - ``pi_`` word for a bank whose word has not been unloaded
     - held back, with ``pi_ready`` 0 once the input FIFO is full
   * - descriptor and a buffer still in use
     - the descriptor waits in the acoustic input until the buffer is FREE,
       and ``ac_ready`` falls after one further word
   * - working-set write and a copy into the core
     - the copy takes the transfer registers, which a working-set write never
       changes. The write appears in a frame only after a later commit.
   * - fabric reset and a copy into the core
     - the copy takes the last committed set whole, or the core keeps its
       shadows (section Fabric reset alone)
   * - rejected descriptor and a buffer still in use
     - the descriptor waits in the acoustic input until its buffer is FREE,
       as an accepted one does, once the stream is in step
   * - COMMIT write while a commit is pending
     - ignored, the working set is not captured and COMMIT[0] stays 1
   * - working-set write followed by COMMIT
     - the commit captures all working-set writes completed before it
   * - commit reaching the core near the start of a frame
     - the sequencer decides when the frame's first-tile descriptor has been
       taken and the previous tile has generated its last pair. A commit that
       reaches the core after that is used from the next frame, and all
       pixels of a frame use one set.
   * - event setting a STATUS bit and a W1C write of that bit in one cycle
     - the set wins and the bit stays 1
   * - AHB-Lite write and a read of the same register in the next transfer
     - the read returns the written value
   * - stream transfer and a core reset
     - see section Resets, Transfers at reset edges
   * - COMMIT write and a core reset
     - see section Resets, Core reset alone
   * - AHB-Lite transfer and a fabric reset
     - see section Resets, Transfers at reset edges
