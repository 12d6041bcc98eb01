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

Figures from the implementation name the make target that produced them. The
flow targets work in ``build/flow/dcmp_tile`` and ``build/flow/dcmp_top``, and
``make ci-flow`` adds the constraint checks on the tile's global placement.
Each figure is that of the last run of its target and
changes when the target runs again. A figure that no run has produced yet is
marked as not measured yet.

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

3 Tile
======

3.1 Lane loop
-------------

The lane loop has four stages, one for each state of the lane, so each state
passes through every stage once in four cycles and the lane gives one value a
cycle. The work of each stage is given below.

=====  =========================================================================
Stage  Work
=====  =========================================================================
1      Compares ``slot = x[11:0]`` with ``cum[1..15]`` of the state's bank and
       selects ``s`` one-hot. Recodes ``x[23:12]`` into six radix-4 Booth
       digits, with bit 23 as a seventh row that is never negative.
2      Reads ``freq``, ``cum``, ``base`` and ``nb`` of range ``s``. Reduces the
       seven Booth partial products of ``freq``, the correction row of the
       negative digits and ``slot`` from nine rows to three in a carry-save
       tree. The inverted ``cum[s]`` passes on as a fourth row.
3      Reduces the four rows to two and adds them with a carry-in of one, which
       completes ``-cum[s]``, to form ``x'``. The renormalization flags
       ``x' < 2^16`` and ``x' < 2^8`` are formed beside the adder from the two
       rows and the carries into bits 8 and 16.
4      Takes the 23-bit field at the window position. Its low ``nb[s]`` bits
       are the offset, and the next one or two bytes renormalize ``x'`` when
       the flags call for them. Forms the value and the next ``x``, and
       advances the window.
=====  =========================================================================

Stage 2 reads the frequencies from a copy of its bank held in flops, because
they feed the multiplier. The copy reloads when the bank of stage 2 changes or
when the header parser writes the bank that it holds. The check of a state's
last step against 2^16 completes a cycle after stage 4, and a lane reports
``LANE_ERR`` and ``STATE_ERR`` to the control two cycles after the step.

When stage 4 takes a step, the eight values load the tile's ``val_data``
register, and ``val_valid`` is 1 in the next cycle.

3.2 Chunk change
----------------

The control keeps one tag for each stage, shared by all lanes, with the step
number (0 to 63) and the chunk's two-bit sequence number. Bit 0 of the
sequence number selects the table bank, so consecutive chunks use the two
banks in turn, and stages 1 and 2 read the bank that their own tag names.

Each lane has a 96-bit next-state register for the next chunk's four initial
states. The header parser writes it in three 32-bit pieces as the state words
arrive, and starts a chunk only when the register is empty. The new states
enter stage 1 in four successive cycles once every stage holds a step of the
last round (60 to 63) or nothing, so the first new state follows the old
chunk's last state without a gap. The register is empty again when the fourth
state enters. The window switches to the new segment when the first new state
reaches stage 4. The parse of chunk ``n+1`` starts only after the states of
chunk ``n`` have entered, so it overwrites the bank of chunk ``n-1`` only
after that chunk's last state has left the loop. The change of chunk costs no
cycle.

3.3 Segment window
------------------

Each lane reads its segment through a window of two 32-bit units and a 5-bit
position. A step takes at most 23 bits, seven offset bits and two bytes, from
the 23-bit field at the position. When a step carries the position past the
first unit, the second unit becomes the first and the next 32-bit piece from
the lane's buffer fills the second. At a change of segment, the first 64 bits
of the new segment load both units at once. A lane reads zeros past the end of
its segment, and a step that needs bits beyond that end sets ``LANE_ERR``.

3.4 Stall rule
--------------

All lanes of a tile advance together. The control decides a cycle ahead
whether stage 4 may take its next step, and holds every stage for a cycle
when that step cannot complete. That is the case when a lane's window would
hold fewer than 23 bits after the current step while its segment still has
words, when the raw word of the beat is not in the raw buffer, or when the
tile has no output credit. The change of segment itself, when stage 3 holds
step 0 of a new chunk, waits until every lane whose new segment is not empty
holds the first word of it, because the windows load from that word in the
cycle of the change. Each lane repeats the
decision from the same inputs, so that its hold register sits beside the
registers that it stops. A stall closes the lanes' loop gates.

3.5 Byte feed and read IDs
--------------------------

The byte feed makes at most one ring read a cycle. Its readers are the header
parser, a raw buffer of twelve words and, for each lane, two lead-word registers
and a buffer of two words. Each lane word carries the tag of its chunk. Each
reader keeps the address of its next word and the words left in its block,
and reads only inside the chunk's sub-stream, with each lane segment cut at
the sub-stream's end. The raw buffer fetches the 32 raw words of a chunk in
order.

A lane fetches the first and then the second word of its next segment into
its two lead-word registers as soon as the parser has published that chunk's
bounds, whatever its current segment still holds. At the change of segment
the window loads the first word's low 64 bits, its high 64 bits move to a
half-word register that the window reads next, and the second word is
copied into the two-word buffer, into the slot that the window reads after
the half word. Both lead-word registers are then free for the segment after.
A 128-bit word lasts about five steps of 23 bits, less than a read asked for
at the change takes when several lanes ask at once, so both words must be
held before the change. Only the first word holds the change (section 3.4).
A second word that has not arrived by then is owed to the new segment. It
is asked for ahead of every other lane request and is written to its slot
when it lands.

The two-word buffer holds a segment from its third word on. It fetches the
next segment's third word once the current segment is fully fetched, and no
other word of that segment before the change, so that a slot is free for the
copy. It asks while its segment has words left and fewer than two words are
held, on the way or owed. A request is a register, so it rests for a cycle
after a grant or a change of segment. Words of the old segment, unread words
at its end among them, are dropped at the change.

A lane runs low when no word of its current segment is ahead, or when its
one word ahead is down to its last piece. A lane whose segment has five words
or more averages 10 bits a step or more and can take 23 bits a cycle, so it
runs low already at two pieces. Two pieces and the window cover the five
cycles from the request register to a new word. The grant goes, in this
order, to the raw buffer when it holds or awaits fewer than three words, a
lane running low or owed its second word, other lanes in their current
segment, the parser, a lane without the first word of its next segment, a
lane without the second, a lane whose buffer has no word of its next
segment, the raw buffer, and the other lanes. Within a class the lowest lane
wins. First words rank above second words, so that no change of segment
waits for a first word behind another lane's second.

With 63-word sub-streams the tile reads 63 words in the 64 cycles of a chunk.
The ring holds a chunk's segments until the chunk ends, so it holds the next
chunk complete only about 30 cycles into the chunk, and the parser's ten
reads and the lanes' lead words of the next segment fall into the last 35
cycles or so. Early in the chunk every buffer is full and the port would
idle for about three cycles. The raw buffer of twelve words takes those
cycles, so that it stays above its low mark while the header reads and
lead words crowd the end of the chunk, and the lanes' current words are
not held back by its low requests. The rates of the bench runs are given in
section 6.1.

Each read carries an ID with the reader's kind, the lane, the chunk tag and,
for a lead word, whether it is the second, through three registers that
follow the read. The arbiter grants the read in
cycle ``i``. In cycle ``i+1`` the read is on the ``ring_ren`` and
``ring_raddr`` pins with the first ID register, in cycle ``i+2`` its word is
on ``ring_rdata`` with the second, and in cycle ``i+3`` the word is in the
tile's input register with the third, which routes it to its reader. The
second ID register opens the input register's clock gate. A lane word whose
tag belongs to a segment that the lane has left is dropped on arrival.

3.6 Descriptors, release and completion
---------------------------------------

The descriptor queue holds three entries of ring start and length on the
ungated column clock, loaded from the ``chk_*`` port registers. The start
carries a wrap bit, which toggles when a base falls below the previous
chunk's end. The head entry is the chunk being decoded, and two indices point
at the entries that the parser and the raw buffer work on.

The ring is released in word order. ``ring_rptr`` moves on the events below.

=================================================  =========================================
Event                                              ``ring_rptr``
=================================================  =========================================
the head chunk is parsed and the one before it     advances over the ten header words
has finished
stage 4 takes the second beat of a raw word        advances by one word
the head chunk finishes                            moves to the chunk's start plus ``len_t``
=================================================  =========================================

A raw word finished in the cycle in which the chunk before finishes is
released a cycle later, so that ``ring_rptr`` shows that chunk's end exactly.
Lane fetches of a chunk stop a cycle after its last step, so no read of its
words reaches the pins after their release.

Let the last step of a chunk leave stage 4 in cycle ``c``. Its lane flags have
arrived by cycle ``c+2``, when its entry is freed and the release pointer
moves to its end. ``chk_done``, ``sts_error`` and that ``ring_rptr`` are on
the pins in cycle ``c+4``, three cycles after the chunk's last ``val_valid``.

4 Top
=====

4.1 Dispatcher
--------------

The dispatcher takes beats into a two-entry skid at the west edge. The free
entry loads the input bus on every cycle in which ``in_ready`` is 1, and only
a taken beat moves the write pointer, so the entries' clock gates follow
registers alone and the input pins reach nothing but the entry flops and the
skid pointers. The oldest entry moves into a head register beside the skid
whenever the head is empty or its beat leaves. It carries the beat's flags
and the result of the header check made on the entry, so the framing judges
the head from registers in one cycle.

A legal header is accepted only while every tile has a descriptor credit and
``CTRL.PAUSE`` is 0, and it takes one credit from every tile. A data beat is
stored when every tile that still needs a word has space, which means fewer
than 128 words between the tile's write pointer and its ``ring_rptr`` as seen
through two registers. Each tile keeps its room, credit and last-word flags as
registers, formed one cycle ahead from its own pointer, count and credit, and
the framing takes the AND of the eight. On a discard the write pointers
return to their values at the header and the credits come back.

``in_ready`` is set for the next cycle only when the skid keeps a free entry
even if a beat is taken in the present one, so ``in_valid`` is not in its
cone. The head takes a new entry in the cycle in which its beat leaves, so
with two entries the port stays open in every cycle while the head moves,
and closes for a cycle only behind a head that waits. While ``CTRL.PAUSE`` is 1, ``in_ready`` falls after every cycle in which
it was 1, and stays 0 while the framing is in state search or a beat with
``in_last`` waits in the skid or the head. A beat taken in one cycle is seen
by the control only in the next, so an open port in every other cycle is what
lets it close behind a chunk's final beat.

A stored beat reaches its ring through two registers for each tile. The
transport register takes the tile's word and write address from the head
whenever the head holds a beat, with a write flag that only a stored word
sets. The column register beside the ring takes them from there, so the
word and its address reach the ring together. Both run at most about half
the die in a cycle. The descriptor takes the same path. One cycle after the
commit a carry register of each tile loads the chunk's base and length, and
the tile's descriptor register loads them from there. The dispatcher's
latencies are given below, in cycles after the beat is taken.

================================================  =======
Event                                             Cycle
================================================  =======
beat in the skid                                  1
beat in the head, judged there                    2 or later
word in the transport register                    judgement + 1
``ring_wen`` and the word at the ring             judgement + 2
commit counted (``event_commit``)                 judgement + 1
``chk_valid``, ``chk_base``, ``chk_len``          judgement + 3
================================================  =======

A tile therefore gets its descriptor one cycle after the last word of the
chunk is written into its ring. The dispatcher's own write pointer runs two
cycles ahead of the ring, which only makes its room check stricter. A
tile's ``chk_done`` returns its credit after two registers.

The registers that the floorplan places by name are listed below. The
names are those of the synthesized netlist, where ``T`` is the tile. A data
or descriptor register named with ``_n`` holds its value inverted, because
the scan flops have an inverted output only and each copy then loads from
the last one's output without an inverter.

==================  ==========================================================
Place               Registers
==================  ==========================================================
input pins          ``gen_entry[*].gen_slice[*].slice_q``
beside the skid     ``gen_head[*].head_n``, ``gen_head[*].head_select``
halfway to ring T   ``gen_tile[T].transport_data``, ``transport_addr``,
                    ``transport_write``, ``transport_rst_n``, ``carry_valid``,
                    ``carry_base``, ``carry_length``
beside ring T       ``gen_tile[T].column_data_n``, ``column_addr_n``,
                    ``column_wen_n``, ``column_rst_n``
at tile T's pins    ``gen_tile[T].descriptor_valid_n``, ``descriptor_base_n``,
                    ``descriptor_length_n``, ``rptr_column``, ``done_column``,
                    ``error_column``
==================  ==========================================================

4.2 Collector
-------------

The collector keeps a queue of six 128-bit entries for each tile, beside that
tile's column, and sends beat ``k`` of a chunk when all eight queues hold a
beat and the output stage has a free place. The pop is decided at one
control point, which is placed near the middle of the spine, and every
stage after it starts and ends at a register, so that no path crosses more
than about half the die in a cycle. With the pop decided from all eight
queues and broadcast in the same cycle, and the head words rotated straight
into the output registers at the east edge, those paths missed setup at SS
by up to 177 ps in R34. A beat whose last tile word arrives on
``val_valid`` in cycle ``V`` moves as below while ``out_ready`` is high.

=====  ============================================================================
Cycle  Step
=====  ============================================================================
V      the queue's entry under the write slot takes ``val_data``
V+1    the queue's push flag reaches the control, which registers the pop decision
       when every queue will hold a beat in the next cycle and a credit is free
V+2    the decision loads a pop register and a ``val_credit`` register at each
       queue
V+3    each queue drives ``val_credit``, pops, and loads the entry under its read
       slot into its transport register through the six-way read multiplexer
V+4    the rotation takes the transport registers into the pin register or the
       skid at the east edge
V+5    ``out_valid`` is 1 with the beat on ``out_data``
=====  ============================================================================

The control counts each queue's fill from the queue's registered push flag
and from its own decisions, so that it knows one cycle ahead whether every
queue will hold a beat. ``val_credit`` is driven in the cycle of the pop,
three cycles after ``val_valid``, as the tile's credit loop requires
(section 6.3), so six entries still hold every beat in flight.

The transport register holds each tile's 128 bits unrotated and is placed
between the tile's column and the east edge, so that neither the wire into
it nor the one out of it crosses more than about half the die. The rotation
selects for group ``g`` the transport word of tile ``(g + k) & 7`` in three
levels of 1, 2 and 4 groups, so that tile ``t`` lands on group
``(t - k) & 7``. Each group keeps its own count of ``k``, advanced by the
transport's valid flag of its tile, and each 32-bit slice of a group loads
its own copy of the count. A select line therefore serves the 32 bits of one
slice and never runs from one counter across the die.

The output stage is the pin register, which drives ``out_data``,
``out_valid``, ``out_first`` and ``out_last`` from flops with no logic after
them, and a skid of four places behind it. Every beat that reaches the
output stage is written into the skid's next place, whatever ``out_ready``
says. The pin register, when free or being taken, loads the skid's oldest
place, or the rotation's beat straight when the skid holds nothing older; a
beat that passes straight through is written and read in the same cycle,
so the skid stays empty. ``out_ready`` reaches no clock gate: because its
outside budget is 450 ps (section 6.4), it only selects, on the D side of
the pin register, between the next word and the word held, and steers the
output stage's pointers. The skid's and the pin register's clock gates open
on registered state (a beat arriving, or the skid holding one).
``out_first`` and ``out_last`` come from a count of the beats that arrive:
each beat is tagged first or last as it arrives, its tags wait in the skid
beside it, and the flags load with the beat under the same decision as the
data.

Five credits cover the pin register and the four places, so a beat reaches
a full skid only in a cycle in which the pin register takes the oldest
place: that place is read before the clock edge and written at it.

Each 32-bit slice of the pin register keeps its own copy of the arrival flag,
the pin valid flag, the one-hot skid pointers and the skid's empty flag. The
copies follow the same rules as the control's registers, which drive the pin
flags, and every clock gate and select of a slice is driven from its own
copies. The write pointer moves with every arrival and the read pointer with
every load of the pin register. The skid becomes empty when a load without
an arrival moves the read pointer onto the write pointer, so no count of the
skid is kept.

``out_ready`` enters every register behind it at the last gate, and these
gates are kit cells placed as drawn. Each quarter of a slice has a pair
of decision gates, an AO21 for the load and an OA21 for its complement
from ``out_ready``'s inverse, each driving at most 13 multiplexers. Every data
bit, read pointer bit, empty flag and frame flag is an AOI22 multiplexer
between the value loaded and the value held, both from registered state
with the reset folded in, so these registers hold their values inverted.
The valid flags are one OA21 each. The flow buffers ``out_ready`` as a tree
of its own along the east edge (section 10.2).

Output credits are counted at the control. A pop decision takes a credit, and
a beat that leaves the pin register returns it through a register at the east
edge, which the control counts in the next cycle. A credit is therefore busy
for five cycles (the decision, the local pop, the transport, the pin register
and the return), and the five places of the output stage keep one beat a
cycle. The registers of the collector are listed below by place.

=================================================  ==============  ==================================
Register                                           Place           Contents
=================================================  ==============  ==================================
``gen_queue[t].gen_entry[e].entry_data``           queue ``t``     six entries of 128 bits
``gen_queue[t].write_slot``, ``read_slot``         queue ``t``     one-hot slot pointers
``gen_queue[t].push_q``                            queue ``t``     push flag to the control
``gen_queue[t].pop_q``, ``credit_q``               queue ``t``     local pop and ``val_credit``
``gen_queue[t].queue_rst_n``                       queue ``t``     reset copy
``gen_fill[t].occupancy``                          control         fill of queue ``t``, 0 to 6
``credit_count``                                   control         free output credits, 0 to 5
``pop_decision``                                   control         the pop decision
``control_rst_n``                                  control         reset copy
``relay_pop``                                      on the way      the decision, for the output stage
``gen_carry[t].gen_slice[s].carry_n``              transport       128 bits of tile ``t`` inverted
``gen_carry[t].carry_valid``                       transport       the transport holds a new beat
``gen_rotate[g].rotate_beat``                      rotation        ``k`` modulo 8 for group ``g``
``gen_rotate[g].gen_slice[s].slice_beat``          rotation        copy of ``k`` for each slice
``arrive``                                         output stage    a beat reaches the output stage
``gen_skid[e].gen_slice[s].skid_q``                output stage    four skid places, 32 slices each
``skid_write``                                     output stage    one-hot write pointer
``control_n``                                      output stage    read pointer, empty flag, pin flags
``arrive_beat``                                    output stage    index of the next beat to arrive
``skid_first``, ``skid_last``                      output stage    frame flags of each skid place
``credit_return``                                  output stage    a beat left the pin register
``event_chunk_out``                                output stage    a chunk's last beat left
``output_rst_n``                                   output stage    reset copy
``gen_pin[s].pin_n``                               pins            ``out_data`` inverted, 32 slices
``gen_pin[s].slice_arrive``, ``slice_write``       pins            copies of arrival and write pointer
``gen_pin[s].state_n``                             pins            copies of read pointer and empty flag
``gen_pin[s].valid_n``                             pins            copy of pin valid
``gen_pin[s].pin_rst_n``                           pins            reset copy of the slice
``out_valid_n``                                    pins            ``out_valid``
=================================================  ==============  ==================================

4.3 Register port
-----------------

The register port registers each request on ``clk_reg`` and answers ``ID``
and ``REG_STATUS`` in the register domain. Every other listed register is
reached in the core domain through two-flop synchronizers on the request and
the acknowledge, with the address and data held still by the handshake. Four
slots pair the tiles' completions with their chunk, so that ``ERRORS`` counts
a flagged chunk once, when the last tile has reported it.

The core side serves a request only while its link flag ``link_fresh`` is
clear. The flag is set while the core reset or the register reset pin,
synchronized to ``clk_top``, is active, and meanwhile the core samples the
register side's ``link_toggle`` into ``toggle_base``. The register side
inverts ``link_toggle`` in every ``clk_reg`` cycle in which it sees the link
down, and the core clears the flag on any change of the toggle after both
resets have ended. A reset lasts longer than the toggle's synchronizer, so a
toggle value from before the resets cannot bring the link up.

The register side sees the link down while the synchronized flag or the
synchronized core reset pin is active. The pin covers the time before
``clk_core`` has run through the core reset, when the flag is undefined. While
the link is down the register side raises no new request, and a request
already raised stays up across a core reset. The core serves such a request
once after the reset. If it served the request before the reset, its served
flag, which has no reset, keeps it from serving the request again, and the
core acknowledges it from that flag once the link is up. An acknowledge that
was on its way when the core reset began completes the access, even while
the core domain is still in reset.

``BUSY`` is formed on the core side from the framing's open chunk, a header
that waits in the skid or the head, the commit in its cycle and the count of
committed chunks whose last output beat has not left.

5 Units
=======

5.1 Unit list
-------------

Each unit below is one module in one file. The cell and flop counts are those
of synthesis, from the statistics ``reports/asap7/*/base/synth_stat.txt`` of
``make tile-synth`` and ``make top-synth``. A unit's count includes its clock
gates. The tile's units are given first.

==================  ===========================================================  ======  =====
Unit                Function                                                     Cells   Flops
==================  ===========================================================  ======  =====
``dcmp_lane``       eight lanes, each with its loop, window and checks           29,508  2,952
``dcmp_byte_feed``  ring read arbiter, read IDs, raw buffer, lane buffers        12,040  2,994
``dcmp_tables``     two banks of ranges in flops, frequency copy of stage 2      4,540   1,320
``dcmp_hdr_parse``  header reads, ``cum`` sums, table check, segment bounds      1,086   277
``dcmp_tile_ctrl``  descriptor queue, loop tags, stall, release pointer          825     123
``dcmp_tile_out``   output beat register and credit counter                      431     132
``dcmp_tile``       port registers, root and read gates                          366     166
tile                                                                             48,796  7,964
==================  ===========================================================  ======  =====

The top's units follow. The counts leave out the eight tiles and the sixteen
macros. The rings' cells are the ties of the macros' write masks, and the
top's own cells are port buffers and a tie.

==================  ===========================================================  ======  ======
Unit                Function                                                     Cells   Flops
==================  ===========================================================  ======  ======
``dcmp_collect``    per-tile output queues, rotation, output register and skid   23,114  8,345
``dcmp_dispatch``   input skid, framing, write pointers, column registers,       9,051   3,732
                    credits and descriptors
``dcmp_regs``       register port, crossing, control, status and counters        1,559   333
``dcmp_clk_rst``    clock muxes by mode, reset synchronizers and pipeline stage  24      5
``dcmp_ring``       eight rings of two ``fakeregfile_128x64`` side by side        16      0
``dcmp_top``        the tiles, rings and units above                             33      0
top                                                                              33,797  12,415
==================  ===========================================================  ======  ======

The dispatcher of section 4.1, with its head and transport stages, has not
been through ``make top-synth`` yet. The counts below come from Yosys alone
(``synth``, ``dfflibmap`` and ``abc -D 833`` on the kit's RVT Liberty at SS),
once for the dispatcher on its own and once for the top with the tile and
the ring macro as black boxes. The top's own logic grows by 2,437 cells, so
the 38,626 of ``make top-synth`` (R31) become about 41,100, under the limit of
45,000.

==============================================  ==========  ==========
Synthesis                                       Before      After
==============================================  ==========  ==========
dispatcher alone, cells                         8,516       10,963
dispatcher alone, flops                         3,767       6,050
top, the dispatcher's cells                     8,440       10,833
top, all cells, a tile or macro counting one    36,606      39,043
==============================================  ==========  ==========

Wrappers hold every cell that the kit supplies by name. ``dcmp_ring_ram``
holds the macro, ``dcmp_clock_gate`` an ``ICGx1_ASAP7_75t_R`` with ``SE`` on
``scan_en``, and ``dcmp_clock_mux`` an ``AO22x2_ASAP7_75t_R`` with an
``INVx2_ASAP7_75t_R`` on its select. ``dcmp_sync`` is a two-flop synchronizer
whose first stage is a plain ``DFFHQNx1_ASAP7_75t_R`` with its input
inverted, since the kit flop has only ``QN``.

5.2 Sizes against the estimate
------------------------------

The first estimate put a tile at 26,000 instances and the top's own logic at
15,000. Synthesis gives 48,796 and 33,797, and the sizes are corrected to the
synthesized figures. The estimate counted the decode logic and left out the
storage that the chunk format and the rates fix. In the tile that is the lane
buffers of two words each (2,048 flops), the raw buffer of twelve words (1,536),
the two table banks with the frequency copy (1,320), the 128-bit ring input
and output registers, and eight lanes with a 12 by 12 Booth multiplier each
(3,624 to 3,721 cells a lane). In the top it is the collector's queues (6,144
flops), its transport register (1,024), its pin register and skid (5,120),
the input skid (2,052), the dispatcher's head register (1,024), its
transport and column registers (1,088 each) and the three mux levels of the
1,024-bit rotation. The later synthesis of ``make ci-flow`` gives a tile of 49,178 cells
and 8,038 flops. With the raw buffer of ten words, ``make tile-synth`` gives
51,742 cells and 8,820 flops. With each lane's first-word and half-word registers
(section 3.5) it gives 55,890 cells and 10,462 flops (commit 31fa6cf). With the
second-word registers and the copy into the buffer it gives 62,923 cells and
11,615 flops (commit e30ec49), which fill 75.3% of the frozen outline, and
with the raw buffer of twelve words 63,770 cells and 11,871 flops (commit
4befa33), which fill 76.4%.

6 Sizes and margins
===================

6.1 Throughput budget
---------------------

The model's workload case codes 16 chunks at 4.81 bits per value on average,
counting the initial states. Its sub-streams have 58 words, one of them 59,
made of 4 table words, 6 state words, 32 raw words and eight lane segments of
two words. Every word has one reader and is read once, so reads equal words.
The read-once check of section 11.3 holds every bench run to this. The load
on each shared resource is given below, from the case's summary
``tests/cases/workload.info`` that ``model/gen_cases.py`` writes.

=============================================  ==========  ========  ==========
Resource                                       Demand      Capacity  Load
=============================================  ==========  ========  ==========
Input port, beats per chunk                    59 to 60    64        92% to 94%
Ring write port of a tile, words per chunk     58 to 59    64        91% to 92%
Ring read port of a tile, reads per chunk      58 to 59    64        91% to 92%
Ring space, words resident at a chunk's start  106 to 108  128       83% to 84%
Output port, beats per chunk                   64          64        100%
=============================================  ==========  ========  ==========

The input port sets the limit. A chunk takes one header beat and as many data
beats as its longest sub-stream, so the block keeps 64 values per cycle while
every sub-stream has 63 words or fewer. The bench measures 64.00 values per
cycle on its workload and uneven runs, in the last sign-off function run of
the tile (``signoff run signoff/dcmp_tile.toml`` with the lock, design and
bench groups).

The rate cases of section 11.1 hold the bound at the change of chunk. In
``rate_pair`` the 62-word sub-streams take all their lane words from two
lanes of each tile, which read a word every six or seven cycles up to the
change. The raw buffer's twelve words (section 3.5) keep it at 64.00 values
per cycle.

6.2 Ring space
--------------

While chunk ``n`` decodes, its header words are already released, its raw
words go at one word every two cycles and its lane segments go at its end.
With the input running ahead, the ring holds at chunk ``n``'s start the raw
words and segments of chunk ``n`` and all of chunk ``n+1``, which is the
demand in the table above. Chunk ``n+1`` is then committed and parsed well
before chunk ``n`` ends.

6.3 Credits
-----------

The dispatcher keeps three descriptor credits for each tile. They cover the
chunk being decoded, a committed chunk waiting and the chunk being written.
With the shortest sub-streams of 42 words the ring holds three chunks, and
the credits hold back a fourth header until the first chunk finishes.

A tile keeps six output credits, one for each collector entry. A credit is
taken in the cycle in which the control lets stage 4 take a step, the beat
goes out on ``val_valid`` two cycles later, and the collector writes the
entry at the end of that cycle. With ``out_ready`` high, the collector's
control counts the entry in the next cycle and registers the pop decision,
and the queue pops and drives ``val_credit`` two cycles after that, three
cycles after ``val_valid`` (section 4.2). The tile registers ``val_credit``,
and the decision of the following cycle counts it. A credit is therefore busy
for six cycles, and six credits keep one beat per cycle. Full rate needs
``val_credit`` back at the tile pin within three cycles of ``val_valid``.
With one cycle more, six credits give six beats in seven cycles.

6.4 Port budgets
----------------

The top's port budgets are those of the block's specification limits, counted
outside the block. They are 400 ps on the NoC input, 450 ps on the value
output and 4 ns on the register port. In mode ``func`` the scan pins take 400
ps like the NoC input, on ``scan_in`` and on ``scan_out``, because sign-off
wants an outside budget on every output of that mode, although the tester
strobes ``scan_out`` only in mode ``shift``.

Every tile port has a register next to its pin, so a path inside the tile is
that register's clock-to-output, or a short wire and its setup. The tile
keeps 40% of the period for this and gives 60% (500 ps) to the outside on
every port, counted from the registers' mean clock arrival. That outside
share holds the top's register or ring macro, the spine wire and the
repeaters. On the ring read path the macro's clock-to-output takes 240 ps of
it (218 ps with the 10% derate of a macro that has a typical view only),
which leaves 260 ps for the wire to the tile pin. In mode ``shift`` the tile
gives the same 60% of the 10 ns scan period to the outside.

6.5 Reset latency
-----------------

A pin reset reaches the core registers in four edges of ``clk_core``. The
synchronizer takes two, the pipeline stage takes the third, and the registers
take their reset values at the fourth. They leave reset at the fourth edge
after the pin rises, where ``in_ready`` rises, so the first beat is taken at
the next edge (interface specification, section 2.2). The register domain has
no pipeline stage, so its registers follow at the third edge of ``clk_reg``. A
reset must be held for eight cycles of its clock, as the interface
specification requires.

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

The clocks are listed below. Uncertainty is given as hold and setup.

==============================  =====================  ========  ============  =====
Clock                           Source                 Period    Uncertainty   Mode
==============================  =====================  ========  ============  =====
``clk_core``                    port ``clk_core``      0.833 ns  8 ps, 25 ps   func
``clk_reg``                     port ``clk_reg``       10 ns     8 ps, 300 ps  func
``scan_clk0`` to ``scan_clk3``  ports, rising at 0,    10 ns     8 ps, 300 ps  shift
                                2.5, 5 and 7.5 ns
``clk_core`` at the tile        port ``clk``           0.833 ns  8 ps, 25 ps   func
``scan_clk`` at the tile        port ``clk``           10 ns     8 ps, 300 ps  shift
==============================  =====================  ========  ============  =====

``clk_reg`` is asynchronous to ``clk_core``. The register crossings and the
pin resets are bounded to one core period and have no hold check. The slow
corner is SS (0.63 V, 100 C), where synthesis and placement also run, and
hold is also checked at FF (0.77 V, 0 C), with 5% OCV and extracted
parasitics. The ring macro has a typical view only, so its delays and checks
carry 10%.

7.2 Modes and clock muxes
-------------------------

In mode ``func`` ``test_mode`` and ``scan_en`` are 0, and in mode ``shift``
both are 1. ``dcmp_clk_rst`` has six clock muxes, each a ``dcmp_clock_mux``,
because the kit has no clock mux cell. ``test_mode`` is static in each mode,
so the select needs no glitch guard. The muxes pass the clocks below, and
exactly one clock passes each mux in each mode.

============================  ======================================  ============  ===============
Mux                           Output and loads                        ``func``      ``shift``
============================  ======================================  ============  ===============
``u_column_mux`` of column p  ``clk_column[p]``, tiles p and p + 4    ``clk_core``  ``scan_clk<p>``
                              and the read clocks of their rings
``u_top_mux``                 ``clk_top``, the top's core logic and   ``clk_core``  ``scan_clk0``
                              the ring write clocks
``u_regs_mux``                ``clk_regs``, the register domain       ``clk_reg``   ``scan_clk0``
============================  ======================================  ============  ===============

7.3 Ring clocks
---------------

Each ring macro takes ``wclk`` from ``clk_top`` and ``rclk`` from its tile's
column clock. The macro's hold of 50 ps (55 ps derated) is met by the clock.
Each ring pair's write clocks hang on a buffer of their own off the nearest
point of the top's trunk, delayed to arrive 75 ps ahead of the registers
that write them (63 to 79 ps in the scratch sessions of section 7.4).

Each ring pair's read clocks hang on a buffer of their own off the column
clock, delayed to trail the tile's clock pin by 265 ps at SS, which is the
tile's mean insertion less 100 ps. Two checks bound that lag. The macro's
read data (218 ps typical, 196 ps with the early derate) must change after
the tile's ``ring_rdata`` registers, one tile insertion behind the pin,
have taken the previous word, which needs a lag of about 200 ps or more.
The tile's read address, launched by port registers one insertion behind
the pin, must meet the macro's 55 ps hold, which needs a lag of about
330 ps or less. With the read clocks on the column clock itself, hold at
the read data failed at 10,508 endpoints (run table, section 2.10).

7.4 Clock trees
---------------

Both levels build their trees of LVT ``BUFx12``, ``BUFx8`` and ``BUFx4``
(the top's column clocks run on ``BUFx16f`` repeaters), with clock wires
estimated on M5, and repair timing at SS and hold at FF once
the tree is built and the port budgets count from it. The tile's root gate
sits at the centre of its registers, 50 um from the clock pin, and its wake
group stays on the ungated clock. At the tile's tree stage the registers see
the clock pin 361 to 418 ps late at SS (mean 391 ps) and 199 to 240 ps late
at FF, and the port registers lie within 49 ps of each other at SS. Once
routed and extracted (R15), the insertion is 340 to 395 ps at SS (mean
363 ps) and 183 to 227 ps at FF, with the port registers within 53 ps at SS.

A tile's registers trade data with the top's registers and ring macros, so
the top's registers must see the clock about one tile insertion delay after
the tile pins. The stock tree builder balances a tile pin as if it were a
register, so the top builds a tree of its own (Jishui-DCMP run table,
sections 2.8, 2.10 and 2.15). A trunk of BUFx12 runs from the top
multiplexer along the spine to the dispatcher, register port and collector
regions, the tree builder buffers only the nets below the region taps, and
the gated branches are then balanced with delay buffers in front of their
gates. Each column clock runs on repeaters to a buffer at the centre of its
two tile pins and four ring read clocks.

The balancing aims at one target, set once: the 90th percentile of the
branch means, or the latest tile pin plus the tile's insertion of 365 ps if
that is later, with the difference taken up or given back at the trunk
root. Every later pass brings each branch, column clock and ring clock back
to that target, so the tile pins lead the top's registers by the routed
tile's mean insertion at SS. A target measured again in every pass rose by
about 50 ps a pass.

The routed top's ECO moves a branch later where its registers miss setup
as they capture or hold as they launch, by giving buffers of its delay
chain their regular-Vt twins. One buffer moves the registers below it by
about 7.1 ps at SS and 2.5 ps at FF, and no wire changes. A branch moves
only as far as the hold where its registers capture and the setup where
they launch allow, at every corner of both modes (run record 2.48). The
pin registers behind ``out_ready`` take most of these moves, since the
slices farthest from the port have the longest path from it and the most
hold.

7.5 Reset tree
--------------

ASAP7 scan flops have no asynchronous reset, so every reset inside the block
is synchronous. ``rst_core_n`` enters a two-flop synchronizer on ``clk_top``
and ``rst_reg_n`` one on ``clk_regs``, and ``test_mode`` holds each result
inactive. The synchronized core reset goes to the ``rst_n`` port of all eight
tiles, where the tile's ``rst_n`` port register is the pipeline stage, and to
the top's copies of that stage on ``clk_top``. Each of the collector's eight
queues, the collector's control, its output stage, the dispatcher's control,
each of its eight transport groups, each of its eight column groups and the
core side of the register port has a copy of its own beside its loads, 28
registers in all, so that no reset net crosses the die
in the cycle in which it acts (run record 2.22). Tiles and top therefore
leave reset on the same edge. The register domain takes its synchronizer's output directly. Two
more synchronizers bring each reset pin into the other domain for the
register port's link, ``rst_core_n`` on ``clk_regs`` and ``rst_reg_n`` on
``clk_top``, and ``test_mode`` holds them inactive too.

Every clock gate in front of registers with a reset is forced open during
reset. The register port's crossing fields (``cross_write``,
``cross_address`` and ``cross_wdata``) and the core's read value
(``core_value``) have no reset. The fields load only in the cycle in which the
register side raises a request, and the read value only in the cycle in which
the core serves one. Each therefore holds still through a reset of either
domain while the other domain may sample it, and a read never returns a value
that its register did not hold.

8 Clock gating and idle power
=============================

Idle standard-cell power must be 15% of full load or less. It is not
measured yet. Each tile has a root gate that stops everything but a wake
group on the ungated column clock. The wake group holds the ``rst_n``,
``chk_*`` and ``val_credit`` port registers, the descriptor queue, the output
credit counter and the root gate's enable. The enable is on while the queue
holds or receives a descriptor, or while a read, a beat or ``chk_done`` is in
flight. The tile's 106 gates are listed below, as counted by ``make
tile-synth``.

=======================================  =====  =============================================
Group                                    Gates  Enable
=======================================  =====  =============================================
root                                     1      a chunk held or in flight
ring input register                      1      a read lands
lane loop registers, one a lane          8      loop busy and no stall
lane window, one a lane                  8      stage 3 or 4 busy, or a piece waiting
lane next-state pieces, three a lane     24     the piece's state word lands
lane buffer words, two a lane            16     a word lands in the slot
lane first word, one a lane              8      the first word of a segment lands
lane second word, one a lane             8      the second word of a segment lands
lane half word, one a lane               8      the window moves to a new segment
raw buffer words                         12     a raw word lands in the slot
table words, three a bank                6      the parser writes the word
table ``cum``, one a bank                2      the parser shifts in a ``cum``
frequency copy of stage 2                1      the copy reloads
parser segment lengths and bounds        2      word 3 lands, bounds shift
output beat register                     1      stage 4 takes a step
=======================================  =====  =============================================

The top has no root gate. Its 371 gates, counted in the flow's synthesis of
the current RTL (Jishui-DCMP run table, section 3.1), are listed below. The
port registers are gated in slices of 32 flops, so that each gate stands
beside its flops and is clocked about as late as they are.

=======================================  =====
Group                                    Gates
=======================================  =====
input skid data, 32 slices an entry      64
input skid framing bits, one an entry    2
head register, 32 slices                 32
header registers                         1
transport registers                      8
column registers                         8
descriptor carry registers               8
descriptor registers                     8
collector queue entries                  48
collector transport, four slices a tile  32
collector skid, 32 slices an entry       128
collector pin register                   32
register port                            8
=======================================  =====

The register port's gates serve the request fields, the read data, the
crossing fields, the core's read value and the four counters. Flops, clock
gates and clock muxes are RVT, and logic uses RVT and LVT cells. The placed
tile has 83.6% RVT and 16.4% LVT cells, from ``place_vt.rpt`` of ``make
tile-place``.

9 Test
======

9.1 Scan chains
---------------

Scan is full. After synthesis the flow swaps every flop for the ``SDFH`` scan
flop of the same drive, except the first stage of each synchronizer, and
after global placement it stitches the chains by location. Every clock gate's
``SE`` follows ``scan_en``, so the gates pass the clock in shift. ``SDFH`` has
only ``QN``, so each flop inverts the shifted data and a bit leaves a chain of
``n`` flops inverted ``n`` times.

The tile has four chains, balanced to one flop. Each chain is a strip of the
placement that climbs its west half and comes down its east half, so that
both of its ends lie near the south edge. ``make tile-place`` gives four
chains of 1,991 flops, 7,964 in all.

The top has 32 chains. Chain ``4t + j`` runs from ``scan_in[4t+j]`` through
tile ``t``'s chain ``j`` and then through top segment ``4t + j`` to
``scan_out[4t+j]``. Column ``p`` holds the segments of tiles ``p`` and ``p +
4``, and each segment starts at its tile's edge of the spine. The 32 segments
are balanced to one flop. In ``make top-place`` of R34 the top's 13,517 scan
flops form segments of 422 and 423 flops, and its five synchronizer first
stages stay plain. ``make scan-sim-top`` traced chains of 2,431 to 2,433 flops
on R34's final netlists.

Each segment ends on its flop nearest the ``scan_out`` pin. That flop drives
the pin through an ``AND2x2`` with ``test_mode`` and the port buffer, both
placed beside the pin, so ``scan_out`` is 0 whenever ``test_mode`` is 0. The
RTL ties ``scan_out`` to 0, so the two agree in function, and the pins do not
toggle there. The gates of each column take ``test_mode`` from a buffer of
their own.

9.2 Shift timing
----------------

Column ``p``'s tiles shift on ``scan_clk<p>``, which rises at ``2.5p`` ns, and
the top's registers shift on ``scan_clk0``. Every crossing between phases is
from a tile's phase ``p`` to the top's phase 0. Data launched at ``2.5p`` ns is
captured at 10 ns, so setup has ``10 - 2.5p`` ns and hold has ``2.5p`` ns
less skew, and no lockup latch is needed.

Each ``scan_in[c]`` is captured by the first flop of tile ``c / 4``, on that
tile's phase, and every ``scan_out`` is launched by the last flop of a top
segment, on ``scan_clk0``. The tester therefore drives ``scan_in`` on four
phases and strobes all of ``scan_out`` on ``scan_clk0``. Its windows are given
below in ns after the rising edge of the pins' clock, counted like every port
budget from that clock's mean arrival at the registers that take or launch
the pins. ``scan_in`` may change only inside its window and is stable from its
end to the next edge. ``scan_out`` changes only inside its window and can be
strobed from its end to the next edge of ``scan_clk0``.

===============================  =============  ==========  ======================
Pins                             Clock          Edge (ns)   Window after the edge
===============================  =============  ==========  ======================
``scan_in[3:0]``, ``[19:16]``    ``scan_clk0``  0           0 to 1.0 ns
``scan_in[7:4]``, ``[23:20]``    ``scan_clk1``  2.5         0 to 1.0 ns
``scan_in[11:8]``, ``[27:24]``   ``scan_clk2``  5.0         0 to 1.0 ns
``scan_in[15:12]``, ``[31:28]``  ``scan_clk3``  7.5         0 to 1.0 ns
``scan_out[31:0]``               ``scan_clk0``  0           0 to 9.0 ns
===============================  =============  ==========  ======================

The mean arrivals are listed below. The mean of ``scan_clk0`` is taken over
the top's registers, and the inputs of phase 0 count from it as well. The
registers of ``scan_clk1`` to ``scan_clk3`` all lie inside the tiles, so
their mean is the arrival at the two tiles' clock pins plus the timing view's
internal latency (358 ps at SS, 267 ps at TT and 216 ps at FF), which the
shift constraints compute in each session. The figures are those of R34's
layout with its extracted parasitics.

=============  ========  ========  ========
Clock          SS (ns)   TT (ns)   FF (ns)
=============  ========  ========  ========
``scan_clk0``  0.782     0.583     0.468
``scan_clk1``  0.803     0.591     0.474
``scan_clk2``  0.782     0.580     0.465
``scan_clk3``  0.760     0.569     0.461
=============  ========  ========  ========

9.3 Scan in functional mode
---------------------------

Mode ``func`` holds ``scan_en`` at 0, so every scan flop takes ``D`` and no
state takes a ``scan_in`` bit. Setup from ``scan_in`` is therefore not
checked in that mode, while its hold stays timed. The own check
``scan-func-proof`` proves the exception on the final netlists of both
levels. It reads each netlist with the cell functions of the kit's Liberty,
ties ``scan_en`` to 0, propagates the constant and lets ABC simplify the
logic without don't-cares, and then follows every ``scan_in`` bit. In the
tile no bit reaches a flop, a latch, a clock gate or an output. At the top
each bit reaches only its tile's ``scan_in`` pin, whose ``scan_en`` is then 0.
A copy of the tile netlist with one flop's ``D`` on ``scan_in[0]`` fails it
(``scan-func-proof-fails``).

10 Floorplan
============

10.1 Tile
---------

The flow derives the tile outline from the scan netlist's cell area, at 58%
utilization of the core, a die aspect of 1.2 to 1, a core margin of 1.08 um
and an even row count, so that a mirrored tile keeps the rails of the rows
around it. ``make tile-floorplan`` gives a die of 123.120 by 102.600 um and a
core of 120.960 by 100.440 um, which the 7,069.3 um² of the scan netlist fill
to 58.19%. After ``make tile-place`` the core holds 50,234 instances with taps
and buffers, 7,199.9 um² or 59.26%. ``make ci-flow`` gives a die of 123.768 by
103.140 um.

All 305 signal pins lie on the south edge, on M3 and M5 in turn, spread
evenly between corner keep-outs of 2 um. The ring pins are to the west, the
control, clock, reset and scan pins in the middle and the value pins to the
east. Signals route on M2 to M6. The grid has rails on M1 and M2 and straps
on M5 (0.12 um) and M6 (0.288 um) at a 5.4 um pitch, and the M6 straps are
the tile's supply pins.

Placement runs at a density of 0.66 and repairs setup before detailed
placement. With ideal clocks at SS, ``make tile-place`` ends with a worst
setup slack of -3.8 ps and a total of -11.1 ps (``place_timing.rpt``).

10.2 Top outline
----------------

The top outline follows the tile abstract, with channels of at most 10 um
between columns, port margins of 40 um on the west and east edges and a core
margin of 1.08 um. Tiles and macros start on a grid of 0.432 um across and
two rows up. ``make top-floorplan`` used the abstract that ``make tile-views``
wrote, 123.768 by 103.140 um, and gives the figures below.

========================================  ==========================================
Item                                      Value
========================================  ==========================================
die                                       603.720 by 321.840 um
column pitch and channel                  133.488 um and 9.720 um
west and east margins                     39.744 um
north row, tiles 0 to 3                   R0, at x = 39.744 + 133.488p um,
                                          y = 217.620 um
south row, tiles 4 to 7                   MX, at the same x, y = 1.080 um
spine                                     113.400 um high, y = 104.220 to 217.620 um
NoC pins and port margin fences           y = 64.220 to 257.620 um
========================================  ==========================================

Column ``p`` holds tiles ``p`` and ``p + 4``, and both rows face the spine
with their pin edge. The spine height comes from the 1,024 bus wires and about
150 control wires that cross every vertical cut. Its horizontal layers are
M2, M4 and M6, where M2 keeps half of its tracks for cell pins, M6 gives a
fifth to the supply straps and long wires take 30% of the tracks that
remain, since global routing holds a quarter of every layer back and the
head words turn round each macro pair. Over a macro only M6 passes. By this
count the spine needs 113.4 um. With half of the tracks for long wires
(77.8 um), every macro pair's cut overflowed in global routing, with 40%
(91.3 um) the pairs of column 3, and with 35% (100.4 um) column 3's north
pair still held 1,611 of the overflow after 25 iterations (run records 2.20
to 2.22). At 113.4 um global routing ends without overflow (run record
2.27).

The NoC pins stand in a band that reaches 40 um beyond the spine on either
side. Each port margin is fenced in two columns over that band. In the west
margin the input skid with its head register stands at the pins and the
dispatcher's control beside it, towards the spine. In the east margin the
two output registers with their multiplexer stand at the pins and the
collector's rotation beside them. Each column at the pins leaves a strip of
3.24 um for the port buffers. Spread over the whole edge, the pins' wires
turned into the spine at its corners and overflowed global routing there
(run record 2.17). With the rotation and all eight queues at the spine's
east end, and later with the rotation alone there, global routing
overflowed at that end (run records 2.18 and 2.20).

Each of the collector's queues is fenced under its tile's ``val_data`` pins,
19.4 um deep from the spine's edge (R31), with the logic that its own
flops and tile feed, so that only its head word runs along the spine. The
dispatcher's column, descriptor and capture registers stay out of its
fence. Nothing else pulls them to their column, and in R31 the placer put
the column and descriptor registers of every tile beside the fence in the
west margin, so that their wires to the rings and tiles run along the
spine. Each tile's column reset copy and its status registers are fenced
beside the tile's control pins in the middle of the band, since the placer
otherwise pulled them into the west margin, and the column and descriptor
gates beside the tile took their enables from there (R39). The core reset's
synchronizer is fenced in the middle of the spine, so that its output
reaches the tiles and the top's reset copies at both ends of the die within
one cycle. The fences guide global placement only and are lifted after it,
because the detailed placer keeps a fence's sites for its members and moves
every later buffer out of them.

Two nets are buffered by script after global placement, ahead of the
repairs. The tiles' ``rst_n`` pins take repeaters of their own
every 80 um along the spine's centre line, with one buffer for each column
between its two tiles. ``out_ready`` takes one buffer at its pin, which
drives, for each 45 um of the east edge, a buffer for the decision gates
and an inverter for the gates of the complement.

10.3 Ring macros
----------------

Each tile's macro pair stands on the spine edge next to its tile, under the
tile's ``ring_rdata`` pins, a keep-out of 1.08 um from that edge. The north
pair ends a keep-out west of the centre of those pins and the south pair
starts a keep-out east of it, so that a vertical cut crosses at most one
pair. In each pair the low half (bits 63 to 0) is R0 with its pins to the
west, and the high half is MY with its pins to the east. The pairs stand as
below in ``make top-floorplan``.

====  =====  ===================  ===================
Ring  Edge   x, um                y, um
====  =====  ===================  ===================
0     north  55.296 to 72.296     169.968 to 203.568
1     north  188.784 to 205.784   169.968 to 203.568
2     north  322.272 to 339.272   169.968 to 203.568
3     north  455.760 to 472.760   169.968 to 203.568
4     south  73.872 to 90.872     105.312 to 138.912
5     south  207.360 to 224.360   105.312 to 138.912
6     south  340.848 to 357.848   105.312 to 138.912
7     south  474.336 to 491.336   105.312 to 138.912
====  =====  ===================  ===================

A band of 31.056 um between y = 138.912 and 169.968 um is free of macros
along the whole spine. Every tile and macro keeps a keep-out of 1.08 um, and
macros stay R0 or MY.

10.4 Pins and layers
--------------------

``make top-floorplan`` places 1,028 pins on the west edge, 1,028 on the east
edge and 149 on the north edge. The ``in_*`` pins lie on the west edge and the
``out_*`` pins on the east edge, on M4 and M6 in turn over the port band
from y = 64.220 to 244.660 um. On each edge the words of tiles 0 to 3 come
first from the north, then the handshake near the spine, then the words of
tiles 4 to 7. The north pins are on M7. The scan pins of each column sit
above the channel beside it (west of columns 0 and 1, east of columns 2 and
3), and the clocks, resets, mode pins and register port at the middle of the
die, above the channel between columns 1 and 2. Over a tile only M7 is free
to the top, and the scan nets overflowed global routing there when their
pins stood over the tiles (run record 2.21). Top signals route on M2 to M7, and M8 and M9 carry supply
only.

10.5 Supply grid and IR drop
----------------------------

The top's grid has the tile's rails and M5 and M6 straps, M7 straps of 0.544
um at a 5.4 um pitch across the tiles, and M8 and M9 straps of 1.6 um in
pairs on a 10 um pitch, so that every 20 um pad covers two straps of its own
rail. The M9 straps are the supply pins. The tiles connect from M7 to their
M6 pins, and each ring macro gets M5 straps at a 1.08 um pitch across its M4
supply pins.

A bump array at 50 um pitch covers the block, centred, with VDD and VSS
alternating like a chessboard. ``make top-bumps`` places 12 by 6 bumps, 36 on
each rail, and writes each bump to sign-off as its pad footprint, 720 feed
points a rail at 2 um along the M9 straps under the pads. Its output
``signoff/dcmp_top.bumps.toml`` is generated.

Static IR drop must be 3% or less per rail at 1.25 times peak power, which is
2.4% at the workload's own power. The tile takes 0.4% of that and the top
2.0%, because their drops add. Each macro is taken as 1.5 mW.

``make top-ir`` solves the floorplan's grid alone from the bumps at 0.70 V,
with 150 mW of logic spread evenly over the tap cells and the tiles and 1.5
mW in each macro, 174.0 mW in all. On the floorplan of R24 it gives a worst
drop of 5.76 mV (0.82%) on VDD and 5.47 mV (0.78%) on VSS, within the top's
2.0% (``grid_ir.rpt``).
The drop with placed cells and the workload's power is not measured yet.

11 Verification
===============

11.1 Model and cases
--------------------

``model/dcmp_model.py`` is the bit-exact reference model. ``model/gen_cases.py``
writes the thirteen cases below into ``tests/cases``. Each case has its input
beats, expected output beats, chunk list and summary of the expected
``STATUS`` and counters, and an info file with the words and reads of every
sub-stream. ``model/test_model.py`` checks the model's round trips, value
mapping, table packing, special cases and framing rules, and that the case
files are current.

================  ===================================================================
Case              Chunks
================  ===================================================================
``workload``      16 random-exponent chunks at 4.81 bits per value
``uneven``        16 chunks whose column group 0 codes at 5.98 bits per value and the
                  others at 4.70, with a longest sub-stream of 59 words, against 66
                  without the rotation
``boundary``      10 chunks whose tables differ from the previous chunk's in every
                  range, in ``freq``, ``base`` and ``nb``
``special``       42 chunks, one all zero, one with an empty top range, one with empty
                  middle ranges, one with ``nb`` of 7 and a range wrapping past 255,
                  one with rare ranges at frequencies 1 and 2, six all-zero chunks
                  of 42-word sub-streams in a row, six chunks in which every
                  lane segment ends 66 to 74 bits into a word and carries two
                  words after it that no step reads, four pairs of chunks whose
                  second header is read behind busy lanes, six chunks in which
                  lane 3 empties both window units exactly at the end of its
                  first word while word 1 is still on its way, three in
                  which lane 3 fetches an unread word that lands after the
                  change of segment, and eight with sub-streams of 92 to 103
                  words, more than the ring read port delivers in the 64
                  cycles of a chunk. In these, lanes 0 to 3 of every tile take
                  a range of frequency 1 with a 7-bit offset on the same steps,
                  about nine in ten, at up to 23 bits a step. The lanes run dry
                  inside their segments and the tile is held, and lane 3
                  empties both window units after two 23-bit steps that start
                  82 bits into a word
``malformed``     31 entries with illegal headers, misplaced ``in_first`` and
                  ``in_last``, bad tables, bad segments and initial states below
                  2^16, 25 of them committed
``dense``         16 chunks at 4.65 bits per value, each with two tiles whose
                  sub-streams take 63 words and whose long codes sit in one or two
                  lanes. Those lanes code in ranges of frequency 1 with 7-bit
                  offsets, so that all four states take two renormalization bytes
                  on the same steps. Every tile is stressed four times, and every
                  lane at least once.
``rate_busy``     24 chunks at 4.88 bits per value whose ranges 0 to 14 have
                  frequency 1, 7-bit offsets and bases 8s, and range 15 the rest
                  at no offset bit. Lanes 0 and 1 of every tile take a rare range
                  on about 70% of their steps, the others never, so the two lanes
                  hold their buffer words until late in the chunk. Sub-streams of
                  56 to 58 words.
``rate_tail``     24 chunks of the same table at 3.88 bits per value in which every
                  lane takes a rare range on steps 56 to 63 alone, so that no lane
                  has fetched its next segment at the change of chunk. Sub-streams
                  of 56 to 58 words.
``rate_unread``   24 chunks whose ranges 0 to 14 have frequency 2 and 3-bit offsets,
                  rare on about 17% of the steps, with sub-streams of 55 to 58
                  words. Lane 7's segment then ends in five zero words that no step
                  reads, giving sub-streams of 60 to 63 words.
``rate_refill``   24 chunks whose lane 1 ends its segment in the lower half of a
                  word followed by one word that no step reads, and takes 83 bits
                  or more in the first four steps of the next, so that word 1 of
                  the new segment is needed five cycles after the change of
                  segment. Sub-streams of 51 to 55 words.
``rate_head``     24 chunks of the ``rate_busy`` table at 2.69 bits per value. Lanes
                  0 to 3 of every tile take a random rare range on steps 0 to 7 and
                  range 15 after, 152 bits each, and end their segments in one
                  word that no step reads. Lanes 4 to 7 always take range 15.
                  Sub-streams of 54 words, 50 without the unread words.
``rate_solo``     24 chunks of the same table at 1.75 bits per value in which lane 0
                  alone takes a rare range on steps 0 to 6, 129 bits, and ends its
                  segment in two unread words. Sub-streams of 46 words, 44 without
                  them.
``rate_pair``     24 chunks of the same table at 6.25 bits per value in which lanes 3
                  and 7 of every tile take a random rare range on every step, 19 bits
                  a step, and the other lanes always take range 15. The two lanes
                  read ten words each and the others none. Sub-streams of 62 words.
================  ===================================================================

11.2 Bench runs
---------------

``tb/dcmp_tb.sv`` is the self-checking top-level bench. It checks every output
beat against the expected values, except in chunks flagged with
``TILE_ERR``, and ``out_first`` and ``out_last`` on every beat. It checks the
stream rules on both sides, ``in_ready`` and ``out_valid`` at 0 during a core
reset, ``reg_ack`` and ``reg_rdata`` during a register reset and between
accesses, and access times of two and eight ``clk_reg`` cycles. Each run but
``shift`` ends by reading every register against the case's summary. The rate
of a run is the values of its chunks from the second on, over the cycles from
that chunk's first output beat to the last chunk's last beat. The rate of a
``rate_*`` case is taken in the same way over its chunks 4 to 19. The runs
``uneven``, ``boundary`` and ``dense`` and the seven rate cases fail below 63.5
values per cycle, the goal that sign-off applies to the workload figure. Every
sub-stream of ``dense`` and the rate cases has 63 words or fewer, so section 6.1
gives them 64 values per cycle, and the run ``dense`` also fails when one of
these cases loses an output cycle from its second chunk on. The failure names
the case and the beats that came late. ``design.json`` lists the
twelve runs below, the most that sign-off accepts. The bench observes the
block's ports only, as sign-off requires, so the ring reads inside the block
are checked by the read-once check of section 11.3, which builds the same
runs with a monitor on every tile.

==============  ============  ======================================================
Run             Case          Purpose
==============  ============  ======================================================
workload        workload      ``out_ready`` high, ``FIGURE values_per_cycle``
uneven          uneven        full rate on unevenly coded column groups
boundary        boundary      no output cycle lost between chunks
special         special       edge cases of the tables, resident short chunks, and
                              lane words that land after their lane has moved on
dense           dense,        full rate under dense renormalization,
                rate_busy,    ``FIGURE dense_values_per_cycle``, then full rate at
                rate_tail,    the change of chunk, ``FIGURE rate_busy_values_per_cycle``,
                rate_unread,  ``rate_tail_values_per_cycle``,
                rate_refill,  ``rate_unread_values_per_cycle``,
                rate_head,    ``rate_refill_values_per_cycle``,
                rate_solo,    ``rate_head_values_per_cycle``,
                rate_pair     ``rate_solo_values_per_cycle`` and
                              ``rate_pair_values_per_cycle``
stalls          workload      random input gaps and output stalls in four phases,
                              seed 1, with the scan clocks running in ``func``
reset_core      workload      core reset in mid-chunk on input, during output with a
                              register read, and between chunks; then resets in
                              mid-decode, each followed by a chunk with one busy
                              lane per tile; core register accesses raised in a
                              held core reset, which must wait for its end; a
                              core reset of eight cycles at every core cycle of a
                              ``DROPPED`` read and of a ``CTRL`` write, which must
                              be served once, as the fall of ``in_ready`` shows;
                              and at every core clock phase of a ``clk_reg``
                              period, each of which ``REG_STATUS.CORE_RESET``
                              must show
malformed       malformed     every error, ``STATUS`` read and cleared after each
idle_gaps       workload      ``out_ready`` low before each chunk's last beats, tiles
                              idle for 250 to 450 cycles
registers       workload      every register, a ``CTRL`` write raised with the core
                              held in reset, read-only and unlisted numbers,
                              ``PAUSE`` between and within chunks, sticky bits,
                              ``CLEAR`` and counters, ``BUSY`` for a header taken
                              while a ``PAUSE`` write crosses, then register resets
                              during a core read, a register read and a write,
                              decoding running
idle            none          3,000 cycles with clocks running and no chunk
shift           none          ``test_mode`` and ``scan_en`` high, 300 periods of the
                              four phased scan clocks
==============  ============  ======================================================

The runs ``idle`` and ``shift`` print the bounds of their windows as figures,
for the idle and shift power runs.

11.3 Own checks and CI
----------------------

The Makefile's own checks read what the flows left and start no flow run.
The scan, scan proof, reset, read-once and target checks each have a
counterpart that breaks a copy and must fail. They are listed below.

================================  =================================================================
Target                            Coverage
================================  =================================================================
``scan-sim``, ``scan-sim-top``    Traces every chain in the placed netlist, checks the chain report
                                  and ``scan_en`` on every chain flop, and flushes a random pattern
                                  through each chain in Icarus with the kit's cell models,
                                  measuring its length and polarity.
``scan-func-proof``               Proves on the final netlists that no ``scan_in`` bit reaches a
                                  flop, latch, clock gate or macro with ``scan_en`` at 0 (section
                                  9.3).
``reset-sim``,                    Simulates the top in four states from power-up, from the RTL or
``reset-sim-netlist``             the synthesized netlists, with the resets released together, the
                                  core first after eight cycles with ``clk_reg`` first rising at
                                  8 ns, and the register domain first. Checks that ``in_ready``,
                                  ``out_valid``, ``out_first``, ``out_last``, ``scan_out``,
                                  ``reg_ack`` and ``reg_rdata`` are never unknown once each reset
                                  has been held for eight cycles, that ``scan_out`` is 0 with
                                  ``test_mode`` at 0, that a header offered with no register
                                  write is taken, and that four register reads complete with
                                  their values. On the RTL the data beats of the workload's first
                                  chunk follow, its 64 output beats must match the model, and
                                  four more reads give the counters. The byte feed's 64 slot tags
                                  are set to 0 after reset, and two runs with random tags must
                                  give the same core outputs in every cycle.
``read-once``                     Builds the bench from the RTL with a monitor bound to every
                                  tile's ``ring_ren``, ``ring_raddr`` and ``ring_rptr`` pins and
                                  runs the twelve bench runs. A second read of a ring address
                                  that ``ring_rptr`` has not passed since the first fails with
                                  the tile, the address and both cycles, because the dispatcher
                                  rewrites an address only after its release. Each run must also
                                  end in ``BENCH PASS`` with all eight tiles monitored.
``targets``, ``targets-top``      Checks that SLVT cells are 28% of cells or less, that chain
                                  lengths spread by 5% or less and that idle standard-cell power is
                                  15% of the workload's or less.
``check-floorplan``,              Checks utilization and aspect against the settings, pins by edge
``top-check``                     and layer, supply pin and routing layers, macro orientation and
                                  keep-outs, the chains and their balance, and at the top the tile
                                  rows, the ring pairs and the spine.
``scan-sim-fails``,               Run the checks on a copy with a scan enable tied low, a flop that
``scan-func-proof-fails``,        takes ``scan_in[0]`` on ``D``, a core reset that never leaves its
``reset-sim-fails``,              synchronizer, ``scan_out`` tied high, ``PAUSE`` reset to 1, the
``targets-fails``                 byte feed's first-word flag without reset (each in every reset
                                  order), an empty slot set valid when its tag matches at a change
                                  of segment, all cells SLVT, a chain cut by a tenth and no power
                                  result, and pass when they fail.
``read-once-fails``               Runs the read-once check on a copy in which lane 7 of tile 6
                                  drops a second word that lands at the change of segment and
                                  asks for it again, and on one in which every lane asks again
                                  for a second word on its way, and passes when both fail with a
                                  repeated read.
================================  =================================================================

``make read-once`` passes on the RTL of commit e30ec49, with 7,425 reads in
the workload run, one for each of the case's words. ``make read-once-fails``
passes. The first copy repeats one read, in the ``stalls`` run alone, and the
second repeats reads in the ten runs that decode chunks. No other result of
the own checks is on record yet. ``make ci-flow`` builds
the tile from a clean work area up to global placement and checks its
constraints, macros and supplies with each of its three constraint files, and
passes all three.

``scripts/ci_test.sh`` runs the model check, the sign-off function runs of
both levels with mutants at the top, ``make ci-flow``, ``make
check-floorplan``, ``make tile-early``, ``make top-early`` and ``make
read-once``. ``make read-once-fails`` runs on demand, as the other failing
copies do.
