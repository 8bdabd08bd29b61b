Boomslang-ME interface specification
====================================

Boomslang-ME searches each 16x16 field macroblock of a second field against
four reference fields and returns one motion vector per reference, together
with explicit weighted-prediction parameters at the end of each field. This
document gives everything that is seen at the ports and in the registers of
the top level ``boomslang`` and of the hardened partition
``search_partition``. It is written so that you can verify the design from it
alone. The reference model in ``tb/`` implements exactly the rules below.

Conventions
-----------

* All core-domain ports are sampled and driven on the rising edge of
  ``core_clk``, ring ports on the rising edge of ``ring_clk``.
* A transfer on a valid/ready stream takes place at a rising edge at which
  both valid and ready are 1. While valid is 1 and ready is 0, the sender must
  hold valid and the data stable.
* Pixels are 8-bit unsigned luma samples. Pixel *j* of a 128-bit beat is held
  in bits ``[8j+7:8j]``, so the lowest bits carry the leftmost pixel.
* Motion vectors are in quarter samples of the field, two's complement.
  Horizontal offsets *h* and vertical offsets *v* of the search are in whole
  pixels and field lines.
* Reference *k* (0 to 3) is the field *k+1* fields before the current one.
  References 0 and 2 have the opposite parity of the current field,
  references 1 and 3 the same parity.
* There are four channels, numbered 0 to 3. Each channel is an independent
  sequence of fields. A field is 1920 pixels wide, so a macroblock row holds
  120 macroblocks (columns 0 to 119).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.1 GHz in functional mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, may be asserted at any time
   * - ``ring_clk``
     - in
     - 1
     - 
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, may be asserted at any time
   * - ``recon_valid``
     - in
     - 1
     - core
     - reconstruction beat valid
   * - ``recon_ready``
     - out
     - 1
     - core
     - reconstruction beat accepted; driven by a register
   * - ``recon_data``
     - in
     - 128
     - core
     - 16 pixels of one window line
   * - ``recon_tag``
     - in
     - 16
     - core
     - destination and flags of the beat, see below
   * - ``cur_valid``
     - in
     - 1
     - core
     - current-block beat valid
   * - ``cur_ready``
     - out
     - 1
     - core
     - current-block beat accepted; driven by a register
   * - ``cur_header``
     - in
     - 1
     - core
     - 1 on the header beat of a packet
   * - ``cur_data``
     - in
     - 128
     - core
     - header, or one row of 16 pixels
   * - ``result_valid``
     - out
     - 1
     - core
     - result word valid; driven by a register
   * - ``result_ready``
     - in
     - 1
     - core
     - result word taken
   * - ``result_data``
     - out
     - 64
     - core
     - result word; driven by a register
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring word valid
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring word valid; driven by a register
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - ring word; driven by a register
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 17
     - both
     - scan chain inputs; chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - both
     - scan chain outputs

In functional mode ``scan_en`` must be 0. The scan ports are present in the
RTL; ``scan_out`` is driven 0 there and the chains are stitched in the layout.

Reconstruction stream
---------------------

Each beat carries 16 pixels of one line of one slot of a search window.
``recon_tag`` holds:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[1:0]``
     - channel
     - channel of the window
   * - ``[3:2]``
     - reference
     - reference field *k*
   * - ``[4]``
     - half
     - 0 for offsets -32 to -1, 1 for offsets 0 to +31
   * - ``[9:5]``
     - line
     - window line, 0 to 30
   * - ``[11:10]``
     - slot
     - window slot, 0 to 3
   * - ``[12]``
     - last
     - last beat of a window update
   * - ``[13]``
     - sum
     - add the beat's pixels to the reference sum
   * - ``[14]``
     - field
     - field sequence bit of the field that the update serves
   * - ``[15]``
     - start
     - first beat of a row-start update

The beat is written to partition ``2*reference + half``. Its pixels are
written to line ``line`` of slot ``slot`` of the window of channel
``channel``.

Windows
~~~~~~~

Each partition keeps one window per channel: 31 field lines by 64 pixels,
as four slots of 16 pixels that form a ring. For a macroblock in row *y*,
window line *l* is field line ``16y - 8 + l``. The 16 pixels of reference
column block *b* (pixels ``16b`` to ``16b+15``) are stored in slot ``b mod 4``.
For a macroblock in column *x*, half 0 reads blocks ``x-2`` to ``x`` and half 1
reads blocks ``x`` to ``x+2``. Pixels outside the field are padded by the sender.

Window updates
~~~~~~~~~~~~~~

A window update is every beat that one macroblock of one channel needs in one
partition. Its beats are sent in any order, except that the first beat of a
row-start update carries ``start`` and the last beat of every update carries
``last``. Later beats of a row-start update may carry ``start`` as well.

* The first macroblock of a row (column 0) has a row-start update: the three
  blocks that it reads, 93 beats. For half 0 these are blocks -2, -1 and 0,
  for half 1 blocks 0, 1 and 2.
* Every later macroblock *x* has a one-block update of 31 beats: block *x*
  for half 0, block *x+2* for half 1.

A partition pairs the *n*-th packet of a channel with the *n*-th update of that
channel, counting from reset.

Sender contract
~~~~~~~~~~~~~~~

The top has no buffer beyond the two-entry input buffers, so the sender must
keep these rules. A sender that breaks them can stop both streams for good.

1. Window updates are sent in the packet order of the macroblocks that they
   serve, one update per macroblock and partition. Updates of one macroblock
   for different partitions may be sent in any order, and their beats may be
   interleaved.
2. A packet is never held back until a window beat of a later macroblock has
   been accepted. The two streams must be driven independently, or the packet
   must be sent first.
3. The ``sum`` bit is set on exactly one delivery of each pixel that lies in
   the field (lines 0 to field height - 1, columns 0 to 1919), and on no beat
   that holds padding.
4. After a core reset, each channel restarts at the first macroblock of a row,
   with a row-start update and the matching packet.

Steering rule
~~~~~~~~~~~~~

For each partition *p* and channel *c* the top counts the updates that it has
forwarded completely, *U*, and the searches that the partition has reported
finished, *S* (local bests returned on ``best_``). The beat at the head of the
input buffer goes to its partition when:

* it carries ``start`` and ``U == S``, so every slot is free; or
* it does not carry ``start`` and ``U <= S + 1``, because a one-block update
  overwrites the slot of the block that only macroblock ``x-2`` still read.

Otherwise the beat waits and every later beat waits behind it. A beat that has
been forwarded is never lost.

After a core reset, the top discards beats for each pair of partition and
channel until that pair's first beat with ``start``. Discarded beats are
accepted on ``recon_ready`` and set ``STATUS.recon_dropped``.

Latency
~~~~~~~

A beat accepted at rising edge 0, when its gate allows it, is written into the
window macros at edge 3. A search read whose address the macros capture at
edge 4 or later returns the new pixels. The specification's limit is 5.

Current-block stream
--------------------

A packet is a header beat (``cur_header`` = 1) followed by 16 row beats
(``cur_header`` = 0), which hold rows 0 to 15 of the current macroblock.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[1:0]``
     - channel
     - channel of the macroblock
   * - ``[8:2]``
     - column
     - macroblock column *x*, 0 to 119
   * - ``[14:9]``
     - row
     - macroblock row *y*, 0 to 63
   * - ``[15]``
     - parity
     - parity of the current field, 0 top, 1 bottom
   * - ``[16]``
     - field end
     - last macroblock of the field
   * - ``[17]``
     - sequence
     - field sequence bit, toggled by the sender at each field of a channel
   * - ``[23:18]``
     - 
     - must be 0
   * - ``[24+22k+11 : 24+22k]``
     - pmvx *k*
     - predicted horizontal vector of reference *k*, 12-bit signed
   * - ``[24+22k+21 : 24+22k+12]``
     - pmvy *k*
     - predicted vertical vector of reference *k*, 10-bit signed
   * - ``[127:112]``
     - 
     - must be 0

The top takes a header of channel *c* from its two-entry input buffer only
when:

* in every partition, the channel's buffer that the packet will use is free,
  which means that the partition has finished the search of the channel's
  packet before the previous one; and
* fewer than four accepted macroblocks still wait for their motion words to
  be queued.

The 16 row beats after it leave that buffer without condition; ``cur_header``
is ignored on them. At the port, ``cur_ready`` can be 0 between a header and
its rows. A beat with ``cur_header`` = 0 outside a
packet is accepted, dropped, and sets ``STATUS.cur_dropped``. After a core
reset the top therefore discards row beats until the next header.

Search
------

Each partition serves one reference *k* and one half. For each macroblock it
evaluates 512 candidates: horizontal offsets ``h = base + 8g + i`` with
``base`` = -32 for half 0 and 0 for half 1, group *g* 0 to 3, lane *i* 0 to 7,
and vertical offsets *v* from -8 to +7. The SAD of a candidate is

``SAD(h, v) = sum over r, j in 0..15 of |cur[r][j] - ref[16y + r + v][16x + j + h]|``

where ``ref[line][column]`` is the reference field as written into the window
(padding included). The candidate index is ``(v + 8) * 32 + g * 8 + i``, which
is also the search order.

The candidate's vector is ``mvx = 4h`` and ``mvy = 4v + c``, where the parity
correction *c* is +2 for references 0 and 2 when the current field is a top
field (parity 0), -2 for references 0 and 2 when it is a bottom field, and 0
for references 1 and 3. Its distance from the predicted vector of reference
*k* is ``d = |mvx - pmvx_k| + |mvy - pmvy_k|``.

The local best of the partition is the candidate with the lowest SAD; among
equal SADs the one with the lowest *d*; among those the lowest index.

Partition pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - register
   * - 0
     - read address: bank and current-store addresses, group, row, offset, valid
   * - 1
     - the macros capture the address
   * - 2
     - read data: 256 window bits and 128 current bits
   * - 3
     - aligned pixels: 23 reference pixels and the current row
   * - 4
     - pixel copies towards the difference lanes
   * - 5
     - 128 absolute differences
   * - 6
     - four partial sums per candidate
   * - 7
     - row SAD per candidate
   * - 8
     - accumulated SAD per candidate, cleared at row 0

A read whose address register is loaded at edge 0 updates the accumulated SAD
at edge 8. The specification's limit is 9.

Writes against reads
~~~~~~~~~~~~~~~~~~~~

All six macros are single-port. A window or current-store write always wins.
When a write reaches the partition's input register, the read that the read
address register holds in that cycle is cancelled and issued again in the next
cycle, so no read is lost and the results do not depend on when writes arrive.
A window write and a current-store write in the same cycle are both performed.

Macroblock results
------------------

For each macroblock and reference *k*, the top takes the local bests of
partitions ``2k`` (half 0) and ``2k+1`` (half 1), forms their vectors as above,
and computes for each

``cost = lambda_c * (bits(mvx - pmvx_k) + bits(mvy - pmvy_k))``
and ``total = SAD + cost``,

where ``lambda_c`` is the channel's ``LAMBDA`` register and ``bits(e)`` is the
length of the signed Exp-Golomb code of *e*: with ``u = 2e - 1`` for ``e > 0``
and ``u = -2e`` otherwise, ``bits(e) = 2 * floor(log2(u + 1)) + 1``.
The winner is the half with the lower total; among equal totals the one with
the lower distance *d*; among those half 0.

The top returns four motion words per macroblock, for references 0, 1, 2 and 3
in that order, and returns the macroblocks in packet order.

.. list-table:: Motion word (kind 0)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - ``[63:62]``
     - kind
     - 0
   * - ``[61:60]``
     - channel
     - 
   * - ``[59:58]``
     - reference
     - *k*
   * - ``[57]``
     - half
     - half of the winner
   * - ``[56]``
     - parity
     - from the header
   * - ``[55]``
     - sequence
     - from the header
   * - ``[54:48]``
     - column
     - *x*
   * - ``[47:42]``
     - row
     - *y*
   * - ``[41:32]``
     - mvx
     - 10-bit signed
   * - ``[31:24]``
     - mvy
     - 8-bit signed
   * - ``[23:17]``
     - 
     - 0
   * - ``[16:0]``
     - total
     - SAD plus cost, unsigned

Weighted prediction
-------------------

The top keeps two banks of sums per channel, selected by the field sequence
bit. The current sum of bank *f* adds every pixel of each row beat of a packet
whose header has sequence *f*, for rows with ``16y + r`` below
``FIELD_HEIGHT``. The reference sum of reference *k* in bank *f* adds every
pixel of each forwarded recon beat with ``sum`` = 1 and ``field`` = *f*.

When the results of a macroblock whose header has ``field end`` = 1 have been
queued, the top computes for each reference *k* in order, with ``S`` the
current sum and ``R`` the reference sum of bank *f*, and
``N = 1920 * FIELD_HEIGHT``:

* if ``R = 0``: weight 64, offset 0, and the zero flag set;
* otherwise ``weight = min(127, floor((128*S + R) / (2*R)))`` and, with
  ``n = 64*S - weight*R``,
  ``offset = sign(n) * floor((2*|n| + 64*N) / (128*N))``, limited to -128
  to +127.

The log2 weight denominator is 6. The sums of bank *f* are taken and cleared when the calculation starts. The
top then queues four weight words, for references 0 to 3, directly after that
macroblock's motion words. Each ``WEIGHT`` register is written as its weight
word is queued, and the channel's bit in ``STATUS.weights_ready`` is set after
the fourth.

Software reads a channel's ``WEIGHT`` registers and then clears its
``weights_ready`` bit. A field end that finds that bit still set overwrites the
channel's ``WEIGHT`` registers all the same, and also sets the channel's bit in
``STATUS.weights_overrun``, so that software that read late can tell that it
lost a field's weights. A ring write that clears ``weights_ready`` in the cycle
of the field end's set counts as clearing it first: that field end sets
``weights_ready`` again and leaves ``weights_overrun`` as it was.

A recon beat tagged with field *f* that is summed after the calculation of
bank *f* has started counts towards the next field that uses bank *f*. Because
updates are sent in packet order, every beat of a field arrives before its
last macroblock's results.

.. list-table:: Weight word (kind 1)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - ``[63:62]``
     - kind
     - 1
   * - ``[61:60]``
     - channel
     - 
   * - ``[59:58]``
     - reference
     - *k*
   * - ``[57]``
     - zero
     - the reference sum was 0
   * - ``[56]``
     - 
     - 0
   * - ``[55]``
     - sequence
     - *f*
   * - ``[54:16]``
     - 
     - 0
   * - ``[15:8]``
     - weight
     - 8-bit signed, 0 to 127
   * - ``[7:0]``
     - offset
     - 8-bit signed

Result stream
-------------

Result words leave in the order in which they are queued. ``result_valid``
and ``result_data`` come from registers. While ``result_ready`` is 0 the word
is held. Back-pressure propagates: results queue in the top, then the partitions
stop after the macroblocks that they hold, then headers and window beats wait.
No word is lost or repeated.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. Words travel in frames of
exactly two words on consecutive cycles with valid set: a command word and a
data word. A cycle with ``ring_in_valid`` = 0 ends any partial frame. A request
for this node so cut off is dropped. A forwarded word that has already left is
not recalled; one that still waits behind a response when its frame is cut off
is dropped.

.. list-table:: Command word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - ``[15]``
     - write
     - 1 write, 0 read
   * - ``[14]``
     - response
     - 0 on a request, set by the target node
   * - ``[13]``
     - error
     - set by the target node when the access failed
   * - ``[12:8]``
     - hop
     - number of nodes to pass before the target
   * - ``[7:0]``
     - address
     - register address

The node handles each frame as follows:

* A response (``response`` = 1) is forwarded unchanged.
* A request with ``hop`` not 0 is forwarded with ``hop`` decreased by 1.
* A request with ``hop`` = 0 is for this node. The node performs the access
  in the core register file and then sends the frame with ``response`` = 1,
  ``hop`` = 0, ``error`` as below, and as data word the read value, or the
  write data of a write.

A forwarded word normally appears on ``ring_out`` one cycle after it was on
``ring_in``. A response leaves as two consecutive words, starting in a cycle in
which no forwarded frame is being sent, and at most 16 ring cycles after its
command word arrived. A word that arrives while the response is being sent
waits one cycle, and forwarded words keep that extra cycle of delay until the
input has a cycle without a word to forward (an idle cycle, or a word that this
node takes). Frames are never split or mixed. The ring master keeps at most one request for this node
outstanding. A request for this node that arrives while an access is still
pending is forwarded at once as a response with ``error`` = 1, its data word
unchanged, and nothing done. An access is pending until its response's command
word has left: a request whose command word arrives while that word is on
``ring_out`` is refused, and one that arrives with the response's data word is
served. The 16-cycle bound holds when the master sends whole frames and leaves
at least one idle cycle between frames while a response is pending; after a
cut-off frame it needs two idle cycles.

The access has ``error`` = 1 and no effect when the address is not in the
map, when a write names a read-only register, or when the core domain is in
reset. The response then carries the write data of a write, and 0 for a
read.

Core registers
~~~~~~~~~~~~~~

All registers are 16 bits; unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x00``
     - ``IDENT``
     - RO
     - ``0x4D45``
     - block identifier
   * - ``0x01``
     - ``FIELD_HEIGHT``
     - RW
     - 540
     - ``[9:0]`` field height in lines
   * - ``0x02``
     - ``STATUS``
     - W1C
     - 0
     - ``[3:0]`` weights_ready per channel, ``[4]`` cur_dropped,
       ``[5]`` recon_dropped, ``[9:6]`` weights_overrun per channel
   * - ``0x04`` + *c*
     - ``LAMBDA``\ *c*
     - RW
     - 4
     - ``[7:0]`` cost factor of channel *c*
   * - ``0x10`` + 4\ *c* + *k*
     - ``WEIGHT``\ *c*\ *k*
     - RO
     - ``0x4000``
     - ``[15:8]`` weight, ``[7:0]`` offset of channel *c*, reference *k*

Where the two domains meet on one register:

* ``STATUS``: when the core sets a bit in the same cycle as a ring write clears
  it, the bit stays set. This holds for ``weights_overrun`` too.
  ``cur_dropped`` and ``recon_dropped`` are set at the edge at which the
  dropped beat leaves its two-entry input buffer.
* ``LAMBDA``\ *c*: the merge reads it when it starts a macroblock. A write
  takes effect for the macroblocks whose merge starts after it, and the four
  words of a macroblock always use one value.
* ``FIELD_HEIGHT``: read for every row beat that is summed and when a field
  end's calculation starts. Change it only while no channel has a field under
  way: after the last weight word of each channel's field and before any row
  beat of its next field.
* ``WEIGHT``: a read returns the old or the new value of a field end that
  occurs at the same time, never a mix of the two bytes.

The ``weights_overrun`` field is made by a metal-only change of the routed
1.1 GHz top (the ECO ``overrun``), and in gates in the 1.25 GHz grade. A
1.1 GHz top built without that change, the base, reads 0 in ``STATUS[9:6]``
and ignores writes to those bits. Everything else is the same in all three:
the weight words on the result stream, the latencies and the throughput in
cycles.

Search partition ports
----------------------

Every port of the partition is registered inside it, and every output comes
from a register. The partition accepts every beat; the top's steering and
header rules keep it from being overrun.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``half``
     - in
     - 1
     - strap: half served
   * - ``reference``
     - in
     - 2
     - strap: reference served
   * - ``win_valid``
     - in
     - 1
     - window beat
   * - ``win_channel``
     - in
     - 2
     - channel
   * - ``win_line``
     - in
     - 5
     - window line
   * - ``win_slot``
     - in
     - 2
     - window slot
   * - ``win_last``
     - in
     - 1
     - last beat of an update
   * - ``win_data``
     - in
     - 128
     - 16 pixels
   * - ``cur_valid``
     - in
     - 1
     - current-block beat
   * - ``cur_header``
     - in
     - 1
     - header beat
   * - ``cur_data``
     - in
     - 128
     - header or row, as at the top
   * - ``best_valid``
     - out
     - 1
     - one cycle per finished macroblock
   * - ``best_channel``
     - out
     - 2
     - channel of the macroblock
   * - ``best_sad``
     - out
     - 16
     - SAD of the local best
   * - ``best_index``
     - out
     - 9
     - candidate index of the local best
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs

The partition receives every packet (header and rows) and the window beats of
its own reference and half. It keeps two packets per channel, alternating
between buffer 0 and 1 from reset, and searches macroblocks in packet order.
The search of a macroblock starts when its 16 rows are stored and its window
update is complete. ``best_valid`` marks the end of its search, in packet
order. The partition searches a macroblock in at most 1024 read cycles plus
one cycle for each write that arrives during the search, and starts the next
one at most 16 cycles after the last read of the previous one when it is
ready.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - memory
     - macro
     - organization
   * - window bank 0 to 3
     - ``fakeram_256x64``
     - bank *b* holds the 64-bit word columns *w* (8 pixels, 0 to 7 across the
       window) with ``w mod 4 = b``, at address ``{channel, line, w div 4}``
   * - current store left, right
     - ``fakeram7_128x64``
     - left holds pixels 0 to 7 of a row, right pixels 8 to 15, at address
       ``{channel, buffer, row}``

A window beat for slot *s* writes word columns ``2s`` and ``2s+1``, in two
banks in one cycle.

Resets
------

``core_rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer in their
own domain, so assertion and release both take effect two to three edges after
the pin changes. Inside the logic every reset is synchronous.

The synchronized core reset reaches the partitions through a pipeline of
registers. The top's own core logic stays in reset until the last stage of that
pipeline has released, so it never leaves reset before a partition does.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - core alone
     - Every core register, every partition and all core-domain state return to
       their reset values: stream buffers, windows' pairing counts, packets,
       results, sums, ``FIELD_HEIGHT``, ``STATUS``, ``LAMBDA`` and ``WEIGHT``.
       Words in flight on the three streams are lost. ``recon_ready``,
       ``cur_ready`` and ``result_valid`` are 0 from at most four edges after
       ``core_rst_n`` falls until the top's logic leaves reset, which is at
       most 8 edges after ``core_rst_n`` rises; ``recon_ready`` and
       ``cur_ready`` are then 1 again unless the rules above hold a beat. The ring keeps running; a ring
       access while the core domain is in reset ends with ``error`` = 1. The
       ring side sees the core in reset from at most 4 ``core_clk`` edges plus
       3 ``ring_clk`` edges after ``core_rst_n`` falls until at most 8
       ``core_clk`` edges plus 3 ``ring_clk`` edges after it rises. An access
       that meets either change may end either way; the reset undoes the effect
       of one served before it.
   * - ring alone
     - The ring node returns to idle and a frame in flight is lost; a write
       that had reached the core register file may or may not have taken
       effect. ``ring_out_valid`` is 0 from at most four ``ring_clk`` edges
       after ``ring_rst_n`` falls until one edge after it rises. The core
       domain and its registers are not affected.
   * - both
     - Both of the above.

Minimum lengths, long enough for every synchronizer, the partition reset
pipeline and the ring-to-core handshake:

* ``core_rst_n`` low for at least 64 ``core_clk`` cycles and at least 4
  ``ring_clk`` cycles;
* ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles and at least 8
  ``core_clk`` cycles.

Both clocks must run during a reset. A ring frame whose command word arrives
at least 4 ``ring_clk`` cycles after ``ring_rst_n`` rises is served.

Throughput
----------

With four channels interleaved over whole rows and no back-pressure, the
partitions need at most 1100 cycles per macroblock on average: 1024 search
reads, 31 window and 16 current-store writes that each replay one read, and
the turnaround between macroblocks.
