Timewarp engine: interface specification
=========================================

The engine takes one eye's rendered pixels, moves each one by its tile's pose
offset and a depth-dependent parallax, and blends it into a 32 x 32 output
tile that already holds the reprojected history of that tile. When a tile is
finished it is streamed out twice: as warped pixels for the display pipe, and
as the new history, which the SoC stores and returns, reprojected, in the next
frame. Tiles are described by descriptors written over the register ring.

This document defines everything that is seen at the ports and in the
registers. The testbench and the reference model are written from it alone.

Ports
-----

All ports are synchronous to ``clk_core`` except the ring ports,
``clk_ring`` and the two resets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``clk_ring``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``s_pix_tdata``
     - in
     - 128
     - rendered pixels, two per beat (lane 0 in [63:0])
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``s_pix_tuser``, ``s_pix_tlast``
     - in
     - 1, 1
     - first and last beat of a tile's source window
   * - ``s_hist_tdata``
     - in
     - 128
     - history words, two per beat (left pixel in [63:0])
   * - ``s_hist_tvalid``, ``s_hist_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``s_hist_tuser``, ``s_hist_tlast``
     - in
     - 1, 1
     - first and last beat of a tile (512 beats)
   * - ``m_warp_tdata``
     - out
     - 64
     - warped pixels, two per beat (left pixel in [31:0])
   * - ``m_warp_tvalid``, ``m_warp_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``m_warp_tuser``, ``m_warp_tlast``
     - out
     - 1, 1
     - first and last beat of a tile (512 beats)
   * - ``m_hist_tdata``
     - out
     - 128
     - new history words, two per beat (left pixel in [63:0])
   * - ``m_hist_tvalid``, ``m_hist_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``m_hist_tuser``, ``m_hist_tlast``
     - out
     - 1, 1
     - first and last beat of a tile (512 beats)
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - register ring, from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - register ring, to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains (chain 15 is on ``clk_ring``)

The streams follow AXI4-Stream: a beat transfers in a cycle in which
``tvalid`` and ``tready`` are both high, and a source that raises ``tvalid``
keeps it and its data until the transfer. The engine's own outputs keep to
this rule. Its ``tready`` outputs may fall without a transfer.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - item
     - bits
     - fields
   * - rendered pixel
     - 64
     - R [29:20], G [19:10], B [9:0], depth [53:30], [63:54] ignored
   * - history word
     - 64
     - R [29:20], G [19:10], B [9:0], confidence [33:30], depth [57:34],
       age [63:58]
   * - warped pixel
     - 32
     - R [29:20], G [19:10], B [9:0], filled [30], [31] zero

Depth is reversed-Z, unsigned: a larger value is nearer, and 0 is infinitely
far. Age counts the frames since a pixel was last hit by a splat and saturates
at 63. Confidence counts the frames a pixel has been blended into its history
and saturates at 15. Confidence 0 marks a word that holds no valid history.
From release 1.1 the engine also clears the confidence of history that has
reached age 63 (see History in), so such a word can leave with confidence 0
although no splat reached it.

Tiles and windows
-----------------

An eye is cut into 32 x 32 output tiles, numbered from 0 in the order in which
the SoC processes them. Pixel (x, y) of a tile is the pixel x columns right
and y rows down from its top-left corner.

For each tile the SoC sends a *source window*: a rectangle of rendered
pixels, ``win_w`` wide and ``win_h`` high, whose top-left pixel lies
(``win_x``, ``win_y``) pixels from the tile's top-left corner. The window is
sent in raster order, two horizontally adjacent pixels per beat, so a window
takes ``win_w / 2 * win_h`` beats. The window width is even.

The window must contain every rendered pixel that lands in the tile. With
the rounding of the warp arithmetic below, source column u lands in
destination column ``(u * 64 + pose_x + par_x + 32) >> 6``. Over the tile's
range of parallax [pmin, pmax] (in the same 6-fraction-bit units, taken over
the pixels that land in the tile) the window therefore spans

.. code-block:: text

   first = -((pose_x + pmax + 32) >> 6)
   last  = -((pose_x + pmin - 2016) >> 6) - 1

and is extended by one column on the right where ``last - first + 1`` is
odd. Rows follow the same rule without the even rounding. The window lies on
the side opposite to the displacement, and it is only as much wider than 32
as the spread of parallax within the tile, so a tile whose depth range is
narrow costs 512 cycles of splatting (a flat tile gives exactly 32 x 32),
and the throughput target holds for ordinary head motion (see the plan's
throughput budget).

Warp arithmetic
~~~~~~~~~~~~~~~

Every rendered pixel is one splat. For the pixel in window column i and row j
(lane 0 carries even i, lane 1 odd i):

.. code-block:: text

   d16      = depth[23:8]                                unsigned 16 bits
   par_x    = (tx * d16) >>> 16                          signed, floor
   par_y    = (ty * d16) >>> 16
   X        = ((win_x + i) << 6) + pose_x + par_x        signed, 6 fraction bits
   Y        = ((win_y + j) << 6) + pose_y + par_y
   x        = (X + 32) >>> 6                             round half up
   y        = (Y + 32) >>> 6

``pose_x``, ``pose_y``, ``tx`` and ``ty`` are signed 16-bit descriptor fields
with 6 fraction bits in the result, so the pose offset reaches 512 pixels and
a parallax of ``tx`` at the nearest depth reaches ``tx / 64`` pixels. All sums
are exact (no wrap). A splat with x or y outside 0 to 31 is dropped and
counted in ``SPLAT_DROPS``.

Rendered pixels whose depth is 0 are splatted like any other.

Buffer update
~~~~~~~~~~~~~

Each tile is splatted into a buffer that holds the tile's reprojected history
(see Tile sequence). Splats to one pixel are applied in *arrival order*:
beats in order, and within a beat lane 0 before lane 1. The outcome never
depends on timing. For a splat with color ``cs`` and depth ``ds`` on a word
with color ``cw``, confidence ``kw``, depth ``dw`` and age ``aw``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - new word (color, confidence, depth, age)
   * - ``aw == 0`` and ``ds > dw`` (hit earlier in this tile, splat nearer)
     - (``cs``, ``kw``, ``ds``, 0)
   * - ``aw == 0`` and ``ds <= dw``
     - unchanged
   * - ``aw != 0`` and (``kw == 0`` or ``|ds - dw| > TOLERANCE``)
     - (``cs``, 1, ``ds``, 0)
   * - ``aw != 0`` and ``kw != 0`` and ``|ds - dw| <= TOLERANCE``
     - (blend(``cw``, ``cs``, ``WEIGHT[kw]``), min(``kw`` + 1, 15), ``ds``, 0)

A splat outside the tolerance on either side replaces the history, so a near
object that has left the scene is not held on screen, and a background splat
that arrives first never keeps a near surface from settling. Within one tile
the nearest splat wins, and ties keep the earlier one.

Blend arithmetic
~~~~~~~~~~~~~~~~

Each of R, G and B is blended alone, with ``w`` the 8-bit weight code:

.. code-block:: text

   diff = s - h                                  signed, -1023 to 1023
   prod = w * diff
   step = sign(prod) * ((|prod| + 128) >> 8)     one rounding, half away from zero
   if diff != 0 and step == 0: step = sign(diff) no dead band
   result = clamp(h + step, 0, 1023)

The product is kept whole and rounded once, as in "Finite Word-Length
Effects", section "Round-off noise and the accumulator". Without the minimum
step a history that is close to a static input would stop short of it: with
``w = 16`` any difference below 8 rounds to a step of 0, which is the dead
band of section "Limit cycles" of the same document. With the minimum step,
``|step| <= |diff|`` for every code from 0 to 255, so a static input is
reached exactly, at every weight, and the clamp never changes a result that
lies between ``h`` and ``s``.

Resolve
~~~~~~~

When a tile has been splatted its buffer is read out in raster order, two
pixels per beat (x even in the low half). Both output streams carry 512 beats
per tile in the same order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - output
     - value for each word
   * - warped pixel
     - color of the word; filled = 1 when age != 0 (no splat reached the
       pixel in this frame, so the color is the reprojected history)
   * - history word
     - the word as it stands in the buffer

History in
~~~~~~~~~~

The history of a tile arrives on ``s_hist`` as 512 beats in raster order.
Each word is stored with its age raised by one, saturating at 63, so age 0
in the buffer always means a hit in this frame.

From release 1.1 a word is also stored with confidence 0 when its stored age
is 63, that is when it arrives with age 62 or 63. Such history has not been
confirmed by a splat for 62 frames or more and has been reprojected in every
one of them, so it drifts. With confidence 0 the first splat that reaches
the pixel replaces the word (the third row of the buffer update table)
instead of blending into it, as it already does for a position outside the
eye. Color, depth and age are stored as in release 1.0. Release 1.0 stores
the confidence as it arrives.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - age on ``s_hist``
     - stored age
     - stored confidence, release 1.0
     - stored confidence, release 1.1 on
   * - 0 to 61
     - age + 1
     - as it arrives
     - as it arrives
   * - 62 or 63
     - 63
     - as it arrives
     - 0

Resolve writes each word out as it stands in the buffer (see Resolve), so
from release 1.1 the history out of such a word that no splat reaches carries
confidence 0. Apart from that field, and from what the buffer update table
gives for a splat on a word of confidence 0, no output changes.

History is reprojected by the SoC's history reader, not by the engine. For
tile N of frame F the reader sends the history that the engine wrote out in
frame F-1, displaced by the tile's frame-to-frame motion (mx, my) in whole
pixels: for pixel (x, y) of a tile whose top-left corner lies at (ox, oy) in
the eye, the word is the one written in frame F-1 for eye position
(ox + x - mx, oy + y - my), which may lie in another tile. A position outside
the eye gives a word of all zeros except age 63, so it has confidence 0 and
is replaced by the first splat that reaches it. The motion comes from the
same pose change that gives the descriptor's ``pose_x`` and ``pose_y``. The
engine does not see it, since the history arrives already displaced.

Tile sequence
-------------

The engine has two tile buffers, which the tiles use in turn. Each tile has
two jobs: its *splat* into its own buffer, and its *side job* in the other
buffer, which resolves the tile before and loads the history of the tile
after. Each history word is written only after the word that it replaces
has been read out.

A frame is the run of tiles from tile 0 to the tile whose descriptor has the
``last`` flag. The engine runs a frame as follows:

1. Preload: the history of tile 0 is loaded alone.
2. Tile 0: splat tile 0, then its side job loads the history of tile 1.
3. Tile N (0 < N < last): splat N, then its side job resolves N-1 and loads
   N+1.
4. The last tile L: splat L, then its side job resolves L-1, with no load.
5. Final resolve: resolve L alone.

The two jobs of a tile overlap, and so do a side job and the next tile's
splat. Their starts follow these rules:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - job
     - starts once
   * - splat of tile N (the *tile start*)
     - descriptor N is at the head of the queue, every beat of tile N-1 has
       been taken, and every read and write of the side job before it (the
       preload for tile 0) has been served by the buffer
   * - side job of tile N
     - the splat of tile N has started, every splat of tile N-1 has been
       written into its buffer, and the side job before it has issued its
       last request
   * - preload, final resolve
     - the side job before has issued its last request, and for the final
       resolve every splat of tile L has been written

A side job starts only after its own tile's splat, so only once the
descriptor of its tile has been taken (the preload and the final resolve
need none), and the resolve of tile N-1 and the load of tile N+1 wait for
descriptor N. A tile start that copies a newly committed frame set also
waits until every splat of tile N-1 has been written (see Frame registers
and commit).

The expected tile number becomes 0 when the last tile's descriptor is
taken, and the next frame then starts at step 1. A frame of
one tile (tile 0 with ``last`` set) is preload, splat, final resolve.

Each stream takes part only in its own step:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stream
     - beats accepted or sent
   * - ``s_hist``
     - tile N+1 during the side job of tile N (tile 0 in the preload); 512
       beats a tile
   * - ``s_pix``
     - tile N during its splat, only once descriptor N has been taken;
       ``win_w / 2 * win_h`` beats
   * - ``m_warp``, ``m_hist``
     - tile N during the side job of tile N+1 or the final resolve; 512
       beats each, independent of each other

A source may send on each stream without waiting for another stream, and
the engine makes progress as long as each source delivers the beats that the
current jobs need and each sink accepts. A stalled output stream stalls the
resolve, and so its side job and the next tile's splat.

The engine counts beats itself. On ``s_pix`` and ``s_hist`` it checks that
``tuser`` is high on exactly the first beat of each tile and ``tlast`` on
exactly the last. A mismatch sets the stream's framing-error flag in
``CORE_STATUS`` and changes nothing else: the data is used by count. Beats
that are discarded (while halted, or before the first ``tuser`` after a
restart) are not checked. On the outputs ``tuser`` marks beat 0 and
``tlast`` beat 511 of each tile.

Descriptors
-----------

A descriptor is 16 bytes, written over the ring (byte 0 first) into a queue
of four entries.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bytes
     - field
     - meaning
   * - 0 to 1
     - tile [12:0], last [15]
     - tile number; ``last`` marks the frame's last tile; bits [14:13] are 0
   * - 2
     - ``win_w`` [5:0]
     - window width in pixels; bit 0 is ignored; bits [7:6] are 0
   * - 3
     - ``win_h`` [5:0]
     - window height in rows; bits [7:6] are 0
   * - 4 to 5
     - ``win_x``
     - signed, window column offset from the tile's left edge, in pixels
   * - 6 to 7
     - ``win_y``
     - signed, window row offset from the tile's top edge, in pixels
   * - 8 to 9
     - ``pose_x``
     - signed, pose offset in x, 6 fraction bits
   * - 10 to 11
     - ``pose_y``
     - signed, pose offset in y, 6 fraction bits
   * - 12 to 13
     - ``tx``
     - signed, translation in x, per unit of ``d16 / 65536``
   * - 14 to 15
     - ``ty``
     - signed, translation in y

Multi-byte fields are little endian. Window sizes in the intended use are 32
to 40 in each direction. A window of size 0 in either direction takes no
beats, and its tile is splatted with nothing.

The engine takes the descriptor at the head of the queue when it needs the
descriptor of its expected tile. A descriptor whose tile number is not the
expected one is removed and discarded, and sets ``desc_dropped`` in
``CORE_STATUS``. A descriptor whose header arrives while the queue holds four
is discarded and sets ``overflow`` in ``STATUS``, even if the core takes an
entry while its bytes arrive. The ring has no backpressure,
so software paces descriptors by the free-entry count and reads back the
expected tile number after any error.

Register ring
-------------

The ring carries bytes from node to node. A byte is present in each cycle of
``clk_ring`` in which ``ring_in_valid`` is high. Every packet starts with a
header byte, and its length follows from the type in the header. Bytes of
one packet may have idle cycles between them.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - packet
     - type [7:6]
     - bytes after the header
   * - write
     - 0
     - address, then 4 data bytes, least significant first
   * - read
     - 1
     - address
   * - response
     - 2
     - 4 data bytes, least significant first
   * - descriptor
     - 3
     - 16 descriptor bytes

Header bits [5:0] of a write, read or descriptor packet are a hop count. A
node forwards each byte of such a packet whose hop count is not 0 to
``ring_out`` one cycle after it arrives, with the hop count lowered by one.
One with hop count 0 is addressed to this node and is consumed, not
forwarded. Response packets are forwarded unchanged, whatever their header
bits [5:0] hold. The engine is one node, so the master reaches it with
a hop count equal to the number of nodes in front of it.

A read is answered with a response packet (header 0x80) sent on
``ring_out``. It starts at most 12 ``clk_ring`` cycles after the read's last
byte and its bytes are contiguous. The master keeps one read outstanding and
sends nothing on the ring until the response has passed. If a byte arrives
while the node is sending a response, it is still parsed, and a packet
addressed to the node still acts, but the bytes whose forwarding cycle
carries a response byte are dropped.

Registers
---------

Every register is 32 bits wide, at an 8-bit address. Unlisted addresses read
as 0 and ignore writes. Bits not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - [31:16] 0x5457; [15:8] major revision; [7:0] minor revision (values
       by release below)
   * - 0x01
     - ``CONTROL``
     - WO
     - bit 0 ``restart``, bit 1 ``commit``: writing 1 starts the action;
       reads as 0
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - [2:0] free queue entries (0 to 4), 0 while the core's end of the
       queue is held in reset; [8] ``overflow``, sticky, cleared by writing
       1 and by a ring reset only; [9] ``commit_pending``
   * - 0x04
     - ``CORE_STATUS``
     - RO
     - [12:0] expected tile number; [16] ``halted``; [17]
       ``desc_dropped``; [18] ``pix_framing``; [19] ``hist_framing``
   * - 0x05
     - ``SPLAT_DROPS``
     - RO
     - [15:0] splats dropped outside their tile, saturating at 0xFFFF
   * - 0x08
     - ``TOLERANCE``
     - RW
     - [23:0] depth tolerance, staging; reset value 0x01_0000
   * - 0x10 to 0x1F
     - ``WEIGHT[0]`` to ``WEIGHT[15]``
     - RW
     - [7:0] blend weight code for confidence 0 to 15, staging; reset
       values in the table below

A new layout raises the major revision. In release 1.2 the minor revision
is set on metal: each of its bits is wired to one cell of a tie cell pair (a
tie-high and a tie-low cell), so a change to the metal layers alone can
raise it. Release 2.0 is a new layout without spare cells, and its minor
revision is a constant.

.. list-table:: ``ID`` by release
   :header-rows: 1

   * - release
     - ``ID``
   * - 1.0
     - 0x5457_0100
   * - 1.1
     - 0x5457_0100
   * - 1.2
     - 0x5457_0102
   * - 2.0
     - 0x5457_0200

Release 1.1 reads the same as release 1.0 because its stale history rule
changes no register, so software cannot read which of the two rules a block
applies.

``CORE_STATUS`` and ``SPLAT_DROPS`` live in the core and are read through a
request and acknowledge handshake. While the core side of that handshake is
held in reset, a read of either returns 0xFFFF_FFFF. Their sticky flags and
the count are cleared by a core reset and by a restart that takes effect.

The free-entry count in ``STATUS`` may read low for up to 4 ``clk_ring``
cycles after the core takes a descriptor, never high.

Reset values of the weight table (a running mean of up to 16 frames):

.. list-table::
   :header-rows: 1

   * - confidence
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``WEIGHT``
     - 255
     - 128
     - 85
     - 64
     - 51
     - 43
     - 37
     - 32
     - 28
     - 26
     - 23
     - 21
     - 20
     - 18
     - 17
     - 16

``WEIGHT[0]`` is never used, since a word with confidence 0 is replaced.

Frame registers and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``TOLERANCE`` and ``WEIGHT`` are a staging set. Writing ``commit`` copies the
staging set into a committed set in the ring domain and raises
``commit_pending``. The core copies the committed set into its working set
at its next tile start (the start of a splat, which comes after the last
``s_pix`` beat of the tile before and the last ``s_hist`` beat of its own
history, and before its own first ``s_pix`` beat) and acknowledges, which
clears ``commit_pending``. ``commit_pending`` reads 0 at most 4 ``clk_ring``
cycles after the core's copy. While a commit is pending the committed set never
changes. A second commit written while one is pending waits, and when the
acknowledge arrives it copies the staging set as it is then, with every
write made in between.

A tile uses the working set that the core held at its own start. Since the
last splats of the tile before may still be in the pipes then, a tile start
that copies a new set waits until every one of them has been written. A commit
written while none is pending, whose write ends at least 40 ns before a tile
start, is used by that tile. One whose write ends after the tile start is
used by a later tile. Staging
writes never reach a tile without a commit.

While the engine is halted the core copies a pending committed set at once
instead of waiting for a tile start, so the settings committed before a
restart are used from tile 0 on. While the engine is halted the copy comes
at most 40 ns after the commit's write ends.

After either reset the committed set counts as pending. After a core reset
the halted core copies it at once. After a ring reset alone the set holds the
reset values and the running core copies it at its next tile start, so
software commits its settings again.

Resets
------

Each reset pin goes through a two-flop synchronizer in its own domain, a
stretcher and a registered distribution tree. Control and valid flops are
reset synchronously, datapath flops are not reset, and every clock gate is
held open during its domain's reset so that the synchronous resets see clock
edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - value
   * - reaching the ports
     - within 8 cycles of the domain's clock after the pin falls, the
       domain's ports are quiet (``tready``, ``tvalid`` and
       ``ring_out_valid`` low)
   * - minimum assertion
     - ``rst_core_n`` low for 4 ``clk_core`` cycles; ``rst_ring_n`` low
       for 4 ``clk_ring`` cycles. A shorter pulse may be missed.
   * - internal length
     - at least 16 cycles of the domain's own clock after the pin rises,
       and until the other domain has flushed its side of every crossing and
       acknowledged it; the core's ends at most 120 ns after
       ``rst_core_n`` rises, the ring's at most 24 ``clk_ring`` cycles after
       ``rst_ring_n`` rises
   * - crossings flushed
     - descriptor queue (both pointers), commit handshake, status read
       handshake, restart request; a descriptor or a restart written while
       the core's end is held in reset is discarded without setting
       ``overflow``, and a commit written then is kept and applied later

The internal length covers the synchronizer, the distribution tree, the
deepest gated pipeline (the bank pipes and resolve) and the handshake with the
other domain, so the pin's minimum is only what the synchronizer needs to
catch it.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, ``s_pix_tready``, ``s_hist_tready``,
``m_warp_tvalid`` and ``m_hist_tvalid`` are low. Every tile in progress is
abandoned, the descriptor queue is emptied, and the expected tile number
becomes 0. When the reset ends the engine is *halted*: it accepts and
discards every beat on ``s_pix`` and ``s_hist``, so that sources stopped in
mid-tile can drain, and it sends nothing. It takes no descriptor from the
queue. ``CORE_STATUS.halted`` reads 1.

The engine leaves the halted state when software writes ``restart``, which it
must do only once the pixel source and the history reader are both ready to
begin again at tile 0 of a frame. The restart takes effect at most 40 ns
after the write ends, and until then beats are still discarded, so the sources
start only once ``CORE_STATUS.halted`` reads 0. After the restart each input stream
discards beats until one with ``tuser``, which is taken as the first beat of
tile 0 (of its history, on ``s_hist``). The engine then runs a frame from the
preload, with the descriptors written after the reset. A restart while the
engine is not halted is ignored. The engine is also halted after power-up,
since both resets are then asserted.

Ring reset alone
~~~~~~~~~~~~~~~~

While the ring side is in reset, ``ring_out_valid`` is low and the ring is
ignored. The registers return to their reset values, and the descriptor
queue is emptied from both ends. The core is not reset: it finishes the tile
in progress and then waits for a descriptor with its expected tile number,
which software reads from ``CORE_STATUS`` before it writes descriptors
again. The ring must be idle from the fall of ``rst_ring_n`` until 24
``clk_ring`` cycles after it rises, since a packet cut by the reset cannot
be parsed. Packets whose header arrives 24 cycles or more after the rise are
taken.

Clock ratio
-----------

The two clocks are asynchronous, and the engine works at any phase between
them, but not at any ratio of their frequencies. Every crossing goes through
a two-flop synchronizer whose source is held until the other side answers,
so the crossings themselves need no particular ratio. The waits and limits
that are counted in one clock and must cover a round trip through the other
do need one. This section gives the range of ``clk_ring`` over
which they all hold in functional mode, with ``clk_core`` at 1.0 GHz.

We write Tc for the ``clk_core`` period, Tr for the ``clk_ring`` period and
d for the delay of a crossing path from the launching edge to the capturing
flop's input. The constraints hold every crossing path to 1.0 ns, and we
take d = 1.0 ns. Where the launching clock's insertion delay exceeds the
capturing clock's, the excess adds to d.

A two-flop synchronizer shows a new level at its output within d plus 3
cycles of its own clock: one cycle to reach an edge, one more when the first
stage goes metastable and settles on the old level, and one for the second
stage.

Reset handshake
~~~~~~~~~~~~~~~

A reset controller raises its flush request as soon as it sees its pin low.
The other controller answers within d plus 5 of its own cycles: 3 for its
request synchronizer, one for ``crossing_reset`` and one for
``flush_acknowledge``. The requester ignores the acknowledge until
``ANSWER_CYCLES`` of its own cycles after it sees the pin rise, because an
acknowledge left from the previous flush may still be high before then. The
wait is long enough when the answer and the return through the requester's
acknowledge synchronizer fit into it:

.. code-block:: text

   core, ANSWER_CYCLES = 56:   5 Tr + 3 Tc + 2 d <= 56 Tc
   ring, ANSWER_CYCLES = 4:    5 Tc + 3 Tr + 2 d <= 4 Tr

At Tc = 1 ns the first gives Tr <= 10.2 ns and the second Tr >= 7.0 ns. At
the nominal Tr = 10 ns the core side has 1 ns to spare and the ring side
3 ns.

Other limits
~~~~~~~~~~~~

The lengths and latencies that this specification gives in a fixed unit
also hold only over a range of Tr. Each follows from the same synchronizer
rule and the registers named below.

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - figure
     - condition
     - at Tc = 1 ns
   * - core reset ends at most 120 ns after ``rst_core_n`` rises
     - 67 Tc + 4 Tr + 2 d <= 120 ns
     - Tr <= 12.7 ns
   * - ring reset ends at most 24 ``clk_ring`` cycles after ``rst_ring_n``
       rises
     - 4 Tc + 2 d <= 9 Tr
     - Tr >= 0.7 ns
   * - a read response starts at most 12 ``clk_ring`` cycles after the
       read's last byte
     - 4 Tc + 2 d <= 4 Tr
     - Tr >= 1.5 ns
   * - a commit whose write ends 40 ns before a tile start is used by that
       tile
     - 2 Tr + 6 Tc + d <= 40 ns
     - Tr <= 16.5 ns
   * - while halted, the core copies a committed set at most 40 ns after
       the commit's write ends
     - 2 Tr + 6 Tc + d <= 40 ns
     - Tr <= 16.5 ns
   * - ``commit_pending`` reads 0 at most 4 ``clk_ring`` cycles after the
       core's copy
     - 2 Tc + d + 3 Tr <= 4 Tr
     - Tr >= 3.0 ns
   * - the free-entry count in ``STATUS`` reads low for at most 4
       ``clk_ring`` cycles after the core takes a descriptor
     - 2 Tc + d + 3 Tr <= 4 Tr
     - Tr >= 3.0 ns
   * - a restart takes effect at most 40 ns after its write ends
     - 2 Tr + 9 Tc + d <= 40 ns
     - Tr <= 15.0 ns

The core sees its pin rise within 3 cycles, then waits 56 cycles and drops
its request 3 cycles later (``own_hold``, ``crossing_reset``, request). The
ring drops its acknowledge within d + 4 Tr, and the core leaves reset d + 5
Tc after that, two registers behind its synchronizer (``flush_releasing``,
``domain_reset``). This gives 67 Tc + 4 Tr + 2 d.

The ring leaves reset 20 cycles after its pin rises through the stretch
alone (3 + 16 + 1). Its handshake drops the request after 3 + 4 + 3 cycles,
the core drops its acknowledge within d + 4 Tc, and the ring leaves reset
d + 5 Tr after that, so 15 Tr + 4 Tc + 2 d must fit into 24 Tr.

A read of ``CORE_STATUS`` or ``SPLAT_DROPS`` toggles the status request 2
ring cycles after its last byte. The core acknowledges within d + 4 Tc, the
ring sees that within d + 3 Tr and sends the header 3 cycles later
(``status_done``, the response load, ``ring_out_valid``), for 8 Tr + 4 Tc +
2 d in all.

A commit toggles its request 2 ring cycles after the start of its last
byte. The core sees the toggle within d + 3 Tc and needs 3 more cycles
(``frame_pending``, tile control's copy of it, the tile start), for 2 Tr +
6 Tc + d in all.
The halted core copies the set at the same point, in place of the tile
start. A restart toggles its request in the same way. The core sees it
within d + 3 Tc, and the streams leave the halted state 6 cycles later (the
restart pulse, tile control's copy of it, ``halted``, and three registers on
the streams' side), for 2 Tr + 9 Tc + d in all.

The core's copy and its take of a descriptor reach the ring through two core
registers (the acknowledge, or the pop and the read pointer) and a
synchronizer, so ``commit_pending`` and the free-entry count follow within
2 Tc + d + 3 Tr, which fits into 4 ring cycles.

The descriptor queue and the restart request hold at any ratio in this
range. The Gray pointers change one bit per write or read and d is shorter
than either period, and two writes of ``restart`` are at least 6 ring cycles
apart, far longer than the core needs to see one toggle.

Range
~~~~~

With ``clk_core`` at 1.0 GHz the two answer waits are the binding limits.
``clk_ring`` must lie between 98 MHz (Tr = 10.2 ns) and 143 MHz (Tr =
7.0 ns), which is a ratio ``clk_core`` / ``clk_ring`` from 7.0 to 10.2. The
nominal 100 MHz lies 2% inside the slow end. For another ``clk_core`` the
same inequalities apply with d fixed in nanoseconds, so the range narrows
as the core clock gets faster.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two splats on one pixel, at any spacing
     - applied in arrival order by the buffer update rules; the pipeline
       forwards the newer result, so spacing has no effect
   * - splat and resolve on one SRAM macro
     - they use different buffers and never interact; the order of their
       accesses is free
   * - history load and resolve on one address
     - resolve reads the finished word first, the load writes after it
   * - ring write to a staging register and the core's copy of the
       committed set
     - independent: the copy reads the committed set, which changes only
       between acknowledges
   * - commit while a commit is pending
     - waits for the acknowledge, then copies the staging set as it is then
   * - descriptor written to a full queue
     - discarded, ``overflow`` set
   * - descriptor with an unexpected tile number
     - discarded, ``desc_dropped`` set
   * - beats on a stream whose domain is in reset
     - not accepted (``tready`` low); outputs invalid
   * - read while a response is being sent
     - parsed and acted on, but its forwarded bytes are dropped
   * - restart while not halted
     - ignored

Scan
----

``scan_en`` is 0 in functional mode. In shift mode both clocks run at 100 MHz
and the 16 chains shift from ``scan_in`` to ``scan_out``; 15 chains hold
``clk_core`` flops and chain 15 holds the ``clk_ring`` flops. The chains are
inserted after synthesis, so the RTL ties ``scan_out`` low.
