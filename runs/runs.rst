.. ============================================================================
.. runs.rst
.. Flow runs of the tile and the top
.. ============================================================================

=====================
Jishui-DCMP run table
=====================

1 Runs
======

Each row below is one run of the flow that decided something. Timing is at
SS (0.63 V, 100 C) with 25 ps setup uncertainty and 5% derate, before the
clock tree, so the clocks are ideal and hold is not yet meaningful. Overflow
and DRC counts stay empty until the level is routed. The commit is the one
whose RTL and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - R1
     - tile
     - trial synthesis and placement, RVT only
     - -258
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before bdbd129
   * - R2
     - tile
     - trial synthesis and placement, RVT and LVT
     - -68
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before bdbd129
   * - R3
     - tile
     - synthesis (``make tile-synth``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,356
     - bdbd129
   * - R4
     - tile
     - detailed placement (``make tile-place``)
     - -4.4
     - -10.8
     - -4.0
     - not routed
     - not routed
     - 7,244
     - 0a23c50
   * - R5
     - top
     - floorplan and grid-only IR (``make top-ir``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 92dbb09
   * - R6
     - top
     - detailed placement (``make top-place``), first attempts
     - -82.5 before the last repair
     - -2,680
     - n/a
     - n/a
     - n/a
     - n/a
     - 92dbb09
   * - R7
     - top
     - detailed placement (``make top-place``)
     - 0
     - 0
     - n/a
     - not routed
     - not routed
     - n/a
     - 8b7f4ea
   * - R8
     - tile
     - clock tree and global route (``make tile-route``, stages 4 and 5.1)
     - -1.6
     - -1.6
     - +10.0 with a 10 ps margin (placement estimates)
     - 0
     - not yet
     - n/a
     - 5a4d5a5
   * - R9
     - top
     - placement and clock tree trials on views of the tile's tree
     - -479 before the column fix, -303 after
     - -78,376
     - -209
     - n/a
     - n/a
     - n/a
     - 3e1130c
   * - R10
     - top
     - clock tree with the top's own trunk (``make top-cts``), stopped in
       hold repair
     - -119
     - -120,597
     - -66 (repair under way)
     - n/a
     - n/a
     - n/a
     - 6b20199
   * - R11
     - tile
     - routed and finished (``make tile-final``), own STA
     - -5.8
     - -42.5
     - +2.1
     - 0
     - 0 (router)
     - n/a
     - 5a4d5a5
   * - R12
     - tile
     - full sign-off of R11 (``signoff run``), FAIL on slack, electrical
       and the missing record
     - -5.8
     - -42.5
     - +3.8 (FF)
     - 0
     - 0 (13,938 markers in stock rules)
     - 7,699
     - 5a4d5a5
   * - R13
     - tile
     - ECO of Vt swaps (``make tile-eco``) and full sign-off, FAIL on
       slack and electrical
     - -5.9
     - -30.1
     - +3.8 (FF)
     - 0
     - 0 (13,938 markers in stock rules)
     - 7,699
     - 4e31e28
   * - R14
     - top
     - placement with the collector fenced, then the tree step
       (``make top-cts``), stopped in its setup repair
     - -199 placed; -352 after the tree and its repair
     - -373,337 (2,735 endpoints) after the tree
     - -188 after hold repair (11,270 buffers, placement estimates)
     - n/a
     - n/a
     - n/a
     - 4e31e28
   * - R15
     - tile
     - second routing with the scan output buffers (``make tile-views``)
       and full sign-off, SIGNOFF PASS
     - +9.2
     - 0
     - +5.0 (FF)
     - 0
     - 0 (13,946 markers in stock rules)
     - 7,681
     - 1ceebdf
   * - R16
     - top
     - tree trials in scratch sessions on the placements of R14 and of the
       output flops at their pins, no repair
     - -589 before repair (R14 placement)
     - n/a
     - -226 before repair
     - n/a
     - n/a
     - n/a
     - 6231344, d114a4d
   * - R17
     - top
     - placement on the views of R15 with the output flops at their pins
       (``make top-place``), then the hook withdrawn
     - -445.6
     - -358,197
     - n/a
     - n/a
     - n/a
     - n/a
     - 52edf24

2 Records
=========

2.1 R1 and R2, threshold mix of the tile
----------------------------------------

The first synthesis of the tile with ``abc -D 833`` on RVT cells alone, placed
with timing-driven global placement and ``repair_design`` only, missed by 258
ps. The worst path ran from the stage 3 register through two carry-save
levels and a 24-bit adder that ABC had mapped as a ripple chain, because the
delay target leaves out clock-to-output, setup, uncertainty and derate. The
next paths were the stage 1 bank select into the range compares (-222 ps) and
stage 4 into ``val_data`` (-200 ps). With LVT cells allowed beside RVT, as the
flow now sets them (flops and clock buffers stay RVT), the same RTL missed by
68 ps with only four endpoints negative. The flow keeps RVT and LVT and never
loads SLVT.

2.2 R3, first cell counts against the plan
------------------------------------------

The tile synthesized to 48,164 cells on the RTL of commit bdbd129 and to
49,178 on commit 0a23c50, against a planned 26,000. The top's own logic
synthesized to 33,797 cells (``make top-synth``) against a planned 15,000. The counts below
are from the flow's synthesis statistics (``synth_stat.txt`` of ``make
tile-synth``, commit 0a23c50).

=====================  ===============  ==============
Unit                   Cells            Area (um2)
=====================  ===============  ==============
``dcmp_byte_feed``     12,139           1,710
``dcmp_lane`` (each)   3,687 to 3,746   470 to 477
``dcmp_tables``        4,495            639
``dcmp_hdr_parse``     1,108            156
``dcmp_tile_ctrl``     850              105
``dcmp_tile_out``      430              59
=====================  ===============  ==============

The plan's estimate counted about 2,400 cells a lane and 2,000 for the byte
feed. As built, each lane has a Booth multiplier with a carry-save tree, and
the byte feed holds two 128-bit words and a refill path for each of the eight
lanes. The top's 12,415 flops are fixed by the interface: six 128-bit
collector entries for each tile (6,144 flops), the two-entry input skid
(2,052), the column write registers (1,088) and the output register with its
skid (2,052), and the rotation of 1,024 bits costs about 4,600 cells more.
The planned sizes in the design specification were corrected to these
figures. The function was left as it is. All counts stay under the locked
``cells`` limits (52,000 for the tile and 30,000 for the top) times the size
bar of 1.5.

2.3 R4, the placed tile
-----------------------

The tile was placed at 1.2:1 on a die of 123.768 by 103.140 um, with the scan
netlist filling 57.9% of the core and all 305 pins on the south edge on M3
and M5. After placement it has 50,582 instances in 7,244 um2 (59.0% of the
core), 84.9% RVT, 15.1% LVT and no SLVT. Four scan chains of 2,009 and 2,010
flops were stitched by location. Six endpoints miss setup, all inside a lane
from the stage 2 range select through the table read into the partial
product tree:

::

   Startpoint: g_lane[0].u_lane/select2[4]$_DFF_P_
   Endpoint:   g_lane[0].u_lane/row3[1][20]
   wns max -4.4
   tns max -10.8

This is within the target of about -42 ps, so the RTL was left as it is.
``make tile-early`` gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing.

2.4 R5, grid-only IR of the top
-------------------------------

Before placement the top's grid (M1 to M9 with 33 bumps a rail at 50 um
pitch, each given as 20 points on the M9 straps under a 20 um pad) was loaded
with an even current of 174 mW at 0.70 V. The drop was 0.99% on VDD and
0.92% on VSS, against the top's share of 2.0%, so the grid of design review
finding DR-7 holds before placement.

::

   VDD    6.96 mV  0.99%
   VSS    6.46 mV  0.92%
   GRID IR PASS

2.5 R6, first placements of the top
-----------------------------------

The first ``make top-place`` stopped in detailed placement with DPL-0036,
because port buffers inserted at the edges could not be placed in the port
register fences. With the fences and the detailed placer's reach widened, the
next run stopped with DPL-0033: the placement optimizer that runs after
legalization ignores fences and moved a dozen of the dispatcher's cells out of
theirs.

::

   [WARNING DPL-0008] Region placement check failed (13).
    u_dispatch/write_select$_SDFF_PN0_
   [ERROR DPL-0033] detailed placement checks failed.

Legalizing the fences also moved cells up to 60 um and cost the dispatcher's
loop about 80 ps, leaving setup at -82.5 ps (TNS -2,680 ps, 160 endpoints).
The optimizer after legalization was turned off for the top, and a
detailed-placement hook repairs slew and setup once more on the legal
placement and legalizes the new cells.

2.6 R7, the placed top
----------------------

With that hook the top placed with no negative setup slack at SS with ideal
clocks, 80.7% RVT, 19.3% LVT and no SLVT. The eight tiles sit in two rows of
four on a die of 544.752 by 282.960 um, the south row mirrored (FS), with a
spine of 77.76 um and the macro pairs on its north and south edges at
different x. The top's scan segments hold 387 and 388 flops. ``make
top-early`` on this database gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing over 56,969 timed endpoints. Open at this stage are 66 pins over the
max-slew limit, 65 of them in the dispatcher, which the clock tree
step's repair must clear, and the collector's cells, which the placer drew to
the east end beside the rotation and the output register rather than to each
column.

::

   wns max 0.0
   tns max 0.0
   R     32449  80.7%
   L      7747  19.3%
   SL        0   0.0%

2.7 R8, the tile's clock tree and global route
---------------------------------------------

The stages from the clock tree on read both corners (SS for setup, FF for
hold), estimate clock wires on M5 and repair once the constraints are read
again with the tree built, so that the port budgets count from the
registers' mean arrival. The tree is built of LVT BUFx12, BUFx8 and BUFx4.
The root gate sits at (59.6, 42.7) um, 50 um from the clock pin at the
middle of the south edge, which is the centre of its 8,038 registers.

::

   clock        corner    sinks     min ps    mean ps     max ps
   clk_core     slow       8038      361.2      391.3      418.4
   clk_core     fast       8038      199.3      215.4      239.7

   clock        corner port regs     min ps     max ps    skew ps
   clk_core     slow        297      361.2      410.5       49.3
   clk_core     fast        297      199.3      236.7       37.4

   hold buffers  1978
   tree cells    1802
   clock gates   74

These lines are from ``flow/common/clock_report.tcl`` on the tree stage's
database with placement estimates. After the tree, setup was -94 ps at a
lane's loop gate enable and the repair closed it to -0.05 ps. Hold needed
1,987 buffers, mostly on scan inputs and the port registers' inputs, whose
minimum outside delay is zero. Global routing found no overflow (M2 at
52%, M3 at 43%). With its parasitics setup read -39 ps and the repair took
it to -1.6 ps with 63 buffers and 649 resized cells, and hold needed 211
more buffers.

Detailed routing at four threads took 4 h 27 min. Its first pass left
18,874 violations, mostly end-of-line keep-out on M2 and spacing on M3,
and the repair passes left 2,493, 1,910, then 3, and none after the
stubborn-tile passes. The next run should give the router more threads and
look at pin access in the densest rows, since M5 and M6 carry only 5% of
the wire.

::

   [INFO DRT-0199]   Number of violations = 18874.
   [INFO DRT-0199]   Number of violations = 2493.
   [INFO DRT-0199]   Number of violations = 1910.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 4:27:26[h:]min:sec. ... Peak memory: 16426336KB.

``make tile-final`` then filled, extracted and wrote the GDS in 6 minutes
(runs/pictures/dcmp_tile_routed.png is the routing picture that the flow's
final report draws, scaled to 900 pixels). An OpenSTA session of the project's on the routed
database, with its own extraction, both corners loaded and the functional
constraints, gave the figures below. These are not sign-off figures, which
come from ``signoff run`` at each corner on its own, and that run has not
been made. The flow's own drop analysis read 1.14% on VDD and 1.24% on VSS
with its default feed, against the tile's share of 0.4%, so the tile's grid
is likely to fail sign-off's ``ir``.

``make tile-clock-report`` on the routed database, with its own
extraction:

::

   clock        corner    sinks     min ps    mean ps     max ps
   clk_core     slow       8038      337.3      365.4      395.7
   clk_core     fast       8038      181.8      196.7      227.8

   clock        corner port regs     min ps     max ps    skew ps
   clk_core     slow        297      337.3      393.5       56.2
   clk_core     fast        297      181.8      225.8       43.9

   hold buffers  2189
   tree cells    1802
   clock gates   74

::

   worst slack max -5.8
   worst slack min 2.1
   tns max -42.5
   g_lane[5].u_lane/select2[10]$_DFF_P_/D (SDFHx4_ASAP7_75t_R) 1137.04 1142.88 -5.83 (VIOLATED)
   u_ctrl/entry_start[12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  257.65  259.79    2.14 (MET)

2.8 R9, the top's trials with views of the tile's tree
------------------------------------------------------

The top was placed and its tree built on views written from the tile's
tree stage, to find what the tile's 390 ps of insertion delay does to the
top before the routed tile exists. Three faults showed.

First, a timing view with propagated clocks makes every tile output look
400 ps late while the top's own clocks are still ideal, and placement
repair then buffered thousands of nets. The stages ahead of the top's tree
now read a slow view written with ideal clocks and without the clock tree
path arcs, which OpenSTA would otherwise take off the clock pin's arrival a
second time (``-310.5 macro clock tree delay`` on a path to ``chk_len``).

Second, the stock tree step's legalization stopped on a tree buffer that
was dropped over a tile:

::

   [INFO DPL-0035]  clkbuf_0_u_dispatch\/gen_tile\[7\].column_clk
   [ERROR DPL-0036] Detailed placement failed.

The tree and routing steps now pass the top's own placement reach to
every ``detailed_placement``.

Third, the tree builder balanced each tile's clock pin against the top's
registers as if the pin were a register: it put 15 delay buffers (360 ps)
in front of each column multiplexer, so the tiles' registers came about
400 ps after the top's, and a collector gate enable fed from a tile missed
by 479 ps. The delay buffers that feed only column multiplexers are now
removed after the tree is built (33 in the trial), which brought the tile
pins from 820 to 470 ps at SS and that path to -104 ps. The worst paths
left are the collector's group gate enables (-303 ps), whose data comes
from tiles up to 400 um away through three buffers, and the top's own
tree reaches 770 to 1,090 ps of insertion. Both remain open for the next
pass: the collector registers belong beside their columns, and the top's
tree needs its own balancing against the tiles.

The run through ``make top-cts`` with that fix then stopped in the hold
repair after the tree. The write clocks' early tap found buffers that
arrived 60 ps ahead of the registers' mean only 20 to 355 um from the
macros, and the long clock wires to six of the eight ring pairs made their
write clocks late instead of early:

::

   [INFO FLW-0973] Registers' mean clock arrival at SS 702.4 ps, tap target 642.4 ps.
   final |  10 | 1745 | 81 | 22 | 27 | +0.0% | -299.316 | -124040.3 | -471097.9 | 4821 | u_collect/...
   [INFO RSZ-0046] Found 8145 endpoints with hold violations.
   final |   0 | 11381 |  0 | +1.1% | -660.838 | -263696.406 | u_ring4/u_ram_low/u_macro/wdata_in[9]
   [ERROR RSZ-0060] Max buffer count reached.

Three scratch sessions on the same placement, with both corners and
placement estimates, looked at the tree alone (no repair):

===============================================  ==============  ===============  ===========
Tree                                             Tile pins (ps)  Top regs (ps)    Worst setup
===============================================  ==============  ===============  ===========
stock, write clocks on the tree, column fix      390 to 465      mean 877         -281
tiles off the tree, a 14-buffer chain after the  570 to 613      mean 1,091       -445
top multiplexer, tiles on one buffer a column
the same with every balancing delay removed      570 to 613      756 to 1,137     -383
===============================================  ==============  ===============  ===========

With the write clocks left on the tree they arrive within 50 ps of the
registers' mean, so the stock tree gives no lead either. The balancing
step inserted 186 delay buffers in the second session, and even without
them the top's own registers spread over 380 ps, because the 91 gated
branches and the 545 um die are left to the stock builder. The next pass
needs a tree of the top's own: a balanced trunk from the multiplexers to
the column and collector regions, the collector's registers beside their
columns, and the tile pins on the trunk one tile insertion delay ahead of
the top's registers.

2.9 The dispatcher's framing loop
---------------------------------

The placed top met the dispatcher's framing loop by 8 ps with 17 logic
levels from ``read_select``. The loop now reads registered copies of the
head's first, last and length-legality flags, and each tile's next state
is computed for both outcomes of a beat and selected last by the decision.
Standalone synthesis at 833 ps gives 12 levels and 641 ps on the worst
register path, against 17 levels and 885 ps before. Ports and cycle
behaviour are unchanged: a proof by k-induction of the new module against
the previous one (scan enable low, clock gates as enables) passed, and
was seen to fail on a copy with the head taken from the wrong entry. That
proof was run once and is not part of the repository. The bench passed its
twelve runs at 64.00 values per cycle, coverage stayed at 100% of lines and
99.7% of branches, and the five mutants drawn in the module were caught
(commit 93ba6a2).

2.10 The top's own clock tree, in scratch sessions
--------------------------------------------------

Following R9, trees were built in scratch sessions on the same placement,
with both corners, placement estimates, the flow's constraints read again
with the tree built, and no repair. Spread is the 10th to 90th percentile
of the top's 12,362 register latencies at SS, and the tile lead is their
mean minus the tile pins' arrival.

================================================  ==========  =========  ==============  =========  ================
Tree                                              Spread      Mean       Tile lead       Write      Setup / hold
                                                  SS (ps)     SS (ps)    SS / FF (ps)    lead (ps)  (ps)
================================================  ==========  =========  ==============  =========  ================
stock, tiles and ring clocks off the tree         139         751        n/a             n/a        n/a
stock with every delay buffer removed             144         660        51-191 / 9-101  none       n/a
stock, ``-balance_levels`` and clustering         107         726        117-258         3-132      -412 / -240
own trunk, ``-clk_nets``, no balancing            53          678        209-325         n/a        -417 / -118
own trunk, branches balanced to the 90th          17.9        838        380-398 /       63-79      -241 / -109
percentile, column repeaters (``clock_tree.tcl``)                        209-232
================================================  ==========  =========  ==============  =========  ================

The last row is ``flow/dcmp_top/clock_tree.tcl``, which serves as both
hooks of the tree step. Ahead of the tree it takes the tile pins and ring
clocks off ``clk_top``, splits the top's registers into the dispatcher,
register port and collector regions, runs a trunk of BUFx12 from the top
multiplexer along the spine to each region, and hands the tree builder
only the region taps, the gated nets and ``clk_regs`` (``-clk_nets``), so
the trunk is not buffered again. After the tree it runs each column clock
on repeaters to a buffer at the centre of its two tile pins and four read
clocks, gives each ring pair's write clocks a buffer off the nearest trunk
point, and balances in three passes: the regions at the heads of their
arms, then every branch root to the 90th percentile of the branch means
(290 delay buffers), with one shared delay at the trunk root that sets the
slowest tile pin 391 ps ahead of the registers and each write clock 75 ps
ahead.

What the tree does not fix is left to the repair and to the next pass:
setup of -241 ps at the collector's gate enables, whose enable logic comes
from tiles up to 400 um away while each gate is clocked 150 to 200 ps
ahead of its registers, and hold of -109 ps at the input skid, which is 5%
OCV on about 840 ps of insertion. Moving clock gates before the tree
changed nothing, since the builder moves them to their sinks itself.

The same script then ran inside the flow's tree step on the placement of
R9 (views of the tile's tree, ``make top-cts`` with the script of commit
6b20199). The trunk took 10 buffers for 98 clock nets, the builder added
no delay buffers of its own, and the balancing passes added 290. The
repair after the tree brought setup from 313 violating endpoints to 80,
with -119 ps left on scan inputs of the tiles, which are timed at the core
clock only in the flow's constraints. Hold repair found 10,508 endpoints
and was at -66 ps with 1,325 buffers, worst at the tiles' ring read data,
when the stop that landed this record ended the run:

::

   [INFO FLW-0977] Built a trunk of 10 buffers for 98 clock nets.
   [INFO CTS-0036]  inserted 0 delay buffers
   [INFO FLW-0978] Balancing pass 2: target 836.3 ps, 290 delay buffers in all.
   [INFO RSZ-0094] Found 313 endpoints with setup violations.
       final | 57 | 472 | 34 | 1 | 35 | +0.0% | -119.237 | -120597.3 | -5170.0 | 80 | u_tile7/scan_in[3]
   [INFO RSZ-0046] Found 10508 endpoints with hold violations.
        5650 |  0 | 1325 |  0 | +0.5% | -66.173 | -35186.133 | u_tile6/ring_rdata[127]

The read data's hold comes from the read clocks riding with the tile pins:
the macro's data (218 ps from its clock, typical view) changes before the
tile's registers, 391 ps behind their pin, have taken the previous word.
Delaying each column's read clocks by part of the tile's insertion, instead
of buffering 1,024 data pins, is the next step.

2.11 R12, the tile's first full sign-off
----------------------------------------

``signoff run signoff/dcmp_tile.toml`` on the routed tile of R11 (flow of
commit 5a4d5a5) passed 24 checks and failed three: slack, electrical and
record (no row in ``runs/signoff.csv`` yet). Static IR drop passed at
0.260% on VDD and 0.375% on VSS against the tile's share of 0.4%, on
14.38 mW of workload power at TT, so the flow's own drop figure of R11
(1.14%) was far too pessimistic. DRC, LVS, equivalence, crossings, the
bench on the netlists, coverage and mutants passed.

::

   fail setup/func/SS: -0.005832 ns (at least 0), u_ctrl/bank_stage1$_DFFE_PN_/QN
        to g_lane[5].u_lane/select2[10]$_DFF_P_/D; 16 of 16150 endpoints miss,
        by 0.04246 ns in all
   fail slew/func/SS: 3 pins over; worst u_tables/g_bank[0].u_cum_gate/u_icg/SE
        0.3229 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  ir   drop/VDD 0.26014 % (at most 0.4), drop/VSS 0.37514 % (at most 0.4)

The scan outputs meet logic because the chain stitching wires each chain's
last flop straight to its port, and that flop's output also feeds the
function. The slew miss is on the scan enable's tree.

2.12 ECO on the routed tile
---------------------------

The last misses are fixed on the routed database by ``make tile-eco``
(``flow/common/eco.tcl``), as a stage of its own whose result is the
tile's hand-off. The first version buffered the four scan outputs, repaired
slew, setup and hold with the resizer on the tile's own extraction (setup
+9.7 ps and hold +10.0 ps with 60 hold buffers), and routed the changed
nets again. Its detailed route took up the whole die: pin access alone took
13 minutes, memory grew to 19 GB, and the first pass stood at 685,145
violations when it was stopped. ``global_route -start_incremental`` and
``-end_incremental`` around the edits did not keep the router to the 479
changed nets.

The ECO therefore only swaps cells between threshold-voltage flavours of the
same footprint, which leaves every wire in place, and checks that nothing
else changed. The resizer's own swap move crashed in the global router's
callbacks without a parasitics estimate and stopped with EST-0104 with one,
so the script walks the failing paths itself. Two more faults were met on
the way: extracting inside the ECO session rewrote the database's wires
(the DEF lost 85% of its path statements and sign-off's LVS found 14 wires
missing from the GDS), so the ECO reads the final report's SPEF instead;
and the stock step that copies the constraints expects ``5_route.sdc`` in
the variant's folder.

::

   [INFO FLW-0992] place7352 BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L, slew 312.9 ps
   [INFO FLW-0992] place7366 BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_L, slew 322.9 ps
   [INFO FLW-0998] Setup round 0: 88 paths under the margin, 37 cells swapped, worst -5.9 ps.
   [INFO FLW-0998] Setup round 1: 77 paths under the margin, 9 cells swapped, worst -5.9 ps.
   [INFO FLW-0998] Setup round 2: 73 paths under the margin, 0 cells swapped, worst -5.9 ps.
   [INFO FLW-0997] 48 cells changed flavour.

The full sign-off run after the ECO (R13, ``make signoff-tile`` with
``--record``, which wrote the tile's rows of ``runs/signoff.csv``) passed
slew and LVS again and left two misses, which stand in ``signoff/pending``:

::

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   fail setup/func/SS: -0.005869 ns (at least 0), u_ctrl/bank_stage1$_DFFE_PN_/QN
        to g_lane[5].u_lane/select2[10]$_DFF_P_/D; 9 of 16150 endpoints miss,
        by 0.03007 ns in all
   PASS  ir   drop/VDD 0.26014 % (at most 0.4), drop/VSS 0.37514 % (at most 0.4)

===========================  ============  ============
Item                         R12           R13 (ECO)
===========================  ============  ============
Setup at SS (ps)             -5.8          -5.9
Failing setup endpoints      16            9
Setup TNS (ps)               -42.5         -30.1
Hold at FF (ps)              +3.8          +3.8
Pins over the slew limit     3             0
Ports without a buffer       4             4
===========================  ============  ============

The swaps fix the slew but not the worst setup path: every data cell on
the worst paths is already LVT, and the flow uses no SLVT. The scan output
buffers need new cells and so a routing step that keeps the other wires.
Both stay open for the next routing of the tile, where the chain stitching
will put a buffer in front of each scan output.

2.13 R14, the top on the routed tile's views
--------------------------------------------

The top was run again from synthesis on views of the routed tile (before
its ECO) with the read clocks of section 2.10 delayed, the tile insertion
set to the routed tile's 365 ps, and setup from ``scan_in`` left out of the
flow's constraints (commit 14efbab).

Its first placement spread the collector's queues along the spine towards
their tiles (10th to 90th percentile of x from 106 to 532 um, against 396
to 546 um in R7), and the crossbar from the eight queues to the output
words then missed by 723 ps at 6,031 endpoints after placement repair. The
netlist, the abstract and the constraints of placement were those of R7, so
the spread came from the global placer alone. The collector is now fenced
at the spine's east end beside the output registers (commit 4e31e28):

===================================  ==============  ==================
Placement                            Collector free  Collector fenced
===================================  ==============  ==================
Cells fenced with the collector      0               21,030 in 12,014 um2
Nets repaired for slew and load      5,542           339
Worst setup after placement (ps)     -723            -199, at scan_out
Endpoints failing after placement    6,031           2
===================================  ==============  ==================

The picture ``runs/pictures/dcmp_top_placed.png`` shows this placement:
the dispatcher and input skid at the west end, the collector fence at the
east end, and the spine between them holding the column registers and the
bus repeaters.

The two endpoints left are scan outputs, which the functional constraints
time at the core clock with 400 ps outside: each top segment ends in the
spine, about 150 um from its pin on the north edge. Placement took 55
minutes at eight threads, most of it in the detailed placer with its reach
widened over the whole die.

In the tree step the trunk took 10 buffers for 98 clock nets and the tree
builder no delay buffers. Legalizing the tree moved 14,442 cells by up to
97 um and lengthened the wires by 9%. The balancing passes did not settle:
each raised the common target, from 852 to 904 to 953 ps, with 206, 688 and
887 delay buffers in all, because delaying the early branches moved the
90th percentile that the next pass aimed at. The repair after the tree
started from 2,792 failing endpoints at the collector's group and queue
gates:

::

   [INFO FLW-0977] Built a trunk of 10 buffers for 98 clock nets.
   [INFO CTS-0036]  inserted 0 delay buffers
   [INFO FLW-0978] Balancing pass 0: target 852.0 ps, 206 delay buffers in all.
   [INFO FLW-0978] Balancing pass 1: target 903.6 ps, 688 delay buffers in all.
   [INFO FLW-0978] Balancing pass 2: target 953.4 ps, 887 delay buffers in all.
   [INFO RSZ-0094] Found 2792 endpoints with setup violations.
       final | 36 | 2320 | 359 | 24 | 324 | +0.1% | -352.319 | -33289.8 | -373337.3 | 2735 | u_collect/gen_group\[5\].u_main_gate/u_icg/ENA
   [INFO RSZ-0046] Found 10667 endpoints with hold violations.
           0 |  0 |     0 | 0 | +0.0% | -214.409 | -221032.156 | u_collect/gen_queue[2].gen_entry[3].entry_data[23]$_DFF_P_/SI
       final |  0 | 11270 | 0 | +0.7% | -187.985 |  -60501.230 | u_collect/gen_queue[2].gen_entry[3].entry_data[23]$_DFF_P_/SI

Hold repair then found 10,667 endpoints, the worst on scan inputs inside the
collector's queues, where consecutive flops of a chain sit on gated branches
that the balancing delayed by different amounts, and stopped at -188 ps
after 11,270 buffers. The same skew reaches the chains in shift mode, since
the top's scan clock runs through the same tree. Whether the read clocks' lag of 265 ps cleared hold at the tiles' ring read
data was not checked on its own: the count of failing endpoints (10,667)
is close to that of R10 (10,508), and the report by endpoint group was
still to come. The run was stopped by the landing of this record in the
detailed placement after hold repair (over 40 minutes with the placer's
reach over the whole die), so the top has no tree database saved and no
routed database.

The collector's gates are clocked one subtree ahead of their registers and
take their enables from tiles up to 450 um away, so with the collector at
the east end those enables need a register stage beside each column: an RTL
change, which the freeze allows with this record as its reason. The
balancing needs a fixed target, the tiles' lead set once from the slowest
column clock, instead of a percentile that moves with each pass.

2.14 R15, the tile routed again and signed off
----------------------------------------------

The tile was run again from synthesis with the scan output buffers of
commit 8e16495 and three routing settings (commit 1ceebdf). R11's global
route had loaded M2 to 52% and M3 to 43% of their capacity while M5 and M6
stayed under 7%, and its detailed route started from 18,874 violations and
took 4 hours 10 minutes at four threads. A hook before global routing now
takes half of M2's capacity, 40% of M3's, a quarter of M4's and 15% of M5's
and M6's. The repair keeps 10 ps of setup margin, since sign-off had read
setup about 6 ps worse than the flow's last repair, and the flow runs at
eight threads.

=====================================  ===========  ===========
Item                                   R11          R15
=====================================  ===========  ===========
Global route usage M2 / M3 (%)         52.3 / 42.8  60.2 / 48.4
Global route usage M5 / M6 (%)         6.9 / 5.7    14.0 / 8.6
Violations after the first pass        18,874       15,092
Detailed routing time                  4 h 10 min   2 h 07 min
Threads                                4            8
Setup after the tree's repair (ps)     +0.0         +10.0
Setup after routing, own STA (ps)      -5.8         +9.2
Hold at FF after routing (ps)          +2.1         +5.0
=====================================  ===========  ===========

The usage figures are against each layer's capacity after its adjustment,
so R15's higher M2 share is of a smaller capacity. Demand moved from M2
(157,841 to 120,438) to M4, M5 and M6. The ECO stage found one path under
its 10 ps margin and swapped nothing.

``make signoff-tile`` with ``--record`` then gave the tile's first SIGNOFF
PASS, 26 checks passed:

::

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
          note: 13946 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PASS dcmp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

===========================  ============  ============
Item                         R13           R15
===========================  ============  ============
Setup at SS (ps)             -5.9          +9.2
Hold at FF (ps)              +3.8          +5.0
Ports without a buffer       4             0
Placed cells                 53,175        52,871
Cell area (um2)              7,699         7,681
Workload power at TT (mW)    14.38         14.33
IR drop VDD / VSS (%)        0.260 / 0.375 0.272 / 0.298
Mean insertion at SS (ps)    365           363
Port register skew SS (ps)   n/a           31.1
===========================  ============  ============

The worst setup path is still the bank select to the lanes' ``select2``
registers, now with 9.2 ps to spare. Both rows of ``signoff/pending`` are
removed. The tile's shift configuration then read 6.52 mW with IR drops of
0.058% on VDD and 0.070% on VSS, and its idle configuration 1.100 mW, 7.7%
of the workload (``make targets``, which also found no SLVT cell among
52,871 and chains of 2,009 and 2,010 flops). The scan shift simulation
passed on this netlist. The clock report gives 340 to 395 ps of insertion
at SS (mean 363 ps), 1,905 hold buffers and 74 clock gates. The views for
the top were written from this database, one corner a session.

2.15 R16, trials of the top's tree and output flops
---------------------------------------------------

R14's tree step was judged again in scratch sessions, without the repair,
on the placement of R14 (views of the routed tile before its ECO) with the
tree script of commit 6231344. The balancing target is now set once and
kept. In pass 1 the 90th percentile of the branch means was 852.3 ps, and
since the latest tile pin (401.8 ps) plus the tile's 365 ps came to less,
four delay buffers came off the trunk root and the target settled at
764.3 ps:

::

   [INFO FLW-0978] Balancing pass 0: target 746.5 ps, latest tile pin 385.0 ps, 174 delay buffers in all.
   [INFO FLW-0979] Balancing pass 1: branch means 621.2 to 983.8 ps, median 721.3, 90th percentile 852.3.
   [INFO FLW-0978] Balancing pass 1: target 764.3 ps, latest tile pin 401.8 ps, 669 delay buffers in all.
   [INFO FLW-0979] Balancing pass 2: branch means 748.3 to 883.2 ps, median 771.3, 90th percentile 791.7.
   [INFO FLW-0979] Balancing pass 3: branch means 738.5 to 880.7 ps, median 766.9, 90th percentile 783.1.
   [INFO FLW-0978] Balancing pass 3: target 764.3 ps, latest tile pin 413.1 ps, 685 delay buffers in all.

=============================  ============  ==============
Item                           R14           R16 trial
=============================  ============  ==============
Balancing target (ps)          852, 904, 953 764.3, kept
Delay buffers                  887           685
=============================  ============  ==============

In this trial every buffer that the tree dropped inside a fence was first
made a member of that fence (2,482 cells), which cut the first detailed
placement after the tree from over 20 minutes to under 6. It also made the
placer pack whole fences: that call raised the wire length by 53% (R14's
tree raised it by 9%). The same rule in a placement trial raised it by 71%
(R14's placement, 18%), so it was withdrawn (commit d114a4d), and the
timing figures of this trial rest on the packed placement. Before any
repair the trial read:

=================================================  ==========  =========
Endpoint group (before repair, placement estimate)  Worst (ps)  Failing
=================================================  ==========  =========
``out_data``, setup                                 -588.6      953
output group gates, setup at ENA                    -487.1      16
output and skid flops, setup at D                   -403.4      1,999
input skid data, hold at D                          -187.6      1,609
output and skid flops, hold at SI                   -226.0      333
ring read data at the tiles, hold                   +178.1      0
macro write data, hold                              +6.5        0
macro read address, hold                            +35.7       0
=================================================  ==========  =========

The read-clock lag of R14 therefore clears hold at the tiles' read data.
The eight output groups are the rest. Each gates its 128 output flops and
its 128 skid flops with one gate apiece, and their gated trees took 230 to
360 ps below the gate (gate clock near 520 ps, flops near 850 ps), since a
group's flops were spread along the east edge. In R14's placement, before
any tree, group 0's output flops already stood between y = 105 and 209 um
while its pins lie between y = 249 and 284 um. A fence for each group's
band of pins stopped the timing-driven global placer with RSZ-2008 (wire
step options empty) in its virtual repair. The placement hook now puts
each output flop in the row of its pin with its skid flop beside it, and
each gate at the middle of its flops (commit d114a4d, withdrawn after
R17).

A placement with that hook (same views and synthesis, scratch session)
ended with 7 endpoints failing at ideal clocks, the worst at the skid gate
of group 7 (-21.1 ps), which now stands about 90 um from the collector
fence, where its enable is formed. Its tree trial was stopped after 25 minutes in the first
detailed placement after the tree, since it could not end before this
record was landed. The enables of the output gates need a register stage
beside the groups, which is an RTL change; the input skid's two gates, one
per 1,024-bit entry, span the whole west edge and are the same case.
Neither is made yet.

2.16 R17, the top placed on the signed-off tile's views
-------------------------------------------------------

``make top-place`` ran from synthesis on the views of R15 with the output
flops at their pins (flow of commit d114a4d). It took 69 minutes. The last
repair of the placement stage ended at -44.8 ps with 564 endpoints
failing, and the legalization after it left -445.6 ps (TNS -358 ns):

::

   final |  143 | 2183 |  86 | 11 | 413 | +0.0% | -44.761 | -116627.5 | -10896.9 | 564 | out_data[1009]
   wns max -445.6
   tns max -358196.8

The worst path runs from the beat counter through the collector's rotation
to an output flop of group 5, and its select net crosses the collector
fence on wires of 431 ps slew. With the output flops at their pins, every
rotated word now travels up to 140 um from the fence to its flop after
three levels of multiplexers. The same report lists 6,031 scan-enable pins
in the collector's queues over the slew limit (867 ps at worst). Both come
after the last legalization, which keeps a fence's sites for its members
and so moves the buffers that the repair just placed inside a fence out of
it. R14's placement, with the output flops free inside the east fence,
ended at -199 ps on two scan outputs only, so the pin placement is
withdrawn. The late enables of the output group gates at the tree (section
2.15) stay the open cause there. The flow's SDC also changed after
this run (``scan_out`` has no outside budget in func, commit 52edf24),
so the top's stages rerun from synthesis.

Not run on the top in this record: the tree step, routing, sign-off,
flat timing, the scan shift simulation on its final netlist and the
four-state simulation on netlists.

3 RTL freeze
============

The RTL is frozen at commit 93ba6a2. The tile's RTL has not changed since
commit 0a23c50, on which its runs R4 and R8 to R13 were made, and the top's
last change is the dispatcher's framing loop (run record 2.9). A later RTL change needs a reason from a report, a review finding or
a failing test, and is recorded here. At freeze the bench passes its
fifteen sign-off items on RTL and netlists, with 100% of lines and 100% of
branches covered and 96.7% of the mutants (80% of the control mutants)
caught (R13). The cell counts and outlines below are those of the frozen
RTL.

=====================  ================  ===================  =========================
Level                  Cells at          Cells placed          Die outline (um)
                       synthesis         (R13, routed tile)
=====================  ================  ===================  =========================
``dcmp_tile``          49,178            53,175               123.768 x 103.140
``dcmp_top`` (own)     34,143            see R14              551.880 x 286.200
=====================  ================  ===================  =========================

The top's count excludes its eight tiles and sixteen ring macros. With eight
tiles the block holds about 427,600 cells at synthesis, against the
requirements' estimate of about 223,000 instances (run record 2.2).
