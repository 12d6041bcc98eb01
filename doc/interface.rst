.. ============================================================================
.. interface.rst
.. Ports, registers and transfer rules of the decompressor
.. ============================================================================

=====================================
Jishui-DCMP interface specification
=====================================

1 Overview
==========

``dcmp_top`` takes compressed BF16 chunks on a 1,024-bit valid/ready stream
from the NoC and returns the decoded values on a 1,024-bit valid/ready stream
to the tensor buffer, in chunk order. A request/acknowledge register port on
its own clock gives control, status and counters. This document gives every
port and register of ``dcmp_top`` and of the hardened tile ``dcmp_tile``, the
bit-exact chunk format and the outcome of every case in which requests meet on
one resource. It is written to verify from. The decoding algorithm and the
micro-architecture are in the Jishui-DCMP design specification.

2 Top-level ports
=================

2.1 Port list
-------------

The top-level ports are listed below by interface. Every port except the
clocks, resets and ``test_mode`` is synchronous to the clock given in the last
column.

==================  ===  =====  =====  ===============================================
Port                Dir  Width  Edge   Clock and function
==================  ===  =====  =====  ===============================================
``clk_core``        in   1      north  core clock, 1.2 GHz
``rst_core_n``      in   1      north  core reset, active low, asynchronous
``clk_reg``         in   1      north  register port clock, 100 MHz
``rst_reg_n``       in   1      north  register port reset, active low, asynchronous
``in_valid``        in   1      west   ``clk_core``, a beat is offered
``in_ready``        out  1      west   ``clk_core``, the beat is taken
``in_first``        in   1      west   ``clk_core``, header beat of a chunk
``in_last``         in   1      west   ``clk_core``, final beat of a chunk
``in_data``         in   1024   west   ``clk_core``, beat contents
``out_valid``       out  1      east   ``clk_core``, a beat is offered
``out_ready``       in   1      east   ``clk_core``, the beat is taken
``out_first``       out  1      east   ``clk_core``, first beat of a chunk
``out_last``        out  1      east   ``clk_core``, final beat of a chunk
``out_data``        out  1024   east   ``clk_core``, 64 BF16 values
``reg_req``         in   1      north  ``clk_reg``, request
``reg_ack``         out  1      north  ``clk_reg``, acknowledge
``reg_we``          in   1      north  ``clk_reg``, 1 for a write
``reg_addr``        in   8      north  ``clk_reg``, register number
``reg_wdata``       in   32     north  ``clk_reg``, write data
``reg_rdata``       out  32     north  ``clk_reg``, read data
``test_mode``       in   1      north  static, 1 in scan shift
``scan_en``         in   1      north  static in each mode, 1 in scan shift
``scan_clk0`` to 3  in   1      north  shift clocks, 100 MHz, phases 0, 2.5, 5, 7.5 ns
``scan_in``         in   32     north  ``scan_clk<p>``, chain ``c`` on bit ``c``
``scan_out``        out  32     north  ``scan_clk0``, chain ``c`` on bit ``c``
==================  ===  =====  =====  ===============================================

Chain ``c`` starts in tile ``c >> 2``, so ``scan_in[c]`` is shift data taken
on ``scan_clk<p>`` with ``p = (c >> 2) & 3``. Every chain ends in the top, so
every ``scan_out`` bit is launched on ``scan_clk0``. ``scan_out`` is 0 while
``test_mode`` is 0, and follows the chains only while ``test_mode`` is 1.

2.2 Stream transfers
--------------------

A beat moves on a rising edge of ``clk_core`` at which both valid and ready
are 1. The sender may not withdraw or change a beat while valid is 1 and ready
is 0. The block drives ``in_ready`` and ``out_valid`` from registers, and
``in_ready`` may rise while ``in_valid`` is 0. ``in_ready`` and ``out_valid``
are 0 while the core domain is in reset. After ``rst_core_n`` rises they are 0
up to the fourth rising edge of ``clk_core``, and a beat can first be taken at
the fifth.

2.3 Register port transfers
---------------------------

The register port uses a four-phase handshake on ``clk_reg``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and
keeps them stable until ``reg_ack`` is 1. The block raises ``reg_ack`` once
the access is done, and for a read ``reg_rdata`` is valid while ``reg_ack`` is
1. The requester then lowers ``reg_req``, and the block lowers ``reg_ack`` in
a later cycle. A new request may start once ``reg_ack`` is 0. ``reg_rdata`` is
0 while ``reg_ack`` is 0.

An access to a register of the register domain takes two ``clk_reg`` cycles
from ``reg_req`` to ``reg_ack``. An access to a register of the core domain
crosses to ``clk_core`` and back, and takes at most eight ``clk_reg`` cycles
while the core clock runs and ``REG_STATUS.CORE_RESET`` is 0. While
``clk_core`` is stopped, an access to a core register waits for it.

3 Chunk format
==============

3.1 Beats
---------

A chunk is one header beat, with ``in_first`` = 1, followed by ``N`` data
beats, where ``N`` is the largest of the eight sub-stream lengths ``len_t``.
``in_last`` is 1 on the final data beat and on no other beat of the chunk.
The header beat is laid out as follows.

===========================  =======================================
Bits of ``in_data``          Field
===========================  =======================================
``[8t+7 : 8t]``, t = 0 to 7  ``len_t``, words in tile t's sub-stream
``[1023 : 64]``              reserved, ignored
===========================  =======================================

Data beat ``j`` (0 to ``N`` - 1) carries word ``j`` of sub-stream ``t`` on
``in_data[128t+127 : 128t]`` while ``j`` < ``len_t``. Other words are padding
and are not stored.

A header is legal when every ``len_t`` lies between 42 and 128. A chunk is
committed when its final data beat carries ``in_last`` and the header was
legal. Only a committed chunk reaches the tiles, and every committed chunk
gives exactly 64 output beats.

On an idle block with ``out_ready`` at 1, a chunk's first output beat is taken
43 rising edges of ``clk_core`` after the edge that takes its final beat. The
latency grows by one edge for each non-empty lane segment beyond four in the
tile that has the most, so it is 47 edges when a tile has eight.

3.2 Sub-stream
--------------

Tile ``t``'s sub-stream is a sequence of 128-bit words. Bit ``i`` of a block
that spans several words is bit ``i mod 128`` of its word ``i div 128``. The
sub-stream holds four blocks, each starting on a word boundary.

========  =============  =========================================
Words     Block          Contents
========  =============  =========================================
0 to 3    table set      512 bits, laid out in section 3.3
4 to 9    states         32 initial states of 24 bits, section 3.4
10 to 41  raw plane      512 bytes, section 3.5
42 on     lane segments  eight bit streams, section 3.6
========  =============  =========================================

The sub-stream length is ``42 + seg_len[0] + ... + seg_len[7]`` words. The
tile compares it with the ``len_t`` of the header.

3.3 Table set
-------------

The table set ``T`` holds the fields below, each with its least significant
bit at the lower bit index.

===========================  ==============  =================================================
Bits of ``T``                Field           Meaning
===========================  ==============  =================================================
``[12s+11 : 12s]``           ``freq[s]``     frequency of range ``s`` (s = 0 to 15), 0 to 4095
``[192+8s+7 : 192+8s]``      ``base[s]``     first exponent of range ``s``
``[320+4s+2 : 320+4s]``      ``nb[s]``       offset bits of range ``s``, 0 to 7
``[384+8l+7 : 384+8l]``      ``seg_len[l]``  words in lane ``l``'s segment (l = 0 to 7)
``320+4s+3``, ``[511:448]``  reserved        written as 0, ignored
===========================  ==============  =================================================

The sixteen frequencies must add up to exactly 4096. ``cum[s]`` is the sum of
``freq[0]`` to ``freq[s-1]``, so ``cum[0]`` is 0 and ``cum[16]`` is 4096.

3.4 Initial states
------------------

State ``i`` (0 to 3) of lane ``l`` is bits ``[24(4l+i)+23 : 24(4l+i)]`` of
the 768-bit states block. A legal state lies in [2^16, 2^24).

3.5 Raw plane
-------------

The raw plane holds one byte for each value of the tile, ``{sign,
mantissa[6:0]}``. The byte of lane ``l`` in output beat ``k`` is byte ``8k +
l`` of the plane, so raw word ``k >> 1`` serves beats ``2(k>>1)`` and
``2(k>>1)+1``.

3.6 Lane segments
-----------------

Lane ``l``'s segment starts at word ``42 + seg_len[0] + ... + seg_len[l-1]``
and holds ``seg_len[l]`` words, which may be 0. It is a bit stream read from
bit 0 upward. Each decode step of the lane, in decode order, takes
``nb[s]`` offset bits and then 8 bits for each renormalization byte. A field
of ``n`` bits taken at stream position ``p`` is the number whose bit ``m`` is
stream bit ``p + m``. The encoder pads the last word with zeros. A segment
may end in whole words that no step reads.

3.7 Value mapping
-----------------

Value ``v`` (0 to 4095) of a chunk is decoded by tile ``((v >> 3) + (v >> 6))
& 7`` and lane ``v & 7``, as step ``v >> 6`` of that lane. Step ``j`` of a
lane uses the lane's state ``j & 3``. Output beat ``k`` carries values ``64k``
to ``64k + 63``, with value ``64k + m`` on ``out_data[16m+15 : 16m]``. Tile
``t`` therefore supplies bits ``[128g+127 : 128g]`` of beat ``k``, where ``g =
(t - k) & 7``. The rotation gives every tile every column group of a row in
turn, so that the sub-streams have equal lengths on tensors whose rows are a
multiple of 64 values long.

4 Framing, errors and resets
============================

4.1 Input framing
-----------------

The dispatcher is in one of two states. In the table below, a beat is
dropped when it is taken and not stored.

======  =========================================  ================================================================
State   Beat taken                                 Outcome
======  =========================================  ================================================================
search  ``in_first`` = 0                           dropped, ``DROPPED`` counts it
search  ``in_first`` = 1, header legal             header accepted, state data
search  ``in_first`` = 1, header illegal           ``HDR_ERR``, dropped, stays search
data    not final, ``in_first`` = ``in_last`` = 0  stored
data    final, ``in_last`` = 1                     stored, chunk committed, state search
data    final, ``in_last`` = 0                     chunk discarded, ``FRAME_ERR``, state search
data    not final, ``in_last`` = 1                 chunk discarded, ``FRAME_ERR``, state search
data    ``in_first`` = 1                           chunk discarded, ``FRAME_ERR``, beat taken as a header in search
======  =========================================  ================================================================

A header beat that also carries ``in_last`` is illegal. An illegal header is
dropped and counted in ``DROPPED``, and it is not a chunk, so ``ERRORS`` does
not count it. A beat that carries ``in_first`` in state data ends the current
chunk whatever its ``in_last`` says, and is then judged as a header in state
search, so ``in_first`` with ``in_last`` there gives both ``FRAME_ERR`` and
``HDR_ERR``. A discarded chunk
leaves no trace in the rings and gives no output beat, and the chunk that
follows it decodes normally. The dispatcher leaves reset in state search, so
the first chunk after power-up, or after a core reset between chunks, is
decoded.

4.2 Chunk errors inside a tile
------------------------------

A committed chunk always gives 64 beats. The tile sets a status bit, and the
values of that chunk are undefined, in the cases below.

=========================================================  =============
Case                                                       Status bit
=========================================================  =============
the frequencies do not add up to 4096                      ``TILE_ERR``
``42 + sum(seg_len)`` differs from the header's ``len_t``  ``TILE_ERR``
a decode step reads past the end of its lane segment       ``LANE_ERR``
a state after its sixteenth step is not 2^16               ``STATE_ERR``
=========================================================  =============

A step reads past the end of its segment when any bit that it takes lies at
or beyond bit ``128 * seg_len[l]``. The lane then reads zeros, and never reads
a word outside its own sub-stream, so the next chunk decodes normally. A
step takes at most two renormalization bytes, even when the state is still
below 2^16 after them, and a state is kept to 24 bits. A tile whose table
check fails reports ``TILE_ERR`` alone for that chunk, because its frequencies
and segment bounds cannot be trusted.

4.3 Resets
----------

Each domain has its own reset. Both are asserted asynchronously at the pin and
synchronized into their domain by two flops. The registers take their reset
values by the fourth rising edge of their clock after the pin falls, and leave
reset by the fourth rising edge after it rises. Until the reset has reached
them, the ports keep the values that they had, so a reset must be held for at
least eight cycles of its clock. ``test_mode`` holds both inactive.

A core reset alone returns every core register to its reset value, drops all
chunks in flight and empties the rings. ``in_ready`` and ``out_valid`` are 0
throughout. A chunk whose output was cut short shows ``out_first`` on the next
output beat without a ``out_last`` before it. After the reset the dispatcher
is in state search, so the sender's next header is taken.

A register reset alone returns ``reg_ack`` and ``reg_rdata`` to 0, ends any
access in progress and leaves the core running. A write whose handshake a
register reset cut short may or may not take effect. The first request after
the reset ends is served normally. A request raised while the register reset
is held is acknowledged only after the reset ends, and is then served
normally.

The register port reaches the core registers over a link that either reset
takes down. The link comes up again only after both domains have left reset,
and until then ``REG_STATUS.CORE_RESET`` is 1. Other than an access that the
core domain served before its reset, no access to a core register is
acknowledged while the core domain is in reset or the link is down. Such an
access waits and is served once the link is up, so that a write takes effect
and a read returns the value after the reset. With both clocks running, it is
acknowledged at most twelve ``clk_reg`` cycles after the later reset pin
rises. An access that meets a core reset after the core domain served it is
acknowledged with that result, and its write is then undone by the reset.
Any other access that meets a core reset is served once after it. No
power-up state and no order of the two resets makes the core domain serve an
access that the requester did not raise.

5 Registers
===========

5.1 Register map
----------------

The registers are given below. ``reg_addr`` is the register number. A read of
an unlisted number returns 0, and a write to it or to a read-only register has
no effect. A read of ``CLEAR`` returns 0. Bits that the table does not list
read 0, and writes to them have no effect.

======  ==============  ======  ======  ===========  ==================================
Number  Name            Access  Domain  Reset        Contents
======  ==============  ======  ======  ===========  ==================================
0x00    ``ID``          RO      reg     0x4443_0801  ``{"DC", lanes, version}``
0x01    ``REG_STATUS``  RO      reg     0x0000_0001  bit 0 ``CORE_RESET``
0x04    ``CTRL``        RW      core    0x0000_0000  bit 0 ``PAUSE``
0x05    ``STATUS``      RO      core    0x0000_0000  error bits, section 5.2
0x06    ``CLEAR``       WO      core    none         1 clears that bit of ``STATUS``
0x08    ``CHUNKS_IN``   RO      core    0            chunks committed
0x09    ``CHUNKS_OUT``  RO      core    0            chunks whose last output beat left
0x0A    ``DROPPED``     RO      core    0            beats dropped in state search
0x0B    ``ERRORS``      RO      core    0            chunks discarded or flagged
======  ==============  ======  ======  ===========  ==================================

Counters are 32 bits wide and wrap. ``REG_STATUS.CORE_RESET`` is 1 while the
link of section 4.3 is down. It rises at most three ``clk_reg`` cycles after
``rst_core_n`` falls and stays 1 until the link is up again, so every core
reset shows for at least two ``clk_reg`` cycles, even one shorter than a
``clk_reg`` period. A register reset also takes the link down, so the bit
reads 1 after it until the link is up.

``CTRL.PAUSE`` stops the dispatcher from accepting a header. A chunk whose
header the dispatcher accepted before ``PAUSE`` took effect is taken to its
end. Any other header that the port has taken waits in the block, with at most
two data beats behind it, until ``PAUSE`` is cleared. ``in_ready`` is 0 in
state search while ``PAUSE`` is 1, and inside a chunk it is 1 in every other
cycle at most, so that it is 0 in the cycle after the chunk's final beat is
taken.

5.2 Status bits
---------------

``STATUS`` holds sticky error bits. A bit is set by its event and cleared only
by a write of 1 to the same bit of ``CLEAR`` or by a core reset. An event in
the same cycle as the clear leaves the bit set.

===  =============  =====================================================
Bit  Name           Set by
===  =============  =====================================================
0    ``HDR_ERR``    an illegal header (section 4.1)
1    ``FRAME_ERR``  a misplaced ``in_first`` or ``in_last`` (section 4.1)
2    ``TILE_ERR``   a tile's table check (section 4.2)
3    ``LANE_ERR``   a read past a lane segment (section 4.2)
4    ``STATE_ERR``  a final state check (section 4.2)
8    ``BUSY``       not sticky: 1 while a chunk is in the block, below
===  =============  =====================================================

A chunk is in the block from the cycle after the port takes its header until
its last output beat leaves, or until the dispatcher discards it. A header
that waits in the port counts, with the data beats taken behind it, as when
``CTRL.PAUSE`` holds the dispatcher in state search. A beat with ``in_first``
counts as a header until the dispatcher judges it, so an illegal header sets
``BUSY`` only until it is dropped. A data beat taken in state search is
dropped and does not set ``BUSY``. A read of ``STATUS`` shows each of these
changes at most three ``clk_core`` cycles after it.

``ERRORS`` counts each chunk discarded by section 4.1, and each committed
chunk that set bit 2, 3 or 4 in any tile, once.

5.3 Ordering
------------

Register accesses are served one at a time, in order. A read of a counter
returns a value that the counter held during the access. A read of
``STATUS`` after a write to ``CLEAR`` returns the state after the clear. A
write to ``CTRL`` takes effect before ``reg_ack`` rises.

An event reaches its counter or ``STATUS`` bit within the delays below, in
``clk_core`` cycles up to the rising edge at which the register takes it. A
read shows the event when its access reaches the core domain after that edge,
and the access crosses as section 2.3 describes.

===============================================================================  ================================  ======
Event                                                                            Counted from the edge that takes  Cycles
===============================================================================  ================================  ======
``DROPPED``, ``HDR_ERR``, ``FRAME_ERR``, ``CHUNKS_IN``, a discard in ``ERRORS``  the beat that causes it           7
a chunk in ``CHUNKS_OUT``                                                        the chunk's last output beat      2
a tile's flag in ``STATUS`` (bits 2 to 4)                                        the chunk's last output beat      0
a flagged chunk in ``ERRORS``                                                    the chunk's last output beat      2
===============================================================================  ================================  ======

A dispatcher event takes four cycles unless a header that ends a chunk
(section 4.1) causes it or lies ahead of it in the block. The first row holds
while neither the beat nor one ahead of it waits in the block for ring space,
a descriptor credit or the end of ``PAUSE``. A tile's flag is set earlier than
the table gives when ``out_ready`` holds the chunk's last beats back.

6 Tile ports
============

6.1 Port list
-------------

``dcmp_tile`` is hardened once and placed eight times. Its ports face the
spine, and each is registered inside the tile next to its pin. The tile's
``clk`` is ``clk_core`` in mode ``func`` and its column's scan clock, named
``scan_clk`` at the tile, in mode ``shift``.

==============  ===  =====  ===================================================================
Port            Dir  Width  Function
==============  ===  =====  ===================================================================
``clk``         in   1      column clock
``rst_n``       in   1      synchronous reset, active low
``ring_ren``    out  1      ring read enable
``ring_raddr``  out  7      ring read address
``ring_rdata``  in   128    ring read data, one cycle after the request
``ring_rptr``   out  8      release pointer, the oldest word still in use
``chk_valid``   in   1      one-cycle pulse, a committed chunk
``chk_base``    in   7      ring address of the chunk's word 0
``chk_len``     in   8      the chunk's ``len_t``
``chk_done``    out  1      one-cycle pulse, a chunk finished and its entry freed
``val_valid``   out  1      an output beat
``val_data``    out  128    eight values, lane ``l`` on bits ``[16l+15:16l]``
``val_credit``  in   1      one-cycle pulse, a collector entry freed
``sts_error``   out  3      pulses with ``chk_done``: ``TILE_ERR``, ``LANE_ERR``, ``STATE_ERR``
``scan_en``     in   1      scan shift enable, also the clock gates' test enable
``scan_in``     in   4      chain inputs
``scan_out``    out  4      chain outputs
==============  ===  =====  ===================================================================

6.2 Tile transfer rules
-----------------------

The ring is read synchronously. When ``ring_ren`` is 1 at the tile's pins in
cycle ``c``, the word at ``ring_raddr`` is on ``ring_rdata`` at the pins in
cycle ``c + 1``, and the tile's input register holds it in cycle ``c + 2``.
``ring_rdata`` holds its last value while ``ring_ren`` is 0. ``ring_rptr`` counts words modulo 256, and ring address
``ring_rptr[6:0]`` is the oldest word the tile may still read. The dispatcher
writes a word only where it keeps 128 words between its own write pointer and
``ring_rptr``.

The tile holds up to three chunk descriptors, the chunk being decoded among
them. The dispatcher keeps a count of three credits for each tile, takes one
when it accepts a header and returns it with the tile's ``chk_done`` or when
the chunk is discarded. It takes a header only while every tile has a credit.

The collector has six entries for each tile. The tile keeps a count of six
credits, takes one for each ``val_valid`` and gets one back for each
``val_credit``. A tile sends the beats of a chunk in order, and of chunks in
the order of their descriptors.

The collector returns ``val_credit`` for a beat three cycles after its
``val_valid`` at the earliest. An output beat is on ``out_data`` with
``out_valid`` five cycles after the last of its eight tile beats arrived on
``val_valid``, as long as ``out_ready`` has stayed high.
