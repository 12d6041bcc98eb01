.. ============================================================================
.. spec.rst
.. Design specification of the BF16 exponent-plane decompressor
.. ============================================================================

====================================
Jishui-DCMP design specification
====================================

1 Design
========

Jishui-DCMP expands compressed BF16 tensors on one memory-side NoC port of a
training accelerator. Compressed chunks enter on a 1,024-bit valid/ready
stream on the west edge, and BF16 values leave on a 1,024-bit valid/ready
stream on the east edge, in chunk order. The block is built on ASAP7 and runs
``clk_core`` at 1.2 GHz (833 ps), the HBM3E pin rate of 9.6 Gb/s divided by 8.

The block is eight identical hardened decoder tiles (``dcmp_tile``) and a top
(``dcmp_top``). The top holds the chunk dispatcher, sixteen SRAM macros that
form one 2 KB ring for each tile, the output collector and the register port.
Each tile has eight decode lanes (``LANES`` = 8), and every lane delivers one
value per cycle, so the block delivers 64 values per cycle. That rate is held
while the coded exponent plane takes 5 bits per value or less.

The ports, registers and chunk format are given in the Jishui-DCMP interface
specification, which this document does not repeat.

2 Algorithm
===========

2.1 Coding
----------

Each exponent byte ``e`` of a BF16 value belongs to one of 16 ranges. Range
``s`` covers ``base[s]`` to ``base[s] + 2^nb[s] - 1``, so ``e = base[s] +
offset`` with an ``nb[s]``-bit offset that is stored uncoded. The range index
``s`` is coded by rANS at 12-bit frequency precision (M = 4096), as in the
Shannonic codec paper, section 4.2, with the range partition of its appendix A.
The paper's table-driven tANS decoder is replaced here by arithmetic rANS, so
that the tables can change with every chunk.

The state ``x`` is 24 bits wide and lies in [2^16, 2^24). One decode step is
the following.

==================  ============================================================
Step                Operation
==================  ============================================================
range search        ``slot = x[11:0]``, ``s`` = the number of ``cum[1..15]`` that are at most ``slot``
multiply-add        ``x' = freq[s] * x[23:12] + slot - cum[s]``
offset              ``offset`` = the next ``nb[s]`` bits of the lane segment
renormalize         while ``x' < 2^16``: ``x' = (x' << 8) | next byte``
reassemble          ``value = {raw[7], base[s] + offset, raw[6:0]}``
==================  ============================================================

Because ``freq[s]`` is at least 1 and ``x[23:12]`` at least 16, ``x'`` is at
least 16 and a step takes at most two bytes. The range search picks ``s`` with
``cum[s] <= slot < cum[s+1]``, and a range whose frequency is 0 is never
picked. The sum of 4096 cannot be held in 12 bits, so a chunk with one range
codes it as 4095 with another range at 1.

The encoder runs the steps backward from the state 2^16, so a lane's four
states are 2^16 again after their sixteenth steps. The reference model
``model/dcmp_model.py`` holds both the encoder and the decoder.

2.2 Parallel decode
-------------------

A chunk holds 4,096 values, split over eight tiles of eight lanes. Each lane
decodes 64 values, with four states interleaved and sixteen steps each. The
value mapping and the sub-stream layout are in sections 3.2 to 3.7 of the
interface specification. The mapping rotates by one tile from beat to beat,
so that a tensor whose columns code unevenly still gives the tiles equal
sub-streams.

3 Throughput budget
===================

At 5 bits per value a sub-stream is 4 words of tables, 6 of states, 32 raw
words and eight lane segments of about 224 bits each (two words), which is
about 58 words. Every word has one reader and is read once. The load on each
shared resource at that rate is given below.

======================================  ==========  ==========  =====
Resource                                Demand      Capacity    Load
======================================  ==========  ==========  =====
Input port, beats per chunk             59          64          92%
Ring write port of a tile, words        58          64          91%
Ring read port of a tile, reads         58          64          91%
Ring space, words resident              106         128         83%
Output port, beats per chunk            64          64          100%
======================================  ==========  ==========  =====

Ring space is counted with the ring released in word order as it is read.
While chunk ``n`` decodes, its header words were already read during chunk
``n-1`` and its raw words are released at one word every two cycles, so a
ring of 128 words holds the remaining lane segments of chunk ``n``, all of
chunk ``n+1`` and the start of chunk ``n+2``. Chunk ``n+1`` is then committed
and parsed well before chunk ``n`` ends. Three descriptor credits cover the
chunk being decoded, the committed chunk and the chunk being written.

The rate falls below 64 values per cycle only when a sub-stream exceeds 63
words, since the header beat takes one input cycle of the 64.

4 Units
=======

4.1 Unit list
-------------

Each unit below is one module in one file. The planned instance counts are
corrected from the first synthesis in the run records.

====================  =====  ============================================================
Unit                  Level  Function
====================  =====  ============================================================
``dcmp_lane``         tile   four interleaved states in a four-stage loop, reassembly, segment window
``dcmp_tables``       tile   two banks of 16 x (``freq`` 12, ``cum`` 13, ``base`` 8, ``nb`` 3) in flops
``dcmp_hdr_parse``    tile   reads tables and states, forms ``cum``, checks the sub-stream
``dcmp_byte_feed``    tile   ring read arbiter, raw-plane buffer, lane segment buffers
``dcmp_tile_out``     tile   output beat register and credit counter
``dcmp_tile_ctrl``    tile   descriptor queue, chunk sequencing, stall, release pointer, gate enables
``dcmp_tile``         tile   port registers and the units above
``dcmp_dispatch``     top    input register, framing, header decode, ring write pointers and credits
``dcmp_ring``         top    one tile's ring, two ``fakeregfile_128x64`` side by side
``dcmp_collect``      top    per-tile output queues, rotation, output register
``dcmp_regs``         top    register port, request/acknowledge crossing, control and status
``dcmp_clk_rst``      top    clock muxes by mode, reset synchronizers and reset pipeline
``dcmp_top``          top    the tiles, rings and units above
====================  =====  ============================================================

Wrappers hold every cell that the kit supplies by name: ``dcmp_ring_ram``
(the macro), ``dcmp_clock_gate`` (``ICGx*`` with ``SE`` on ``scan_en``),
``dcmp_clock_mux`` and ``dcmp_sync`` (two-flop synchronizer whose first stage
is a plain flop).

4.2 Lane loop
-------------

The lane loop has four stages, one for each state of the lane, so each state
passes through every stage once in four cycles.

=====  ===================  ======================================================
Stage  Name                 Work
=====  ===================  ======================================================
1      range search         15 compares of ``slot`` with ``cum[1..15]`` of the state's bank
2      table read           ``freq``, ``cum``, ``base``, ``nb`` of range ``s``, partial products
3      multiply-add         ``x'``
4      renormalize          offset and bytes from the segment window, value, next ``x``
=====  ===================  ======================================================

Every state carries its bank bit around the loop, and each stage reads the
bank that its state names. At a chunk boundary the loop holds both chunks for
three cycles. The next chunk's four initial states wait in a 96-bit
next-state register and enter the loop in the four cycles after the old
chunk's last state. The segment window switches to the new segment when the
first new state reaches stage 4, and the header parser writes a bank only
after the last state that uses it has left the loop. The change of chunk
costs no cycle.

All lanes of a tile advance together. The tile stalls for a cycle when a lane
window lacks 23 bits of its segment (short of the segment's end), the raw
byte is missing, or the tile has no output credit. A stall holds every stage,
and the lane's clock gate is closed for it.

4.3 Byte feed
-------------

The byte feed makes at most one ring read a cycle, for the header parser, the
raw buffer or a lane's segment buffer. It keeps for each reader the address of
its next word and the end of its block, and reads only inside the
chunk's sub-stream. The ring is released in word order: ``ring_rptr`` is the
oldest word that some reader of the current or next chunk has not finished.

4.4 Top
-------

The dispatcher takes beats into a register at the west edge and writes each
tile's word into a column register next to that tile's ring, so a word reaches
its ring two cycles after the beat is taken. It keeps each ring's write
pointer, checks space against ``ring_rptr``, and sends the descriptors once
the chunk is committed. On a discard it restores the write pointers to their
values at the header.

The collector keeps six entries for each tile, placed near the tile's column.
It pops beat ``k`` of a chunk when all eight queues hold a beat, rotates the
eight words so that tile ``t`` lands on group ``(t - k) & 7``, and loads the
output register at the east edge. It counts beats to drive ``out_first`` and
``out_last``.

5 Clocks and modes
==================

5.1 Clocks
----------

The clocks are listed below. Uncertainty is given as hold and setup.

================================  ============================  =========  ================  =====
Clock                             Source                        Period     Uncertainty       Mode
================================  ============================  =========  ================  =====
``clk_core``                      port ``clk_core``             0.833 ns   8 ps, 25 ps       func
``clk_reg``                       port ``clk_reg``              10 ns      8 ps, 300 ps      func
``scan_clk0`` to ``scan_clk3``    ports, rising at 0, 2.5, 5, 7.5 ns   10 ns   8 ps, 300 ps  shift
``clk_core`` (tile)               port ``clk``                  0.833 ns   8 ps, 25 ps       func
``scan_clk`` (tile)               port ``clk``                  10 ns      8 ps, 300 ps      shift
================================  ============================  =========  ================  =====

``clk_reg`` is asynchronous to ``clk_core``. The slow corner is SS (0.63 V,
100 C) and hold is also checked at FF, with 5% OCV and extracted parasitics.

5.2 Modes
---------

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1. ``dcmp_clk_rst`` has one clock mux for each tile column
that selects ``clk_core`` or that column's scan clock, one for the top's core
registers (phase 0) and one for the register domain (phase 0). Column ``p``
holds tiles ``p`` and ``p + 4``. Exactly one clock passes each mux in each
mode.

5.3 Resets
----------

ASAP7 scan flops have no asynchronous reset, so every reset inside the block
is synchronous. Each pin reset passes a two-flop synchronizer in its domain,
and ``test_mode`` holds the result inactive. The core reset then runs through
a pipeline of reset registers of equal depth to every tile, where the tile's
``rst_n`` port register is the last stage, and the top's own core logic takes
its reset from a tap of the same depth. All core logic therefore leaves reset
in the same cycle. No reset register sits behind a clock gate, and every gate
enable is forced on during reset.

6 Clock gating and idle power
=============================

Idle standard-cell power must be 15% of full load or less. Each tile has a
root gate that stops the whole tile when it holds no chunk. A small group on
the ungated column clock wakes it: the port registers for ``rst_n``,
``chk_*`` and ``val_credit``, the descriptor queue, the output credit counter
and the gate enable. Below the root gate each flop group has its own gate. In
the top, the input register, the column registers, each output queue and the
output register are gated by their load enables. Flops and clock buffers are
RVT.

7 Test
======

Scan is full. Every flop except a synchronizer's first stage is a scan flop
(``SDFHx*``, output ``QN``), and every clock gate's ``SE`` follows
``scan_en``. There are 32 chains at the boundary. Chain ``4t + j`` runs from
``scan_in[4t+j]`` through tile ``t``'s chain ``j`` and then through top
segment ``4t + j`` to ``scan_out[4t+j]``. A tile's four chains are balanced to
one flop, and so are the 32 top segments.

Every crossing between phases is from a tile's phase ``p`` to the top's phase
0. Data launched at ``2.5p`` ns is captured at 10 ns, so setup has ``10 -
2.5p`` ns and hold has ``2.5p`` ns less skew, and no lockup latch is needed.

8 Floorplan
===========

8.1 Outline
-----------

The tile is a rectangle at 1.2:1 and 58% utilization, with every pin on the
edge that faces the spine. The top places two rows of four tiles on either
side of a central spine. The north row holds tiles 0 to 3 (R0) and the south
row tiles 4 to 7 (MX), so that all tile pins face the spine. The spine holds
the top logic and the macros. The outline is derived from synthesis in the
run records.

8.2 Spine
---------

1,024 wires cross every vertical cut of the spine, the input words to the
tiles further east plus the output words from the tiles further west. Its
horizontal layers are M2, M4 and M6, and over a macro only M6 remains. In each
column the north tile's macro pair sits on the spine's north edge and the
south tile's pair on its south edge, at different x, so that a vertical cut
crosses at most one pair. With a spine of about 80 um the two 33.6 um pair
bands leave a centre band of about 13 um free of macros. Macros stay upright
(R0 or MY), with pins facing the logic that they serve.

8.3 Pins and layers
-------------------

NoC input pins are spread over the west edge and output pins over the east
edge, on M4 and M6. The register port, ``test_mode``, ``scan_en``, the scan
clocks and the scan pins are on the north edge. Tile signals use M1 to M6 and
the tile's supply pins are on M6. Top signals use M1 to M7, and M8 and M9
carry power only.

8.4 Supply
----------

A bump array at 50 um pitch covers the whole block, alternating VDD and VSS.
The top's M9 and M8 straps run under the bumps, and each bump is given to
sign-off as its pad footprint. Static IR drop must be 3% or less per rail at
1.25 times peak power, which is 2.4% at the workload's own power. The tile
takes 0.4% of that and the top 2.0%, because their drops add. Each macro is
taken as 1.5 mW.

9 Timing budgets
================

The top's port budgets are the specification's: 400 ps outside on the NoC
input, 450 ps on the value output and 4 ns on the register port. The tile's
ports are registered next to their pins, so the tile gives 60% of the period
(500 ps) to the outside on every port, which leaves the top 500 ps for its
wire and repeaters. The ring read path is 240 ps of macro (derated), about 20
um of wire and the tile's input flop.

The ring macros' ``rclk`` and ``wclk`` come from an early tap of the column
clock, about 60 ps ahead of the registers that drive them, so that the
macro's 50 ps hold (55 ps derated) is met by the clock.

10 Verification
===============

The reference model writes the bench's test cases into ``tests/cases/``, with
the words and reads of every sub-stream. The top-level bench ``dcmp_tb`` is
self-checking and runs the cases below.

=============  =================================================================
Run            Purpose
=============  =================================================================
workload       random-exponent chunks at 5 bits per value or less, ``out_ready`` high, ``FIGURE values_per_cycle``
uneven         tensor whose column groups code unevenly, full rate kept
stalls         random ``in_valid`` and ``out_ready``
reset_core     core reset in mid-chunk on input and output, and between chunks
reset_reg      register reset during an access, decoding running
malformed      illegal headers, misplaced ``in_first`` and ``in_last``, bad tables and segments
idle_gaps      gaps of hundreds of cycles, ``out_ready`` low as tiles go idle
boundary       back-to-back chunks whose tables differ in every range
registers      every register, clears and counters
idle           clock running with no chunk, for idle power
shift          ``test_mode`` and ``scan_en`` high with the four phased scan clocks
=============  =================================================================
