.. ============================================================================
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ============================================================================

=====================================
Jishui-DCMP design review findings
=====================================

1 Findings
==========

The plan was reviewed twice by reviewers who had no part in it. They worked
concrete cases through the plan and reported only faults that they could
show. Each finding below gives its failing case, severity, the fix taken into
the design specification and the test or run that covers it. The state column
gives the result on the design as it stands, with the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - DR-1
     - Slot 0 of chunk n+1 is in range search while values 61 to 63 of chunk
       n are in later stages. With one bank select per lane, one value per
       lane decodes with the wrong table, or the loop drains for three cycles
       and the rate falls to 61.1 values per cycle.
     - high
     - Each state carries its bank bit, a next-state register holds the new
       initial states, and a bank is overwritten only after its last state
       has left the loop.
     - Bench run ``boundary`` and the workload figure. Passed at 64.0
       values per cycle (commit 0a23c50).
   * - DR-2
     - An all-zero chunk has one range of frequency 4096, which a 12-bit
       field holds as 0, so no range matches. An empty top range gives
       ``cum`` = 4096 held as 0 and a wrong search for every value.
     - high
     - ``freq`` is 0 to 4095 and the sixteen add to exactly 4096, ``cum`` is
       13 bits, and the tile flags any other sum.
     - Model cases ``special`` and ``malformed``, bench runs of the same
       names. Passed (commit 0a23c50).
   * - DR-3
     - A tile's root gate closes after its last chunk, and the port register
       that must see the next descriptor is behind it, so the tile never
       wakes and credits returned meanwhile are lost.
     - high
     - The port registers for ``rst_n``, ``chk_*`` and ``val_credit``, the
       descriptor queue, the credit counter and the gate enable are on the
       ungated clock. Every gate enable is forced on during reset.
     - Bench run ``idle_gaps`` and the four-state reset simulation
       (``make reset-sim``). Both passed (commit 54f9eaf).
   * - DR-4
     - Packed lane segments share nine words per sub-stream between two
       readers, so 65 reads are needed in 64 cycles and the rate is capped
       at 63.0.
     - high
     - The raw plane and each lane segment start on a word boundary, so each
       word is read once. The budget is counted in reads.
     - Model report of words and reads for every case, and the workload
       figure. Reads equal words in every case, and the workload gives
       64.0 values per cycle (commit 0a23c50).
   * - DR-5
     - After a core reset alone the sender offers a data beat, which the
       dispatcher takes as a header, and framing is lost for thousands of
       beats.
     - high
     - ``in_first`` and ``in_last`` frame every chunk, the dispatcher
       searches for ``in_first`` after a reset or an error, and
       ``out_first`` marks a chunk's first output beat.
     - Bench runs ``reset_core`` and ``malformed``. Passed (commit
       0a23c50).
   * - DR-6
     - A header with ``len_0`` = 0 passes, and tile 0 takes the next chunk's
       words as its own from then on.
     - medium
     - The dispatcher sends each tile the ring address and length of its
       sub-stream, the tile checks its own fields against them and clamps
       every lane to its segment, and every committed chunk gives 64 beats.
     - Bench run ``malformed``. Passed (commit 0a23c50).
   * - DR-7
     - With one source point per bump the top drops about 2.3%, against a
       top share of 2.0%.
     - high
     - Each bump is given to sign-off as its pad footprint, and each rail has
       M8 and M9 straps under every one of its bumps.
     - Grid-only IR run on the top floorplan (``make top-ir``): 0.99% on
       VDD and 0.92% on VSS at 174 mW (run R5), 0.82% and 0.78% on the
       floorplan of R24. Sign-off ``ir`` passes at both levels in both
       modes: the tile 0.272% and 0.298% in func and under 0.07% in shift
       (R15), the top 1.954% at 293.69 mW in func and 1.02% at 160.98 mW in
       shift (R34, run record 2.29). Closed.
   * - DR-8
     - A 64 um spine has no band free of macros, and a cut through a macro
       pair lacks tracks for 1,024 bus wires and the control wires.
     - high
     - The spine is about 80 um high, leaving a band free of macros. As
       built from R27 it is 113.4 um with a band of 44.0 um, since at
       77.76 um (band of 8.4 um) the macro pair cuts overflowed once the
       spine's ends were relieved, and at 100.44 um column 3's north pair
       still did.
     - Global route of the top with no overflow, congestion report in the
       run record. Global routing overflowed in R18 to R20 at the spine's
       ends, in R21 at the ends and the pair cuts, and in R24 at column 3's
       north pair (1,723 after 20 of 30 iterations). On the 113.4 um spine
       the flow's global routing after the tree ended without overflow in
       R30, R31 and R33 (run records 2.27 and 2.28). Closed.
   * - DR-9
     - Hold buffers for the macros' 50 ps hold add about 6,400 cells and
       take the top about 30% over its estimate.
     - medium
     - Each ring pair is clocked from an early tap about 60 ps ahead of its
       writers, and the planned size is corrected from synthesis.
     - Hold buffer count and own instance count of the placed top in the
       run record. A tap off the stock tree found no buffer 60 ps early
       near six of the eight pairs (run table, section 2.8). With the top's
       own trunk each pair's write clocks get a delayed buffer of their
       own and led their writers by 63 to 79 ps in scratch sessions
       (section 2.10). The read clocks, left on the column clock, failed
       hold at the tiles' read data, and now trail the tile pins by 265 ps
       (section 2.13). Before any repair, a scratch tree then gave hold
       slack of +178 ps at the read data and +6.5 ps at the macros' write
       data (section 2.15). R24's tree step inserted 16,607 hold buffers
       (section 2.22). The routed top of R34 holds 9,715 hold buffers and
       62,154 cells of its own (35,896 logic cells at synthesis), and still
       misses hold at its input skid by 63.6 ps at FF (run record 2.29).
       The pipelined RTL's tree step inserted 12,329 hold buffers (R35,
       run record 2.32). Open.
   * - DR-10
     - After power-up, or a core reset between chunks, the first beat is a
       header. A rule that drops beats up to the next ``in_last`` discards
       that whole chunk.
     - high
     - ``in_first`` marks every header, and after a reset the dispatcher
       drops beats only until one carries ``in_first``.
     - Bench runs ``reset_core`` (reset between chunks, header in the
       first cycle after reset) and every run's first chunk. Passed
       (commit 0a23c50).
   * - DR-11
     - Chunks of all-zero values have 42-word sub-streams, so with the
       output stalled a ring holds three chunks and part of a fourth, and a
       two-entry descriptor queue without flow control loses a descriptor.
     - high
     - The tile holds three descriptors, and the dispatcher keeps three
       credits for each tile and takes a header only while every tile has
       one.
     - Bench runs ``special`` (six all-zero chunks in a row) and ``stalls``.
       Passed (commit 0a23c50).
   * - DR-12
     - A chunk whose ``in_last`` comes early cannot be withdrawn from tiles
       that already hold its descriptor, and a rule that then drops beats up
       to the next ``in_last`` also loses the next good chunk.
     - high
     - Descriptors are sent only when the chunk is committed by ``in_last``
       on its final beat. A discard restores the ring write pointers, and a
       misplaced ``in_first`` starts the next chunk at once.
     - Bench run ``malformed``. Passed (commit 0a23c50).
   * - DR-13
     - With tile = ``(v >> 3) & 7``, a tensor whose rows are a multiple of 64
       values gives each tile fixed columns. If tile 0's columns code at 6
       bits and the rest at 4.8, tile 0's sub-stream is 66 words and the
       rate falls to 61.1 values per cycle at 4.95 bits per value.
     - medium
     - The mapping rotates by one tile per beat, tile = ``((v >> 3) + (v >>
       6)) & 7``, and the collector undoes the rotation.
     - Model case and bench run ``uneven`` with its own figure. Passed at
       64.0 values per cycle, where the unrotated mapping would need a
       66-word sub-stream (commit 0a23c50).
   * - DR-14
     - The specification promises full rate while every sub-stream has 63
       words or fewer, in any order of values. With the long codes of a
       chunk in one lane, all four of its states take two renormalization
       bytes on the same steps, the parser's header reads come ahead of the
       lane's refill, and the lane waits up to 17 cycles for a word. The run
       ``dense`` gave 57.31 values per cycle.
     - high
     - The byte feed serves lanes running low and lanes in their current
       segment ahead of the parser, and its raw buffer holds ten words
       (twelve since DR-27), so that it reads ahead while the port has
       room. The tile keeps its
       frozen outline, so its utilization rises from 57.9% to 61.7%.
     - Model case and bench run ``dense`` with its own figure: 63.80 values
       per cycle at both levels (``signoff run --only bench`` on e33a08f).
       Three cycles are still lost in chunks 8 to 10, where two fast lanes
       of one tile need a read in the same cycle. Closed at the bench; the
       tile's layout on this RTL is R35.
   * - DR-15
     - The queues' head words crossed the die to the output registers
       through three rotation levels in one cycle, and the pop was decided
       and broadcast to all eight queues in the same cycle. Likewise the
       input skid's head word crossed the die to the east column's ring
       registers, and the framing took all eight tiles' state in one
       cycle. R34 missed setup by 176.8 ps at 2,784 endpoints at SS.
     - high
     - The pop is decided into a register at one control point in the
       middle of the spine, each queue pops from a local copy, and each
       word passes a transport register placed midway to the east margin,
       where the rotation feeds a pin register with a skid of four beats.
       The dispatcher adds a head register and a transport register for
       each tile, and takes its framing and ``in_ready`` from registered
       state. Latency grows by two cycles at each end.
     - Bench runs at 64.00 values per cycle (workload, uneven). The trial
       placement and R35's placement hold no path across the die among the
       failing ones (run records 2.30 and 2.32). After R35's tree the
       output stage missed by 175.9 ps from ``out_ready`` to its gate
       enables, which DR-21 follows. ``signoff run`` on R40 with its ECO
       finds no path across the die among its 903 setup misses (run
       record 2.38). Open until the top's sign-off.
   * - DR-16
     - The output pins were driven through a multiplexer of two output
       registers with read-pointer copies, 43.6 ps short at 329 ports, and
       ``scan_out[20]`` by a top flop in the west margin across the north
       edge.
     - medium
     - Every output pin is driven from the output of a flop placed at the
       pin, with the skid behind it; the flop's output also feeds back to
       its own hold multiplexer (DR-21). Each scan chain ends on its flop
       nearest its ``scan_out`` pin, gated low by ``test_mode``.
     - Synthesized netlist: every ``out_*`` net is driven by a flop output
       (run record 3.1). ``signoff run`` on R40 with its ECO: output setup
       passes in both modes (run record 2.38). Closed for the ports.
   * - DR-17
     - The NoC inputs have a minimum outside delay of 0 ns, and the skid
       registers saw the clock after its mean. The tree step's repair
       stopped at -10 ps, routing lost 50 ps more, and the routed top
       missed hold by 63.6 ps at FF with 9,715 hold buffers.
     - high
     - The input port registers hang on a tap of their own ahead of the
       mean, hold is repaired after the tree with 50 ps for routing, and
       the routed ECO inserts and routes hold and slew buffers.
     - Tree step on R34's placement: hold +5.3 ps with 9,426 hold buffers
       (run record 2.31). On the pipelined RTL the tree step left -22.5 ps
       with 12,329 hold buffers (R35, run record 2.32), and the routed ECO
       with hold buffers did not finish its detailed route on R34. R40
       after its tree: -6.9 ps with 10,009 hold buffers; signed off with
       its swaps-only ECO, hold at FF misses by 23.7 ps at 116 endpoints,
       now at the ring macros' write data, not the skid, since the ECO's
       hold buffers could not be routed (run record 2.38). R41b, whose
       tree step repaired the ring macros' write pins with 25 ps of extra
       hold uncertainty: the macros pass, and hold at FF misses by 30.9 ps
       at 50 of the dispatcher's column registers, with 10,192 hold
       buffers (run record 2.39). R42, with 25 ps of extra hold
       uncertainty at the column registers and regular-Vt swaps in the
       routed ECO: -27.2 ps at FF at 45 endpoints, with 12,224 hold
       buffers (run record 2.40). Open; DR-9 follows it.
   * - DR-18
     - The shift constraints counted every scan pin's budget from the mean
       arrival of the top's phase 0 registers, while each ``scan_in`` is
       captured in its tile about 0.78 ns later and each ``scan_out`` is
       launched on phase 0. Shift hold missed by 551 ps at SS.
     - high
     - Each ``scan_in`` is timed on the phase clock of the tile that
       captures it, from that clock's mean arrival at the tiles' registers,
       and each ``scan_out`` on ``scan_clk0``.
     - ``signoff run --only sdc,slack`` on R34's layout: shift hold at the
       scan inputs +231 ps, ``scan_out`` budgets pass. The input budgets of
       phases 1 to 3 stay open under a row whose reason starts with
       'tool:', since sign-off takes the mean arrival of a clock whose
       registers all lie in the tile views as 0 ns; sign-off 1.6d read
       them the same way again (run record 2.35).
   * - DR-19
     - The dispatcher's head multiplexer select reached 1,024 bits through
       one buffer tree, with 446 pins over the 320 ps transition limit and
       one capacitance miss at R34.
     - medium
     - Each slice of 32 head flops has its own copy of the read pointer,
       each tile's transport gate its own copy of the valid bit, and every
       column and descriptor gate is enabled from a register. Placement
       repairs slew and capacitance again after its setup repair.
     - ``signoff run`` on R40 with its ECO: no capacitance miss, 301 slew
       misses at SS (worst 489 ps), none of them at the header check's
       clones (run record 2.38). R41b with its ECO: 284 slew misses at SS,
       worst 592 ps on the test_mode net to the ``scan_out`` gates, which
       no repair buffers (run record 2.39). R42, with a buffer of its own
       for those gates and a 20% slew margin in the tree step's repairs:
       7 slew misses at SS, worst 390 ps on that buffer's longest arm
       (run record 2.40). Open until the top's sign-off.
   * - DR-20
     - A gated branch of queue 3's write slot was left with one driver
       (186 ps of clock slew at TT against 60 ps), and the west margin's
       column registers missed the port skew limit by up to 25 ps.
     - medium
     - The clock script moves every leaf buffer whose farthest register is
       more than 40 um away to its registers' centre, and places the port
       registers found by their cones on taps balanced to the port target.
     - Tree step on R34's placement (run record 2.31). ``signoff run`` on
       R40 with its ECO: the west margin meets the port skew, and queue
       3's write slot the clock slew; port skew misses by up to 9.6 ps at
       the registers behind ``out_ready`` and clock slew reads 97.8 ps on
       three pins (run record 2.38). R41b with its ECO: port skew 53.4 ps
       at SS on 9 registers behind ``out_ready``, clock slew 136.1 ps at
       TT on 12 pins (run record 2.39). R42, with those registers listed
       as clocked after the mean for ``out_ready``'s timing: port skew
       passes, clock slew 126.2 ps at TT on 3 pins (run record 2.40).
       Open until the top's sign-off.
   * - DR-21
     - ``out_ready`` reached the clock gates of the output skid and of the
       pin register. A gate sees the clock ahead of its registers, while
       ``out_ready``'s 450 ps outside budget counts from the registers'
       mean arrival, and the 5% derates on both sides of about 800 ps of
       insertion take about 80 ps more. After R35's tree the gate enables
       missed by 175.9 ps.
     - high
     - Every beat is written into the skid, whatever ``out_ready`` says,
       and ``out_ready`` only selects on the pin register's D side: an
       AO21 and an AOI21 from the kit form each slice's load decision and
       its complement from registered state, and an AOI22 from the kit
       beside each pin flop holds or loads it. The frame flags are tagged
       at arrival and wait in the skid beside their beat. Each quarter slice
       has its own decision pair, the complement is an OA21 from
       ``out_ready``'s inverse, and the pointers and flags are held behind
       AOI22 multiplexers too. The flow buffers ``out_ready`` as a tree of
       its own along the east edge, and the registers behind it hang on
       branches of their own that aim 20 ps after the mean.
     - Bench 20 of 20 after each change (workload and uneven 64.00, dense
       63.80). The R37 trial tree left -157.4 ps at the pin register,
       which the kept decision and the tree class answer; R38's
       placements showed the frame flags' count (-153.7 ps) and the
       folded hold multiplexer (-178.4 ps) behind the decision, which the
       tags and the AOI22 answer (run record 2.34). R39's tree left
       -115.5 ps behind ``out_ready`` (run record 2.35), R40's -35.9 ps
       (run record 2.36); signed off with its swaps-only ECO, setup misses
       by 95.0 ps at 903 endpoints, worst in the register port, and the
       registers behind ``out_ready`` miss the port skew by up to 9.6 ps
       (run record 2.38). R41b with its ECO misses setup by 50.7 ps at
       1,176 endpoints, all behind ``out_ready``, with repair buffers on
       the star from the tree step (run record 2.39). R42, with a decision
       pair for each quarter slice: -30.7 ps at 856 endpoints; the
       budget's reference register gets no reconvergence credit, so 70.5
       ps of it go to on-chip variation on the tree's insertion, and
       setup at SS and hold at FF leave a narrow window (run record 2.40).
       R48 with its ECO: -37.7 ps at 745 endpoints; the ECO's clock
       branches moved later by their delay chains' flavour take it to
       -24.2 ps at 151, 117 of them state registers on one shared branch
       (run record 2.48). Open until the top's sign-off.
   * - DR-22
     - The tile's scan enable reached its 8,820 flops through one net,
       which the repair strung into buffers of 60 to 100 loads each; 34 SE
       pins reached 339 ps of slew at FF against 320 ps (R36).
     - medium
     - The scan stitch builds the enable as a tree along the chains: a
       buffer for each run of 24 flops, for each group of eight runs and
       for each chain, 420 buffers.
     - ``make signoff-tile`` on R37: electrical passes, and the tile is
       SIGNOFF PASS with 27 checks (run record 2.34). Closed.
   * - DR-23
     - A lane asked for the first word of its next segment only once its
       current segment was fully fetched and a slot of its two-word buffer
       was free. A segment that keeps both slots to its last steps, or ends
       in words that no step reads, left the lane with nothing of its next
       segment at the change, and the tile stalled: 57.2 to 63.1 values
       per cycle in three cases inside the rate promise.
     - high
     - Each lane fetches the first word of its next segment into a
       register of its own as soon as the bounds are published, and the
       change of segment moves its upper half to a half-word register. The
       change waits until every lane holds that word. The tile gains 1,536
       flops and 16 clock gates in its frozen outline.
     - Model cases and bench runs ``rate_busy``, ``rate_tail`` and
       ``rate_unread`` in the run ``dense``, each with its own figure and
       failing below 63.5: 63.02, 57.29 and 58.67 before, 64.00 each
       after; ``dense`` 63.93 (``signoff run --only bench``). The tile's
       layout on this RTL is R44.
   * - DR-24
     - The core side of the register port served any synchronized request
       as soon as its own reset ended. A request flop's power-up state, a
       request already served before a core reset, or one raised while the
       register domain was still in reset was served, and a core register
       read during a core reset was answered with 0 by the register side.
     - high
     - A link between the two domains that either reset takes down and
       that comes up only after both have left reset, a toggle from the
       register side that brings it up, and a served flag without reset in
       the core domain, so that a request served just before a core reset
       is acknowledged again and never served twice. No core-register
       access is acknowledged while the link is down.
     - Four-state reset simulation in three release orders (``make
       reset-sim``), and the runs ``registers`` and ``reset_core`` with a
       core reset at every core cycle of an access and an access raised in
       a core reset.
   * - DR-25
     - ``STATUS.BUSY`` read 0 while ``PAUSE`` held a header that the port
       had taken, and for a cycle at each commit.
     - medium
     - A header waiting in the skid or the head keeps the chunk open, and
       the commit register fills the cycle between the chunk's close and
       its count.
     - Run ``registers``: a chunk offered at each core cycle while the
       ``CTRL`` write crosses, ``BUSY`` read under ``PAUSE`` and after the
       chunk's last beat.
   * - DR-26
     - The second word of the next segment still came through the two-word
       buffer, which a segment ending in words that no step reads kept full
       until the change of segment. The word was fetched only then and
       landed after the window had used the first word's 128 bits: 61.13
       and 63.02 values per cycle in two cases inside the rate promise.
     - high
     - Each lane also fetches the second word of its next segment into a
       register of its own, which the change of segment copies into the
       buffer. A second word not held by then is owed and asked for ahead
       of every other lane request. First words rank above second words.
     - Model cases and bench runs ``rate_head`` and ``rate_solo`` in the
       run ``dense``: 61.13 and 63.02 before, 64.00 each after, the other
       rate cases at 64.00 and ``dense`` at 63.93 (``signoff run --only
       bench``, commit 110f05b).
   * - DR-27
     - Two lanes of a tile that take a rare range on every step read ten
       words each, and their 62-word sub-streams stay inside the rate
       promise. The tile loses one output cycle before beat 59 of every
       chunk, 64 beats in 65 cycles, which the RTL before the second-word
       registers of DR-26 did not.
     - high
     - The raw buffer holds twelve words. Early in a chunk every buffer is
       full and the read port idles about three cycles, and the two more
       raw words take them, so that the raw buffer stays above its low mark
       when the parser's reads and the lead words crowd the chunk's last
       30 cycles and no longer takes every other read there.
     - Model case and bench run ``rate_pair`` in the run ``dense``, failing
       below 63.5: 63.02 before the change, 64.00 after, with ``dense`` at
       64.00 and the other rate cases at 64.00 (``signoff run --only
       bench``, commit 4befa33).
