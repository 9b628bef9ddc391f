=========================
Mangart-DSC specification
=========================

Mangart-DSC is the scan converter of the imaging SoC. It receives beam data
(beams along angle, samples along range) on the acoustic stream, maps each
display pixel back to a position between beams and samples, interpolates the
pixel from its four nearest samples and blends the result into the persisted
image. In plane-wave modes it converts and persists each acquired frame, so
its pixel rate sets the frame rate of those modes.

The block is hardened as one flat level (``mangart_dsc``) on ASAP7 and timed at
889 ps (1.125 GHz) at the slow corner. It holds about 44,000 cells and six SRAM
macros in an L-shaped outline. The ports, stream formats and registers are
specified in the interface specification (Mangart-DSC interface), and this
document refers to it for them.


Data flow
=========

A frame is a sequence of tiles of 32 x 32 display pixels. Each tile arrives on
the acoustic stream as one descriptor word followed by its footprint, which
contains the samples of all beams and ranges that the tile's pixels can need.
The footprint is written into one of two acoustic buffers while the other
buffer is read.

Pixels are generated as pairs of two horizontally adjacent pixels, one pair a
cycle, in serpentine order. Even rows run left to right and odd rows right to
left, so a row starts on the beams where the previous row ended. Two mapper
lanes turn each pixel into a beam position and a sample position, each an
integer index with an 8-bit fraction, and an in-sector flag. The window
controller keeps the four taps of each pixel in a register file that it refills
from the active acoustic buffer. Each lane reads its four taps in one cycle and
interpolates them, and the persistence unit blends both results into the
active persistence bank.

Each pair carries its tile's buffer and bank select down the pipeline, so
consecutive tiles follow each other without a drain. A frame start drains the
pipeline only when it takes a new configuration set.

.. list-table:: Units
   :header-rows: 1
   :widths: 28 72

   * - unit (module)
     - function
   * - tile sequencer (``dsc_tile_seq``)
     - two-entry acoustic input buffer, checks descriptors, writes
       footprints, hands out acoustic buffers and persistence banks, starts
       tiles, counts frames, triggers the configuration copy
   * - pixel generator (in ``dsc_tile_seq``)
     - serpentine pair order, one pair a cycle, stalls with the mapper on the
       registered enable ``map_en``
   * - row reciprocal (``dsc_row_recip``)
     - 1/dy of each row, radix 4, 14 cycles from start to done, one row
       ahead
   * - mapper lane (``dsc_map_lane``, two)
     - tangent, arctangent, range, apex offset, beam and sample indices,
       sector test, fixed latency ``MAP_LATENCY`` (14 cycles)
   * - window controller (``dsc_win_ctrl``)
     - skid FIFO, pre-check, slot tags, miss detection, refill requests,
       queue, read stage, buffer release
   * - window register file (``dsc_win_rf``)
     - 4 slots x ``WINDOW_DEPTH`` entries x 16 bits, two write ports, eight
       read ports, a clock gate for each entry
   * - interpolator (``dsc_interp``, two)
     - bilinear, three linear steps with 8-bit weights, zero for a pixel
       outside the sector or footprint, fixed latency ``INTERP_LATENCY`` (3
       cycles)
   * - persistence (``dsc_persist``)
     - blend on the active bank (4 cycles from a pair to its bank write),
       read-modify-write schedule, unload and reload of the other bank,
       ``pi_`` and ``po_`` streams
   * - register slave (``dsc_ahb_regs``)
     - AHB-Lite on ``hclk``, working and transfer registers, status,
       interrupt, both clock-domain handshakes
   * - wrappers
     - ``dsc_sram_256x128``, ``dsc_sram_256x64``, ``dsc_clock_gate``,
       ``dsc_sync``, ``dsc_reset_sync``

The block parameter ``WINDOW_DEPTH`` (8, 12 or 16, default 16) sets the number
of samples that a window slot holds. It is the main area lever of the design.
All three depths synthesized below the planned 52,000 cells, and the default
is 16, the depth nearest that figure. The counts are kept in the synthesis
record in runs/.

.. list-table:: Trial synthesis
   :header-rows: 1
   :widths: 30 70

   * - ``WINDOW_DEPTH``
     - cells
   * - 8
     - 41,092
   * - 12
     - 43,132
   * - 16
     - 44,108 (43,968 in the synthesis that the placement used)

Pair tag
--------

Each pair carries a 13-bit tag from the generator to the persistence write.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [12]
     - first
     - first pair of its tile
   * - [11]
     - last
     - last pair of its tile
   * - [10]
     - buf
     - acoustic buffer of the tile
   * - [9]
     - bank
     - persistence bank of the tile
   * - [8:4]
     - y
     - tile-local row
   * - [3:0]
     - p
     - pair index in the row (lane 0 takes column 2p, lane 1 column 2p + 1)


Tiles and frames
================

Tile k of the stream uses acoustic buffer k mod 2 and persistence bank k mod
2. Tiles are counted from the first first-tile descriptor accepted after a core
reset, and from there every descriptor counts, accepted or rejected
(interface specification, section Tile count). A descriptor is taken only when
its buffer is FREE. An accepted descriptor's footprint then fills the buffer.
A rejected one puts its buffer straight into READY as a rejected tile, and
the words after it are dropped. Descriptor checks, error handling and the
frame rules are specified in the interface specification, section Acoustic
stream.

A tile starts generating when all of the following hold:

* its buffer is READY,
* the previous tile has generated its last pair,
* its persistence bank is loaded,
* the reciprocal of its first row is ready.

A rejected tile starts as soon as its buffer is READY and its bank is loaded.
It generates no pixel, so it does not wait for the previous tile. Its buffer
returns to FREE at once, and its bank starts the unload with the old words
unchanged, behind the unload of the previous tile.

At the first tile of a frame, when a configuration copy is pending, the
sequencer first waits until no pixel remains between the generator and the
persistence write. It decides whether a copy is pending when the frame's
first-tile descriptor has been taken and the previous tile has generated its
last pair, and a commit that reaches the core after that is used from the
next frame. It then copies the transfer registers into the core
shadows and computes the first row's reciprocal from the new set. All pixels
of a frame are thereby computed with one set. A frame ends with its last tile,
and it is counted when that tile's last persistence write has landed.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - macro
     - count
     - use
     - organisation
   * - ``fakeram_256x128`` (16.72 x 84 µm)
     - 4
     - acoustic buffers 0 and 1, each with an even-beam and an odd-beam bank
     - footprint beam j goes to bank j mod 2, address (j >> 1) * 32 + word,
       eight samples a word
   * - ``fakeram_256x64`` (16.72 x 42 µm)
     - 2
     - persistence banks 0 and 1, one tile each
     - word w = y * 8 + (x >> 2), four pixels a word

The macros are single-port, with one address for read and write and no write
mask. All pins lie on the west edge on M4 in the unrotated orientation, with the
read data at the south end, the write data in the middle and the address, write
enable, chip enable and clock at the north end. The access time is 218 ps and
setup and hold are 50 ps. The Liberty models are typical-only, so sign-off
derates them by 10%, and all figures that rest on them are estimates. Each
macro is reached only through its wrapper (``dsc_sram_256x128`` or
``dsc_sram_256x64``), whose read data are valid in the cycle after the read.

Acoustic buffers
----------------

An acoustic buffer holds up to 16 beams of 256 samples. A beam pair shares one
address block of 32 words, so the even bank holds beams 0, 2, ..., 14 and the
odd bank beams 1, 3, ..., 15 at the same addresses.

.. list-table:: Buffer states
   :header-rows: 1
   :widths: 14 46 20 20

   * - state
     - entered when
     - footprint writes
     - refill reads
   * - FREE
     - reset, release pulse from the window controller, or the start of a
       rejected tile
     - no
     - no
   * - FILLING
     - a descriptor for this buffer is accepted
     - yes
     - no
   * - READY
     - the last footprint word is written, or a rejected descriptor that
       counts as a tile takes the buffer
     - no
     - no
   * - ACTIVE
     - the tile starts generating
     - no
     - yes
   * - DRAINING
     - the tile's last pair is generated
     - no
     - yes

A buffer is written only while FILLING and read only while ACTIVE or DRAINING,
so a refill read and a footprint write never meet on one macro. DRAINING lasts
until the window controller releases the buffer, after the tile's last request
has passed the check stage and its refill reads have been issued. That request
reaches the check stage about 16 cycles after the last pair was generated.

Persistence banks
-----------------

A persistence bank holds one tile of 1024 pixels as 256 words. Bank word w
holds the pixels of row w >> 3 at columns 4 * (w & 7) + i, i = 0 to 3, pixel i
in bits [16i+15:16i]. The bank of the running tile is in read-modify-write.
The other bank unloads the previous result to ``po_`` and reloads the old
pixels of the next tile from ``pi_``. The schedule is given in section
Persistence schedule.


Window and refill
=================

Register file
-------------

The window register file holds four beam slots of ``WINDOW_DEPTH`` 16-bit
entries, built from flops. Slots 0 and 2 hold even beams and are written only
from the even bank of the refilled buffer (write port A). Slots 1 and 3 hold
odd beams from the odd bank (write port B). Sample s of a slot's beam, counted
from the footprint's first sample, lies in entry s mod ``WINDOW_DEPTH``. Each
entry has a write enable of its own, so a slot holds any run of ``WINDOW_DEPTH``
consecutive samples and a write can land part of a word. Each write port
writes one slot a cycle with the word already rotated into entry order.

Each entry's flops are clocked through a clock gate that the entry's write
enable opens. They have no enable multiplexer and no reset. An entry's value
is used only where a valid slot tag covers it, and the tags are reset.

Each lane has four read ports, one for each tap (s00, s01, s10, s11). A read
port selects its entry through a multiplexer of 4 x ``WINDOW_DEPTH`` inputs
(64 at the default depth), driven by a registered slot and entry select. The
multiplexer output goes straight to the interpolator's input flops, so a read
takes one cycle, from the select register to the lane's operand flop. Each
stored bit fans out to eight read multiplexers, and each read may cross to
either lane, so the register file is fenced in one region (section
Floorplan).

Pipeline
--------

Each pair becomes one request, which passes the stages below. Without a stall
a request reaches the read stage four cycles after it leaves the mapper.

.. list-table:: Window pipeline
   :header-rows: 1
   :widths: 22 18 60

   * - stage
     - depth
     - work
   * - skid FIFO
     - 6 entries
     - takes the mapper output, its head entry is a separate register
   * - pre-check
     - 1 register
     - footprint check of both pixels, the needs of the pair, their bank word
       addresses ((lb >> 1) * 32 + word) and register-file entries
   * - check
     - (the pre-check register)
     - tag compare, slot choice, miss detection, first refill address at the
       macro pins, buffer release
   * - queue
     - 3 entries
     - slot and entry of each tap
   * - read stage
     - 1 register
     - eight registered selects, one for each tap of each lane
   * - register-file read
     - none
     - multiplexers into the interpolators' input flops

The generator and the mapper stop together on ``map_en``, a registered enable
that drives their clock gate, so no stall signal fans out across the pipeline
in one cycle. After ``map_en`` is computed low, two more pairs can still leave
the mapper, one through the enable's flop and one through the clock gate. The
skid FIFO therefore stops the mapper when more than three of its entries are
in use and loses no request.

Needs
-----

Each lane needs two adjacent beams, lb and lb + 1, which are one even and one
odd beam, and on each of them two adjacent samples, ls and ls + 1. The
pre-check stage forms the needs of a pair for each beam parity. Each lane has
a need on its beam of that parity, with one exception. When both lanes need
the same beam and their sample indices differ by at most 7 (6 at a depth of
8), the two needs merge into one, which spans at most nine samples (eight) and
so at most two words. Otherwise a beam that both lanes need takes
both slots of its parity, with a window for each lane. A parity thus has at
most two needs, and one request always fits the four slots.

A need within one word is served by that word. A need that crosses a word
boundary is served by both words, of which the slot keeps up to
``WINDOW_DEPTH`` consecutive samples that cover the need.

Check stage and refill
----------------------

The tags are compared each cycle. A request passes the check stage in the
first cycle in which the queue has room and, for each parity with a miss, the
slots that the miss replaces have no queued user and that parity's refill
channel is idle. A slot
whose last queued reader reads in the current cycle counts as free, because a
refill's write lands a cycle later. The cycle in which the request passes is
the detection cycle of its misses. The wait is an occupancy stall and is
counted in the throughput budget. A missed need takes a slot of its parity
that the other need does not hit. Where either slot would do, fewer refills
come first and then the slot loaded less recently. Slot tags include the
buffer.

A miss sends its refill words one a cycle on each bank, the first need's words
before the second's and the low word of each need first. The bank address of
the first word is at the macro pins in the detection cycle, and each following
word goes out one cycle later. The read data of a word are written into the
register file at the end of the cycle after its address, and a refilled entry
can be read from the cycle after its write.

Each need spans at most two words, so a bank serves at most four words for one
request. The largest miss is two needs of one parity that each straddle a word
boundary. It arises when the two lanes need different beams of one parity, or
one beam on samples too far apart to merge. Because the check stage waits for
an idle refill channel, its first word goes out in the detection cycle.

.. list-table:: Worst miss, detected in cycle d
   :header-rows: 1
   :widths: 20 40 40

   * - cycle
     - address at the macro pins (end of cycle)
     - written into the register file (end of cycle)
   * - d
     - word 1
     -
   * - d + 1
     - word 2
     - word 1
   * - d + 2
     - word 3
     - word 2
   * - d + 3
     - word 4
     - word 3
   * - d + 4
     -
     - word 4
   * - d + 5
     - last word readable
     -

The last word is readable in the fifth cycle after detection, which meets the
bound of the requirements (section Targets). The bound holds only because
detection follows the occupancy wait. At a tile boundary the first pair of a
new tile can need both even slots while the previous pair still reads them. A
compare before that wait would leave four straddling words to go out two cycles
late, readable in cycle d + 7.

Read stage and release
----------------------

The read stage takes the request at the head of the queue when no refill word
is pending for any slot that the request reads, and when the stage is empty
or its pair moves on in the same cycle. The interpolators and the read stage
advance on the persistence unit's ready. That ready comes from a register,
because through the slot occupancy it reaches the refill enable at the macro
pins.

When the last request of a tile (tag bit last) has passed the check stage and
all its refill reads have been issued, the controller pulses ``release`` for
the tile's buffer and clears the valid bits of the slot tags of that buffer.
The pulse comes from a register at least two cycles after the request passed.
A footprint write into the freed buffer therefore cannot meet a refill read.

Refill timing
-------------

The refill address path runs from the check-stage register through the tag
compare, the slot choice and the address select to the macro address pins in
one cycle, less the macro's 50 ps setup. The word addresses are therefore
computed before the check-stage register. The address pins lie at the south
end of the channels (section Floorplan), so the path includes the run down the
channel. Hold delay that the macros' 50 ps hold time requires is placed on the
branch to the macro pins, away from the compare. The read data leave the macro
at the channel mouth and reach the register-file entries in the following
cycle, after the 218 ps access time with its 10% derate.


Persistence schedule
====================

Read-modify-write
-----------------

Each word of the active bank is read once and written once during its tile.
At two pixels a cycle a word covers two cycles, so at peak the bank alternates
one read and one write and is busy in each cycle. Words are read ahead of
their pixels in the tile's fixed word order (words 0 to 7 of a row for even
rows, 7 to 0 for odd rows). Because each word is read once and written once, a
read and a write never meet on one word.

Unload and reload
-----------------

Each bank keeps an unload pointer u and a reload pointer r, both from 0 to 256.

* After a core reset both banks are empty (u = 256, r = 0).
* A ``pi_`` word is written to word r of the reload bank when r < u, and r
  increments. The reload bank alternates 0, 1, 0, ... after every 256 words.
* A bank is loaded when r = 256 and u = 256, and only then may its tile start.
* When the tile's last write lands, or a rejected tile starts on the loaded
  bank, the bank sets u = 0 and r = 0. The unload then reads word u out to
  ``po_`` through a small FIFO and increments u, and the reload follows behind
  it (r < u), alternating with the unload word by word.
* The unload bank alternates like the reload bank, so tiles leave on ``po_``
  in their order even when a rejected tile's bank is ready first.

The unload starts when the tile's last write has landed, whether or not
another tile follows, and it never waits for ``pi_``. Only the reload waits,
for ``pi_`` words and for r < u. The last tiles of a stream therefore reach
``po_`` whole without further input, and a DMA may start its next ``pi_`` job
only after its ``po_`` job has completed. An assertion in ``dsc_persist`` checks that no
read-modify-write read is made on a bank whose reload has not completed.

Fit in a peak tile
------------------

A peak tile takes 1024 / 2 = 512 cycles. Unload and reload of the other bank
take 256 + 256 = 512 single-port accesses, one a cycle, so they fit exactly
into the time in which the active bank runs its 512 accesses. The two
banks are separate macros and do not compete for cycles. Each DMA stream then
runs at 256 words in 512 cycles, 0.5 word a cycle, and at the average frame
rate of 1.6 pixels a cycle, 0.4 word a cycle. Interleaving is what keeps the
streams at that rate. Unloading all 256 words before reloading would need each
stream at twice its average rate for half the tile.

The fit has no margin at the tile edges. The unload of bank B can start only
when the previous tile on B has written its last word, L cycles after that
tile's last pair was generated.

.. list-table:: Latency L from generation to the persistence write
   :header-rows: 1
   :widths: 60 40

   * - stage
     - cycles
   * - generator output register
     - 1
   * - mapper lane (``MAP_LATENCY``)
     - 14
   * - window, mapper output to read stage
     - 4
   * - interpolator (``INTERP_LATENCY``)
     - 3
   * - persistence, pair accepted to bank write
     - 4
   * - L
     - 26

The reload of B then completes, and the next tile on B generates its first
pair, 515 cycles after that write, which is 541 cycles after the last pair of
the previous tile on B. The tile in between runs on the other bank for 512 of
these cycles and waits for its bank in the same way, so at peak two tiles share
the remaining 28 cycles and each waits about 14. The throttle run measures 526
cycles a tile on tiles outside the sector, where nothing else stalls. A stall
of the tile in between shortens the wait cycle for cycle, so the interlock
overlaps with the window stalls.

Three tiles a frame
-------------------

The old pixels of a tile are the new pixels of the same tile in the previous
frame, which the DMA has written back from ``po_``. In a frame of n tiles,
stream tile m takes its old pixels from stream tile m − n. Tile m − n is
unloaded while tile m − n + 1 runs, and tile m is reloaded while tile m − 1
runs. The unload must come first, which needs m − n + 1 < m − 1, or n ≥ 3.
With two tiles the reload of word w would run beside the unload of the very
word that it needs, and with one tile the reload would run while that result is
still being computed. A frame of fewer than three tiles is therefore rejected
at its descriptors.


Formats
=======

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - format
     - unit
   * - sample, interpolated and persisted pixel
     - unsigned 16
     - full scale 65535
   * - display coordinates X, Y
     - unsigned 10
     - pixels
   * - APEX_X, APEX_Y, OFFSET, dx, dy, R, RG
     - Q.4
     - pixels
   * - tangent t
     - signed Q1.14 in 16 bits
     - 16384 = 1.0
   * - angle A, ANGLE0
     - signed 16
     - 16384 = 45 degrees, full range plus and minus a quarter turn
   * - BEAM_SCALE
     - unsigned 16
     - beams per angle unit, scaled by 2^24
   * - beam and sample position BP, SP
     - Q.8
     - beams, samples
   * - SAMPLE_SCALE
     - unsigned Q4.12
     - samples per pixel
   * - virtual-apex factor k
     - unsigned Q2.14
     - R / dy
   * - weights beam_frac, sample_frac and ALPHA
     - unsigned 8
     - fractions of 256

Each narrowing rounds to nearest with ties up and then saturates. The results
are bit-exact to the reference model (``model/dsc_model_pkg.sv``), which
implements the next section function by function.


Arithmetic
==========

This section is normative. In it, round(v / 2^n) of an integer v means
floor((v + 2^(n−1)) / 2^n), with an arithmetic shift for negative v, and
sat(v, lo, hi) clamps v to the range lo to hi. The datapath carries enough
bits that no intermediate wraps for any 16-bit register values and any X and Y
below 1024. Comparisons are made in full width before a value is narrowed.

Pixel order
-----------

Lane 0 takes column x = 2p and lane 1 column x = 2p + 1, with p from 0 to 15.
Rows y run from 0 to 31. Even rows take p = 0 to 15 and odd rows p = 15 to 0.
The display coordinates are X = origin_x + x and Y = origin_y + y.

Per row
-------

::

    dy     = 16*Y - APEX_Y                            signed, 18 bits
    row valid if dy >= 16, else all pixels of the row are outside
    recip  = min(floor((2^29 + dy) / (2*dy)), 2^24 - 1)  unsigned 24 bits

The quotient equals round(2^28 / dy). Since dy is at most 16 * 1023 + 32768 =
49136, recip is at least 5463. ``dsc_row_recip`` computes it by radix-4
division, two quotient bits a cycle, and is done 14 cycles after its start. A
row lasts at least 16 cycles at peak (32 pixels, two a cycle), so computing one
row ahead never stalls the generator.

Per pixel
---------

Each lane computes the following for its pixel.

::

    dx     = 16*X - APEX_X                            signed, 18 bits
    t      = sat(round(dx * recip / 2^14), -32768, 32767)
    outside if |t| > 16384

    m      = |t|,  i = m >> 8,  f = m & 255
    a_mag  = E[i] + round((E[i+1] - E[i]) * f / 2^8)   (a_mag = E[64] for i = 64)
    A      = -a_mag if t < 0, else a_mag

    d      = A - ANGLE0                               outside if d < 0
    BP     = round(d * BEAM_SCALE / 2^16)
    beam_int = BP >> 8,  beam_frac = BP & 255         outside if beam_int > NUM_BEAMS - 2

    N      = dx*dx + dy*dy
    q      = floor(sqrt(N)),  R = q + 1 if N - q*q > q, else R = q

    convex (VIRTUAL_APEX = 0):
    RG     = R - OFFSET
    virtual apex (VIRTUAL_APEX = 1):
    k      = sat(round(R * recip / 2^14), 0, 65535)
    RG     = R - round(OFFSET * k / 2^14)
    outside if RG < 0

    SP     = round(RG * SAMPLE_SCALE / 2^8)
    sample_int = SP >> 8,  sample_frac = SP & 255     outside if sample_int > NUM_SAMPLES - 2

    in_sector = row valid and no outside condition

The beam test also marks all pixels outside when NUM_BEAMS is below 2, and the
sample test likewise for NUM_SAMPLES. The arctangent table has 65 entries,
E[i] = round(atan(i / 64) * 65536 / pi), generated by
``scripts/gen_atan_table.py`` into ``rtl/dsc_atan_table.sv``. Some entries for
checking are E[1] = 326, E[16] = 5110, E[32] = 9672, E[48] = 13424,
E[63] = 16220 and E[64] = 16384.

Footprint check
---------------

The window controller checks each pixel against its tile's descriptor, in full
width and signed.

::

    lb = beam_int - first_beam
    ls = sample_int - first_sample
    pixel_ok = in_sector and 0 <= lb <= beam_count - 2
                         and 0 <= ls <= 8*words_per_beam - 2

A pixel that is in the sector but not ok sets status FOOTPRINT_SHORT. The taps
of an ok pixel are the footprint-local samples S(lb, ls), S(lb, ls + 1),
S(lb + 1, ls) and S(lb + 1, ls + 1).

Interpolation
-------------

::

    lerp(a, c, w) = a + round((c - a) * w / 2^8)      c - a signed, 17 bits
    v0    = lerp(S(lb, ls),     S(lb, ls + 1),     sample_frac)
    v1    = lerp(S(lb + 1, ls), S(lb + 1, ls + 1), sample_frac)
    value = sat(lerp(v0, v1, beam_frac), 0, 65535)    value = 0 if not pixel_ok

Persistence
-----------

::

    new = sat(old + round(ALPHA * (value - old) / 2^8), 0, 65535)

A pixel outside the sector or the footprint therefore decays toward 0 at the
rate set by ALPHA.


Throughput
==========

The requirement is at least 1.6 pixels a cycle averaged over a 256 x 256
convex frame, which is 1.8 Gpixel/s at 1.125 GHz.

.. list-table:: Frame budget
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - pixels a frame
     - 256 x 256 = 65,536
   * - cycles a frame at 1.6 pixels a cycle
     - 65,536 / 1.6 = 40,960 (36.4 µs)
   * - tiles a frame
     - (256 / 32) x (256 / 32) = 64
   * - cycles a tile on average
     - 40,960 / 64 = 640
   * - cycles a tile at peak
     - 1024 / 2 = 512
   * - stall cycles a tile on average
     - 640 − 512 = 128

The 128 stall cycles a tile cover occupancy waits and misses in the window,
the persistence interlock (about 14 cycles a tile at peak, section Fit in a
peak tile, overlapped by other stalls of the same tile) and, once in each frame that takes a new set, the pipeline
drain and the first row's reciprocal. The acoustic stream delivers a tile as
1 + beam_count x words_per_beam words, at most 513, at one word a cycle. The
largest footprint therefore takes one cycle more than a peak tile, and the
double buffer hides the difference when footprints are smaller.

The figure is measured by the workload run on a reference frame. The frame is
convex, with a sector of plus and minus 45 degrees and 256 samples a beam at
one sample a pixel. The probe face lies on the top row and the deepest range,
255 pixels below the face, on the bottom row. The probe radius is a quarter of
the deepest range, which the testbench takes as 64 pixels, and the display
width crops the sector's sides. The beam count is the largest at which every
tile's footprint fits 16 beams, which is 51.

.. list-table:: Reference frame
   :header-rows: 1
   :widths: 30 25 45

   * - register
     - value
     - meaning
   * - CTRL[0] VIRTUAL_APEX
     - 0
     - convex
   * - APEX_X
     - 2040
     - column 127.5
   * - APEX_Y
     - −1024
     - 64 rows above row 0
   * - OFFSET
     - 1024
     - probe radius of 64 pixels
   * - ANGLE0
     - −16384
     - −45 degrees
   * - BEAM_SCALE
     - 25,600
     - (51 − 1) x 512, beam 50 at +45 degrees
   * - SAMPLE_SCALE
     - 4096
     - one sample a pixel
   * - NUM_BEAMS, NUM_SAMPLES
     - 51, 256
     -
   * - ALPHA
     - 96
     -

The run converts three frames with sources always valid and sinks always
ready. It prints the cycles of each tile of the last frame and the
steady-state frame period, both taken from the spacing of the tiles' first
``po_`` words.

.. list-table:: Workload run at ``WINDOW_DEPTH`` = 16
   :header-rows: 1
   :widths: 50 50

   * - result
     - value
   * - frame period
     - 34,925 cycles (31.0 µs)
   * - pixels a cycle
     - 1.88 (goal 1.6)
   * - cycles a tile
     - 512 to 615

The window depth changes only the stall cycles. The workload run at each depth
(``make workload-depths``, release 1.1's RTL at 0.889 ns) gives the reference
frame's period below, so every depth meets the required 1.6 pixels a cycle.

.. list-table:: Reference frame at each ``WINDOW_DEPTH``
   :header-rows: 1
   :widths: 30 35 35

   * - depth
     - frame period
     - pixels a cycle
   * - 8
     - 36,000 cycles
     - 1.82
   * - 12
     - 35,093 cycles
     - 1.87
   * - 16
     - 34,925 cycles
     - 1.88


Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 20 20 48

   * - clock
     - functional
     - shift
     - domain
   * - ``clk``
     - 0.889 ns
     - 10 ns
     - all units except the register slave's fabric side
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite slave, working, transfer and status registers, interrupt

The clocks are asynchronous to each other. The register slave's cycle
figures (the STATUS bound of 16 ``hclk`` cycles, the seven cycles after a
fabric reset until the fabric side's live flag is set, and the COMMIT edge
tables) are specified for an ``hclk`` period
of one to three ``clk`` periods, and other clock ratios are not supported.
Setup is timed at SS, 0.63 V and
100 C with 5% OCV, and hold at SS and FF. The setup uncertainty is 25 ps and the
hold uncertainty 8 ps.

Resets
------

Each domain has its own active-low reset (``rst_n`` for ``clk``, ``hresetn``
for ``hclk``), which may change at any time and is synchronized on both edges
by ``dsc_reset_sync`` in its own domain. The synchronizer is two plain flops
in series, and the raw reset enters only the first. The internal reset
therefore asserts and releases just after a rising edge of its clock, two or
three edges after the pin changes, and the clock must run during reset. Its
output is the raw reset when ``test_mode`` is 1, for scan shift. Every other
flop resets synchronously on the internal reset or has no reset. In
functional mode the only other logic that sees a raw reset is the pair of
gates that force ``hreadyout`` to 1 and ``hresp`` to OKAY while ``hresetn`` is
0. The synchronizer flops have no reset and stay
outside the scan chains, so that no chain passes through a synchronizer.

Each reset acts on its own domain alone. ``ac_ready``, ``pi_ready`` and
``po_valid`` are gated by the core's internal reset, so they fall just after
the edge at which it asserts and no stream transfer happens at an edge where
the core is in reset. The AHB-Lite slave captures every address phase that
a manager presents once ``hresetn`` has risen, and extends it with wait states
until its internal reset releases. Its capture flops have no reset. The fabric
holds ``hready`` at 1 during the reset, as the protocol requires, so a phase
left in them at power-up is replaced by the time the internal reset asserts.
The capture waits for the slave's own ready as well as ``hready``, so that a
fall of ``hresetn`` in a wait state cannot split it. Each side of the slave
keeps a live flag, which its internal reset clears. The core's is set 16
``clk`` cycles after that reset releases, and the fabric side's at the seventh
``hclk`` edge after its own. The configuration and status handshakes run only
while both flags are set, and while either is 0 the fabric side realigns its
request toggles to the core's acknowledges. A COMMIT write waits with wait
states until the fabric side's flag is set, and is refused with an ERROR
response while the core's synchronized flag is 0. The behaviour at each reset
edge is specified in the interface specification, section Resets.

Clock-domain crossings
----------------------

Only the handshake signals cross through ``dsc_sync`` (two flops a bit, each
bit independent). The seven synchronizers are not reset, so the first cycle
after either reset already sees the other side's toggles and flags:

* the configuration request toggle and the set-valid level, into ``clk``,
* the configuration acknowledge toggle, into ``hclk``,
* the status request toggle, into ``clk``,
* the status acknowledge toggle, into ``hclk``,
* the core's live flag, into ``hclk``,
* the fabric side's live flag, into ``clk``.

The two handshakes run only while both live flags are set, and each reset
clears its side's toggles only after its flag has fallen, so a reset of either
side never leaves a second request on its way. The multi-bit data that go with
the toggles (the transfer registers and the status holding register) are held
stable from before their toggle changes until the other side has taken them,
so they are sampled without a synchronizer. Neither has a reset, so a reset of
one side cannot change them while the other side takes them. Each
path between the two clocks is bounded to the shorter period without clock
latency and has no hold check, because the clocks have no phase relation and
the handshake, not the path delay, orders the data. The handshakes are
specified in the interface specification, section Registers.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 0.889 ns, ``hclk`` 2.0 ns
   * - shift
     - 1
     - 1
     - both 10 ns

In the functional mode ``test_mode`` is held at 0 by case analysis, and
``scan_en`` is left free, so the chains and the test enables of the clock
gates are timed at the functional clocks as well. In shift mode both pins are
1 by case analysis.


Scan
====

All flops except the four reset-synchronizer flops are scan flops. Eight
chains are stitched after placement in placement order, seven on ``clk`` and
one on ``hclk``, numbered as the interface specification gives in section
Ports. A chain never mixes the two clocks, so no lockup element is needed
between domains. The ``clk`` chains are balanced in length, and the ``hclk``
chain holds the fabric-side flops alone. The chain ports ``scan_in[7:0]`` and
``scan_out[7:0]`` exist in the RTL, where the inputs are unread and the outputs
are tied low, and stitching connects them. In shift mode ``test_mode`` bypasses
the reset synchronizers, so both resets are controlled from their pins, and
``scan_en`` enables all clock gates.


Clock gating
============

Clock gates are ASAP7 integrated clock-gate cells (``ICGx1_ASAP7_75t_L``)
instantiated through ``dsc_clock_gate``, with the test enable driven from
``scan_en``. The pixel generator and the mapper lanes run on a stage clock
gated by ``map_en``. Each register-file entry has its own gate, driven by its
write enable, so the storage flops load without a feedback multiplexer and
have no reset. At the default depth the block has 65 gates.

Each gate enable includes the reset (enable or not ``rst_sync_n``). A
synchronously reset flop behind a gate that is off would otherwise keep its
old value through a reset.


Floorplan
=========

Outline
-------

The display controller's line-buffer macros take the northeast corner of the
block's bounding box, 35% of its width by 40% of its height, and the box is 1.4
times as wide as it is high. With W = 1.4 H the L-shaped core has the area

::

    A = W*H - 0.35*W * 0.40*H = 0.86*W*H = 1.204*H^2

The core area follows from the starting utilization of 52%, with macros and
cells both counted, as A = (cell area + macro area) / 0.52. The outline below
is computed from the synthesis at ``WINDOW_DEPTH`` = 16 with the register
file's border kept, kept in the synthesis record in runs/, and is frozen with
the RTL. The floorplan script rounds the height to whole
rows and the widths to whole sites.

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 40 30

   * - quantity
     - rule
     - value
   * - cell area
     - synthesis
     - 6,381 µm²
   * - macro area
     - LEF outlines, 4 x 16.72 x 84 + 2 x 16.72 x 42
     - 7,022 µm²
   * - core area A
     - (cells + macros) / 0.52
     - 25,775 µm²
   * - core bounding box W x H
     - H = sqrt(A / 1.204), W = 1.4 H
     - 204.876 x 146.340 µm (1.400:1)
   * - notch at the northeast
     - 0.35 W x 0.40 H
     - 71.712 x 58.590 µm
   * - west leg
     - 0.65 W x H
     - 133.164 x 146.340 µm
   * - east leg, under the notch
     - 0.35 W x 0.60 H
     - 71.712 x 87.750 µm
   * - L-shaped core
     - after rounding
     - 25,780 µm²
   * - utilization, synthesized netlist
     - (cells + macros) / core
     - 52.0%
   * - utilization, placed
     - with scan flops and buffers
     - 54.8%
   * - die
     - core and a margin of four rows for the pins
     - 207.036 x 148.500 µm (30,745 µm²)

::

                 north: AHB-Lite and irq, then scan and test
    y = H   +-----------------------------------------+
            |                                         |   notch, blocked
            |                                         |   on every layer
            |      +----------------------+           |
            |      | register-file fence  |           +--------------------+
    west:   |      +----------------------+                                |
    ac_,    |  +---+       +---+---+       +---+                           |
    clk,    |  |AE0|   E   |AE1|AO0|   O   |AO1|          +--+   P   +--+  |
    rst_n   |  |   |       |   |   |       |   |          |P0|       |P1|  |
    y = 0   +--+---+-------+---+---+-------+---+----------+--+-------+--+--+
            x = 0                                       south: pi_, po_   x = W

Macro placement
---------------

The four acoustic macros stand on the south edge of the west leg as two
facing pairs, even0, even1, odd0 and odd1 from the west. The even banks of
both buffers face each other across channel E and the odd banks across
channel O, each channel 20 µm wide, and even1 and odd0 stand back to back. The
macro west of a channel is rotated by 180 degrees (R180) and the one east of
it is mirrored about the x axis (MX). Both pin edges thereby open onto the
channel, with the read data at the channel's mouth at the north end and the
address, enables and clock at the south end. In the first placements over
three seeds this orientation gave the refill address path 40 ps more slack
than the upright one, because the 256 read-data wires of a pair leave the
channel at its mouth and only the address and control wires run down it. Each
channel holds its pair's address and enable logic, the buffer select of its
write port (A for E, B for O) and room for the hold buffers on the macro
inputs.

The two persistence macros face each other across channel P, also 20 µm wide,
at the south edge of the east leg. Bank 0 is mirrored about the y axis (MY),
and bank 1 is upright (R0) and flush with the east edge of the core. The
``pi_`` and ``po_`` pins lie below channel P.

The register file lies in one exclusive fence over the mouths of channels E
and O, centred between them and as wide as two acoustic macros and a channel.
The fence is sized at twice the register file's cell area, because each
stored bit fans out to eight read multiplexers, and may cover at most 15% of
the core. The placement report gives its bounds.

.. list-table:: Register-file fence after placement
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - bounds (die coordinates)
     - x 27.756 to 81.162 µm, y 89.640 to 128.790 µm
   * - area
     - 2,090.8 µm², 8.1% of the core
   * - cells
     - 6,903 placed, the read multiplexers included

The notch is cut from the rows and covered by placement and routing blockages
on every layer, out to the die edge.

Pins
----

Pin positions are given in die coordinates, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 26 36 8 14 16

   * - edge
     - ports
     - count
     - span (µm)
     - clock
   * - west
     - ``ac_valid``, ``ac_sot``, ``ac_data[127:0]``, ``ac_ready``
     - 131
     - y 93.47 to 105.95
     - ``clk``
   * - west, above the acoustic banks
     - ``clk``, ``rst_n``
     - 2
     - y 89.44, 92.32
     -
   * - south, under channel P
     - ``pi_valid``, ``pi_data[63:0]``, ``pi_ready``, ``po_valid``,
       ``po_data[63:0]``, ``po_ready``
     - 132
     - x 170.75 to 186.30
     - ``clk``
   * - north, west of the notch
     - AHB-Lite group with ``hclk``, ``hresetn`` and ``irq``
     - 96
     - x 4.38 to 90.59
     - ``hclk``
   * - north, beside the AHB-Lite group
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - x 92.70 to 129.37
     - both

The acoustic macros block M1 to M4 up to 85.08 µm from the south edge of the
die, so ``clk`` and ``rst_n`` are placed above that height, where their nets
reach the clock root and the reset synchronizer without crossing a macro. No
pin lies on the east edge or on the edges of the notch, which starts at x
133.76 µm and y 88.56 µm.

Power grid
==========

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails along the rows, M5, M6 and M7 straps over the whole core and the
macros, and an M8 and M9 mesh. The M9 straps are the block's supply pins. The
macros' M4 power rails connect to the M5 straps.

Static IR drop is held within 3% on each rail, with the SRAMs at their
estimated 4.0 mW (256x128) and 2.5 mW (256x64), 21 mW for the six, and the
cells at the activity of the workload run. The strap widths and pitches are
set in the power-grid script from the IR analysis of the routed database.

Clock tree
==========

The ``clk`` tree starts at the west-edge pin above the acoustic banks. The SRAM
clock pins are balanced on the register tree, not on a separate macro tree,
since the refill path launches from flops and captures in macros within one
cycle. The clock gates are nodes of the tree near their register groups. The
``hclk`` tree is small and serves the register slave along the north edge.

Cell libraries
==============

The base library is LVT, and SLVT is used only on paths that need it, for at
most 28% of cells. A project script measures the share on the routed netlist.


Port budgets
============

Every stream input is captured by a register at the port, and every stream
output is driven from one, with only the reset gate on ``ac_ready``,
``pi_ready`` and ``po_valid`` in between. ``pi_ready`` takes the
persistence-out output delay and ``po_ready`` the persistence-in input delay,
because the same DMA logic sits behind both streams. The minimum external
delays are 0 ps.

.. list-table:: External delays and the time left inside the block
   :header-rows: 1
   :widths: 24 32 10 10 12 12

   * - interface
     - ports
     - dir
     - external delay (ps)
     - period less delay (ps)
     - less 25 ps uncertainty (ps)
   * - acoustic in
     - ``ac_valid``, ``ac_sot``, ``ac_data``
     - in
     - 400
     - 489
     - 464
   * - acoustic in
     - ``ac_ready``
     - out
     - 400
     - 489
     - 464
   * - persistence in
     - ``pi_valid``, ``pi_data``
     - in
     - 355
     - 534
     - 509
   * - persistence in
     - ``pi_ready``
     - out
     - 445
     - 444
     - 419
   * - persistence out
     - ``po_valid``, ``po_data``
     - out
     - 445
     - 444
     - 419
   * - persistence out
     - ``po_ready``
     - in
     - 355
     - 534
     - 509
   * - AHB-Lite (2.0 ns)
     - inputs
     - in
     - 1000
     - 1000
     - 975
   * - AHB-Lite (2.0 ns)
     - outputs and ``irq``
     - out
     - 1000
     - 1000
     - 975
   * - scan shift (10 ns)
     - ``scan_*``
     - in and out
     - 4000
     - 6000
     - 5975

The core ports have 889 ps less their external delay. For an input the
capturing flop's clock insertion delay adds to that figure, and for an output
the launching flop's insertion delay is spent from it. The tightest budget is
the 419 ps of ``pi_ready``, ``po_valid`` and ``po_data``, which must cover the
insertion delay, the flop's clock-to-output time, the reset gate where present
and the wire to the south pins with the 5% derate. Since the minimum delays are
0 ps, each input path needs at least the capturing flop's insertion delay
plus its hold time and the 8 ps hold uncertainty, which hold repair adds at
the port flops.

Internal budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - budget
   * - cells
     - about 52,000 at synthesis in the plan. Synthesized at the default
       depth: 43,968 cells, of which 7,652 flops and 65 clock gates
   * - register-file read
     - registered select to operand flop in one cycle, 889 ps less 25 ps
       uncertainty, the 5% derate and the flop overheads
   * - refill
     - check stage to macro address pins in one cycle, macro data to
       register-file entries in the next
   * - miss to readable
     - at most five cycles
   * - window region
     - at most 15% of the core, bounds reported (8.1% after placement)


Verification
============

The reference model (``model/dsc_model_pkg.sv``) implements the section
Arithmetic as SystemVerilog functions, including a whole tile from a
configuration, a descriptor, the footprint samples and the old words. The
self-checking testbench (top ``mangart_dsc_tb``) is written from this
specification and the interface specification by an engineer other than the
RTL's author. It uses simulation models of its own of the two SRAM macros and
the clock-gate cell (``tb/models/``). Every run compares each ``po_`` word
with the model and checks the register reads, and a run passes when it prints
``BENCH PASS`` with no error and no failed assertion.

Testbench runs
--------------

Each run is selected with ``+test=NAME``, and ``+seed=N`` seeds the random
choices. Footprint samples are a function of the frame, the tile, the beam and
the sample, so a window slot left over from an earlier tile gives a wrong
pixel. ``+test=A+B`` runs A and then B in one simulation, with both resets
between them. The sign-off command takes at most twelve runs, so
``tests/run_bench.sh`` runs the first ten below alone and the last five as
``+test=passthrough+dma_serial+release`` and
``+test=commit_reset+config_restore``. ``design.json`` holds the same list.

Every reset in these runs falls and rises at one of eight phases of its clock,
from 0.5% to 99.5% of the period, so that both synchronizers see pins that
change just after and just before their edges. At each fall the bench counts
the edges to the internal assertion and takes words at the edges before it
as transfers, and at each rise a source offers its next word, or the AHB
master its next access, in the first cycle after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - stimulus and checks
   * - ``workload``
     - the reference frame (section Throughput) for three frames with
       sources always valid and sinks always ready. Prints the cycles of each
       tile and ``FIGURE frame_cycles N``, and checks all tiles of the final
       frame on ``po_`` after the stream ends.
   * - ``virtual``
     - a virtual-apex frame with the beam count fitted in the same way, once
       with all streams always ready and once with random throttling.
   * - ``random`` (``+seed=1``, ``+seed=2``)
     - five frames of random configurations, convex and virtual apex, with
       edge values of ALPHA, NUM_BEAMS, NUM_SAMPLES and ANGLE0, random tiles
       with footprints enlarged or cut, random throttling of each stream and
       STATUS polled while a frame runs.
   * - ``registers``
     - reset values, the bits of each register, read-only and unmapped
       addresses, ``hsize`` errors with their two-cycle ERROR, IDLE and BUSY
       transfers, an unselected slave, another slave's wait state,
       back-to-back transfers, a frame with no set loaded, a commit while one
       is pending, and each interrupt source with its enable, with ``irq``
       following a CTRL write at that write's edge.
   * - ``descriptors``
     - stray words, each format error, each frame rule including frames of
       one and two tiles, ``ac_sot`` within a footprint, a short footprint,
       and DESC_ERRORS saturating at 255.
   * - ``config``
     - a new set committed while the previous frame is still in the
       pipeline, with ALPHA changed between frames, working-set writes during
       a frame without a commit, and a commit during a frame followed by a
       second commit while pending.
   * - ``reset``
     - ``rst_n`` alone in mid-traffic at each of the eight phases, with a
       ``po_`` word waiting with ``po_ready`` low in some trials and words at
       the edges before the internal assertion in others, stray words after
       it and the set copied again at the next frame start. ``hresetn``
       alone during a frame and a transfer, every other one during a read,
       with an access in the first cycle after release, which must see a
       wait state and take effect, while the core keeps its set. Resets of
       two edges, the shortest, on both pins. A last core reset with a
       descriptor and an old word waiting in the first cycle after it.
   * - ``throttle``
     - 14 consecutive tiles outside the sector at peak rate (at most 540
       cycles a tile), then ``pi_`` and ``po_`` at 0.5 word a cycle, then
       bursts on every stream.
   * - ``boundary``
     - back-to-back tiles at full input rate whose last row ends on footprint
       beam 0, and tiles whose first pair takes the worst miss right after a
       tile whose last pair holds both even slots. Then equal tiles back to
       back: compact tiles that share every beam and sample but carry samples
       of their own, edge tiles with a miss on nearly every pair that must
       take equal times (within 2 cycles) in both buffers and with the
       footprint one beam lower, and edge tiles with wide lane spans under
       throttled persistence streams.
   * - ``passthrough``
     - frames of five tiles with a reserved bit in a middle descriptor, a
       rejected first tile and a first tile inside an open frame, and a
       frame of three tiles whose rejected second tile lets the third close
       it. Each rejected tile must return its old words on ``po_`` in its
       place and every later tile must stay in step. Then ``rst_n`` alone
       three times inside the old words of a tile, at different phases, with
       the source resuming inside the frame, whose descriptors must not
       count, and the streams restarting at the next first tile. FRAME_COUNT and DESC_ERRORS are
       checked on both sides of the reset.
   * - ``commit_reset``
     - a set committed while no frame starts, then ``hresetn`` low for
       three or four ``hclk`` edges at one offset per trial, from 10 cycles
       before to 30 cycles after the transfer of the next first-tile
       descriptor, with an ID read in the first cycle after each release.
       Every tile of that frame must match the new set or every tile the
       previous set. A set committed after the reset must then clear
       COMMIT[0] in time and convert the next frame. Prints how many trials
       took each set, and needs at least one of each.
   * - ``dma_serial``
     - a DMA that starts the ``pi_`` job of a frame only after the ``po_``
       job of the previous frame has completed, over six frames of three
       and four tiles, with ``pi_valid`` held at 0 after the last job. Every
       tile must leave on ``po_`` without a deadlock. A core reset and a
       fabric reset fall in mid-traffic.
   * - ``config_restore``
     - ``rst_n`` alone after a completed copy. COMMIT[0] must read 1 until
       the next frame start and a commit in that time is ignored,
       CONFIG_LOADED must fall and rise again, and the registers keep their
       set. The first frame after the reset must be converted with that set
       and not with zero shadows.
   * - ``release``
     - tiles whose last pair takes the largest miss, two needs of one beam
       parity on beams that the pair before does not hold, each straddling
       a word boundary, with the next footprint waiting for the buffer at
       full input rate. The model counts these tiles, and the run needs at
       least one. A core reset and a fabric reset fall in mid-traffic.

Assertions
----------

The assertions are immediate assertions inside the RTL, active in all runs
and dropped by synthesis.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - property
   * - ``dsc_win_ctrl``
     - each miss is readable within five cycles of its detection
   * - ``dsc_win_ctrl``
     - no pair is read before the refill words of its slots are written
   * - ``dsc_win_ctrl``
     - on a stretch without misses, the read stage passes a pair each cycle
       once its queue is primed, unless the downstream is not ready
   * - ``dsc_win_ctrl``
     - the skid FIFO does not overflow
   * - ``dsc_sram_256x128``
     - no cycle carries both a read and a write (refill against footprint)
   * - ``dsc_sram_256x64``
     - no cycle carries both a read and a write
   * - ``dsc_persist``
     - no read-modify-write read on a bank before its reload has completed
   * - ``dsc_persist``
     - a rejected tile hands over only a loaded bank
   * - ``dsc_tile_seq``
     - a buffer is released only while DRAINING
   * - ``dsc_tile_seq``
     - a buffer that holds a rejected tile is never ACTIVE or DRAINING, and
       a tile and a rejected tile never start in one cycle
   * - ``mangart_dsc``
     - both mapper lanes and both interpolators stay in step

Scripts and sign-off
--------------------

The sign-off configuration is ``signoff/mangart_dsc.toml``. It includes the
locked limits (``signoff/mangart_dsc.limits.toml``), which hold the periods,
uncertainties, port budgets, drivers, loads, the IR-drop limit, the top routing
layer, the macro powers and the throughput goal of 40,960 cycles a frame. The
outline joins them at RTL freeze. The installed sign-off command runs the
testbench on the RTL and the netlists, coverage and mutants, equivalence,
clock-domain crossings, timing in both modes at both corners, the physical
checks, DRC and LVS.

Mutants run from the first landing at which the testbench passes, and each
surviving mutant leads to a stronger test. Coverage runs from RTL freeze on.
The project's own scripts cover what the command does not measure:

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - make target
     - what it holds
   * - ``scan-shift``
     - a shift simulation of the final netlist through all eight chains, each
       with its own pattern, every flop at its listed position
   * - ``reset-x``
     - a four-state simulation from unknown state in which no control output
       is unknown after each reset, both resets together and each alone
   * - ``check-floorplan``
     - utilization over the L-shaped core, the notch keep-outs, pin sides and
       positions, macro orientation, the register-file region and its share,
       the chains and the routing layers (``scripts/check_floorplan.py``)
   * - ``check-slvt``
     - the SLVT share of the standard cells, at most 28%
   * - ``check-port-clocks``
     - clock insertion delay and skew at the registers on port paths, at the
       slow and the fast corner
   * - ``check-refill``
     - the five-cycle refill bound, from the assertion in every bench run and
       the window unit bench

Each has a ``-bad`` target that gives it a bad input it must reject.
``make own-checks`` runs them all on the final layout and ``make signoff``
runs the layout, the sign-off command and these checks from a clean checkout.
The refill address path is reported by the flow at each stage and recorded in
runs/.

The design is signed off when one full run from a clean checkout gives SIGNOFF
PASS and these checks pass. Until then each miss is listed in
``signoff/pending`` with its figure.
