.. ============================================================================
.. integration.rst
.. Integration notes of the decompressor for the chip
.. ============================================================================

====================================
Jishui-DCMP integration notes
====================================

1 Block
=======

``dcmp_top`` is delivered as one hard macro on ASAP7. It holds eight
``dcmp_tile`` copies, sixteen ``fakeregfile_128x64`` ring macros, the
dispatcher, the collector and the register port, and it runs ``clk_core`` at
1.2 GHz (833 ps). The chip places it, feeds its supply from bumps above it,
balances its clocks and drives its ports within the budgets below. Port
behaviour, registers and the chunk format are given in the Jishui-DCMP
interface specification, which these notes do not repeat.

Every figure names the run that produced it. The figures are those of run
R34 (top at commit 1d7cdf8, tile from the flow of R15 repeated at commit
1165bac). R34 is routed to GDS but not signed off, and section 11 lists what
is still open.

1.1 Hand-off views
------------------

``make handoff`` writes the views of each level from its final database, the
result of the ECO stage (``make tile-eco``, ``make top-eco``), into
``build/handoff/dcmp_top`` and ``build/handoff/dcmp_tile``. It reruns only
when the database, the constraints or the views' scripts change. Each folder
holds the files below and a ``manifest.txt`` with the sha256 checksum of each
file, the run, the commit of the flow that made the database and the commit
of the scripts that wrote the views.

======================================  ==================================================================
File                                    Contents
======================================  ==================================================================
``<level>.gds``                         layout; the top's includes the tiles
``<level>.lef``                         abstract, every used layer blocked over the whole outline
``<level>_slow.lib``, ``_typical``,     timing model of mode ``func`` at SS, TT and FF, each written in an
``_fast``                               OpenROAD session with that corner alone
``<level>.v``                           netlist without taps, fillers and decaps
``<level>.phys.v``                      netlist with every cell and the supply pins
``<level>_slow.spef``, ``_typical``,    parasitics of the level's own nets
``_fast``
``<level>.func.sdc``, ``.shift.sdc``    constraints of each mode as OpenSTA read them at SS, with the port
                                        budgets' reference pins resolved
======================================  ==================================================================

The points below matter when the views are read.

* The models are written from the constraints without ``set_driving_cell``,
  because ``write_timing_model`` would count the driver into every arc of the
  clock pins. With several corners in one session the fast model would get
  the slow clock-to-output, so each corner has a session of its own.
* The models list ``VDD`` and ``VSS`` as plain input pins without arcs. They
  are supply pins in the abstract and the netlists.
* ASAP7 has one set of extraction rules, so the three SPEF files differ only
  in their header.
* The kit's ``fakeregfile_128x64`` has an abstract and a typical timing view
  only. Its sixteen copies are empty cells in the top's GDS.
* The models cover mode ``func``. Shift is timed from ``<level>.shift.sdc``
  on the netlist and SPEF.
* The tile's models are identical to the views that the top was built and
  signed off with (``make tile-views``, R34).

1.2 Read test
-------------

``make handoff-check`` reads the top's abstract and models as the chip reads
them. A wrapper netlist ``chip`` instantiates ``dcmp_top`` with the ports of
its netlist. OpenROAD reads the technology LEF, the abstract and the slow
model and links the wrapper, and OpenSTA reads each corner's model and links
it. The check fails on a missing or empty view, a model or abstract that does
not read, a port bit without a model pin or an abstract pin, a clock that the
model does not mark as one, and a port without arcs. The exceptions are named
in the Makefile: the scan clocks, ``scan_en`` and ``test_mode`` (static in
``func``), the two resets (setup only, since they are asynchronous) and
``reg_wdata[31:5]``, which no register reads. On R34 it passes all four
sessions. ``make handoff-check-fails`` shows it failing on a slow model cut
in half and on a folder without the abstract.

The check needs the routed top, which CI does not build, so it belongs to the
release run after ``make handoff``. A session takes about a second.

2 Outline, pins and layers
==========================

The top's outline and pins are given below, from its abstract (R34).

========================  =====================================================
Item                      Value
========================  =====================================================
outline                   603.720 x 321.840 um
signal routing            M2 to M7
supply                    M8 and M9, pins on M9
blocked for the chip      M1 to M9 over the whole outline
pins                      2,205 signal pins, VDD and VSS
========================  =====================================================

The signal pins stand on three edges. Each edge is listed below with its
layers and the ports on it.

=====  ========  =====  ==============================================================
Edge   Layers    Pins   Ports
=====  ========  =====  ==============================================================
west   M4, M6    1,028  ``in_valid``, ``in_ready``, ``in_first``, ``in_last``,
                        ``in_data``
east   M4, M6    1,028  ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,
                        ``out_data``
north  M7        149    clocks, resets, ``test_mode``, ``scan_en``, register port,
                        ``scan_in``, ``scan_out``
=====  ========  =====  ==============================================================

On the west and east edges the pins alternate between M4 and M6 between
y = 64.2 and 257.6 um. The north pins of the clocks, resets,
mode pins and register port stand near the middle of the edge, and each
column's scan pins above the channel beside it. The pin order is given in the
Jishui-DCMP design specification, section 10.4.

3 Supply and bumps
==================

3.1 Bump plan
-------------

The supply pins are the M9 straps, 1.6 um wide, in pairs on a 10 um pitch.
Sign-off feeds them from the bump array below (``signoff/dcmp_top.bumps.toml``, written by ``make
top-bumps``).

========================  ==========================================================
Item                      Value
========================  ==========================================================
array                     12 columns by 7 rows at 50 um, centred on the outline
first bump                x = 26.86 um, y = 10.92 um, on VDD
rails                     VDD and VSS alternate like a chessboard, 42 bumps each
pad                       20 um, covering two M9 straps of its rail
feed                      20 points a bump, 2 um apart along the straps under the pad
supply                    0.70 V
========================  ==========================================================

3.2 IR drop
-----------

The limit is 3% of the supply at 1.25 times peak power, which is 2.4% at the
workload's own power, with 2.0% for the top and 0.4% for the tile. Sign-off
solves the static drop of each level with ideal supplies at the bumps (top)
or at the tile's M6 pins (tile), so the two levels add. The table below gives
the worst drop of each rail at 1.25 times the workload's power, from ``make
ir-maps`` on the sign-off results of R42 (top) and R41 (tile), and what is left of the 3% for the
chip's package, bumps and grid. Static drop is linear in current, so the
figures are the sign-off figures times 1.25.

=====  ====  ==========  ==========  ===========  =============
Mode   Rail  Top         Tile        Top + tile   Left to chip
=====  ====  ==========  ==========  ===========  =============
func   VDD   2.432%      0.346%      2.778%       0.222%
func   VSS   2.244%      0.353%      2.597%       0.403%
shift  VDD   1.307%      0.072%      1.379%       1.621%
shift  VSS   1.235%      0.084%      1.319%       1.681%
=====  ====  ==========  ==========  ===========  =============

The sum adds the worst points of both levels, wherever they lie. At the
tiles' supply terminals the top's drop is lower, and the func sums there are
1.832% on VDD and 1.652% on VSS. In func the chip may therefore lose no more
than 1.6 mV on VDD and 2.8 mV on VSS at 1.25 times peak between its supply
and the bumps. The maps of each rail are in ``runs/pictures/ir``, labelled
R42, with the worst point named. The worst func point is the supply terminal
of ring macro ``u_ring0/u_ram_low/u_macro``, whose power is an estimate from
its Liberty.

The sign-off of R42 with its ECO reads the top's worst drop at the
workload's own power as 1.946% (13.62 mV at 300.3 mW) in func and 1.046%
(7.32 mV at 166.6 mW) in shift, as R41b did.

4 Clocks
========

Each clock is listed below with its pin, its period and the insertion delay
from the pin to the top's registers, at SS and FF from ``make
top-clock-report`` and at TT from sign-off's mean arrival (R34).

=============  =====  ======  =====  =========================  =========================  =======
Clock          Pin    Period  Mode   SS min, mean, max (ps)     FF min, mean, max (ps)     TT mean
=============  =====  ======  =====  =========================  =========================  =======
``clk_core``   north  833 ps  func   746.5, 774.0, 837.9        430.3, 458.7, 522.1        579.9
``clk_reg``    north  10 ns   func   739.9, 784.8, 795.3        422.4, 445.9, 451.8        574.8
``scan_clk0``  north  10 ns   shift  mean 781.6                 mean 468.1                 582.7
=============  =====  ======  =====  =========================  =========================  =======

``scan_clk1`` to ``scan_clk3`` come in on the north edge too, with a period of
10 ns, and rise at 2.5, 5.0 and 7.5 ns. Each clocks the two tiles of its
column and their rings' read ports in shift, and the top's registers stay on
``scan_clk0``.

At SS the port registers of ``clk_core`` lie between 749.6 and 835.0 ps
(85.4 ps apart) and those of ``clk_reg`` between 739.9 and 795.3 ps. The
models carry each clock's insertion as clock tree path arcs, which for
``clk_core`` span 576 to 826 ps at SS and 355 to 537 ps at FF (rising edge).

Every port budget counts from the mean arrival at the block's registers. The
chip must therefore clock the registers that launch into the block and
capture from it about one insertion delay after the block's clock pin, 774 ps
at SS and 459 ps at FF for ``clk_core``. The chip times both corners on
the models. At the inputs hold binds, because the data must stay after the
clock edge at the pin for most of the insertion (``in_first``: 628 ps at SS,
432 ps at FF). ``clk_reg``
is asynchronous to ``clk_core`` and needs no relation to it. In shift the
four scan clocks rise a quarter period apart. The chip must keep that order
and keep the skew between the four pins well under the 2.5 ns step, since
section 9.2 of the design specification times the crossings between phases
from it.

5 Port budgets
==============

Budgets are the time outside the block, counted from the mean arrival of the
port's clock at the block's registers, with a ``BUFx2_ASAP7_75t_R`` driving
each input and 2 fF on each output. Every net carries the library's 320 ps
transition limit. The budgets of each mode are given below, from the
sign-off configuration and the constraints of R34.

======================================  =====  ================  ===============  ============
Ports                                   Mode   Clock             Outside, max     Outside, min
======================================  =====  ================  ===============  ============
``in_valid``, ``in_first``,             func   ``clk_core``      400 ps           0
``in_last``, ``in_data``, ``in_ready``
``out_ready``, ``out_valid``,           func   ``clk_core``      450 ps           0
``out_first``, ``out_last``,
``out_data``
``reg_*``                               func   ``clk_reg``       4 ns             0
``scan_in``, ``scan_out``               func   ``clk_core``      400 ps           0
``rst_core_n``, ``rst_reg_n``           func   none              833 ps from the  no hold
                                                                 pin, no latency
``test_mode``, ``scan_en``              both   none              static           static
``in_*``, ``out_*``, ``reg_*``,         shift  ``scan_clk0``     4 ns             0
``rst_*``
``scan_in[c]``, ``scan_out[c]``         shift  ``scan_clk<p>``    1 ns             0
======================================  =====  ================  ===============  ============

In shift, ``p`` is ``(c >> 2) & 3``. In func the scan pins are wired but not
used, and sign-off wants a budget on every output of the mode.

6 Reset and modes
=================

Both resets are asynchronous at the pin and synchronized in their own
domain. Their timing, the length for which each must be held and the state
of the ports meanwhile are given in section 4.3 of the interface
specification. ``test_mode`` holds both synchronized resets inactive.

The block has two modes, set by two static pins, as below. Sign-off times
only these two settings, and no capture mode is timed.

=======  =============  ===========  ==============================
Mode     ``test_mode``  ``scan_en``  Clocks running
=======  =============  ===========  ==============================
func     0              0            ``clk_core``, ``clk_reg``
shift    1              1            ``scan_clk0`` to ``scan_clk3``
=======  =============  ===========  ==============================

``test_mode`` selects the six clock multiplexers, which are AND-OR gates
without a glitch guard, and ``scan_en`` reaches every scan flop and clock
gate without a timed path. Both may therefore change only while every clock
is stopped low. The chip changes modes in the order below.

1. From power-up, hold ``test_mode`` and ``scan_en`` at 0 and reset both
   domains as the interface specification requires.
2. To shift, stop ``clk_core`` and ``clk_reg``, raise ``test_mode``, then
   raise ``scan_en``, and start the scan clocks.
3. To return, stop the scan clocks, lower ``scan_en``, then lower
   ``test_mode``, start ``clk_core`` and ``clk_reg``, and reset both domains,
   since the shifted state is no functional state.

The bench's shift run raises both pins together with the clocks stopped.

7 Scan
======

7.1 Chains
----------

The block has 32 chains of full scan, shifted at 100 MHz. Chain ``c`` runs
from ``scan_in[c]`` through chain ``c & 3`` of tile ``c >> 2`` and then
through top segment ``c`` to ``scan_out[c]``, and shifts on the scan clock of
phase ``(c >> 2) & 3``. Each flop has an inverting output, so a bit leaves a
chain of ``n`` flops inverted ``n`` times. The chains of R40 are listed below,
as ``make scan-sim-top`` traced them in the final netlists.

======  ====  =====  ===============  ============================
Chains  Tile  Phase  Clock            Lengths, chain by chain
======  ====  =====  ===============  ============================
0-3     0     0      ``scan_clk0``    2,809  2,810  2,809  2,810
4-7     1     1      ``scan_clk1``    2,809  2,810  2,809  2,810
8-11    2     2      ``scan_clk2``    2,810  2,809  2,810  2,809
12-15   3     3      ``scan_clk3``    2,810  2,809  2,810  2,810
16-19   4     0      ``scan_clk0``    2,809  2,810  2,809  2,810
20-23   5     1      ``scan_clk1``    2,809  2,810  2,809  2,810
24-27   6     2      ``scan_clk2``    2,810  2,809  2,810  2,809
28-31   7     3      ``scan_clk3``    2,810  2,809  2,810  2,810
======  ====  =====  ===============  ============================

Each length is the tile chain (2,205 flops) plus the top segment (604 or
605), 89,906 scan flops in all. The chains of odd length invert. ``make
scan-sim-top`` traces every chain in the final netlists and flushes a random
pattern through each in Icarus. On R40 (the ECO of commit b984e61) it measured every length above and the inversion of exactly the odd chains (SCAN SHIFT PASS, 1,696 s on one thread).

7.2 Tester timing
-----------------

The tester drives each ``scan_in`` and strobes each ``scan_out`` on the phase
of its chain. The figures of each scan pin are given in section 9 (Test) of
the Jishui-DCMP design specification, and the table below takes them from
there.

==================================  ===============  ==============  =====================  =====================
Pins                                Clock            Clock rises at  ``scan_in`` driven     ``scan_out`` strobed
==================================  ===============  ==============  =====================  =====================
chains 0 to 3 and 16 to 19          ``scan_clk0``    0 ns            specification, 9       specification, 9
chains 4 to 7 and 20 to 23          ``scan_clk1``    2.5 ns          specification, 9       specification, 9
chains 8 to 11 and 24 to 27         ``scan_clk2``    5.0 ns          specification, 9       specification, 9
chains 12 to 15 and 28 to 31        ``scan_clk3``    7.5 ns          specification, 9       specification, 9
``scan_en``, ``test_mode``          none             static          section 6              none
==================================  ===============  ==============  =====================  =====================

8 Register port
===============

The register port's four-phase handshake on ``clk_reg`` and its access times
are given in section 2.3 of the interface specification, and its registers in
section 5. Registers of the register domain are served in ``clk_reg``. For
every other register the request crosses to ``clk_core`` and the acknowledge
crosses back, each through a two-flop synchronizer. The address, the write
data and the write flag are held in ``clk_reg`` while the request is high and
are used in ``clk_core`` only behind the synchronized request. The core's
read value is held while the acknowledge is high and is taken in ``clk_reg``
only behind the synchronized acknowledge. The constraints bound every path
between the two clocks to one core period (833 ps), without latency and
without a hold check.

The chip drives ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` from
``clk_reg`` registers within the 4 ns budget and keeps them stable from the
rise of ``reg_req`` until ``reg_ack`` is 1. It needs no synchronizer of its
own on this port.

9 Power
=======

The power of each mode is given below at TT from sign-off (R42 with its
ECO for the top, R41 for the tile), with the workload at 4.81 bits per
value for ``func`` and random fill for ``shift``.

======  ===============  ===================================================================
Mode    Power            Contents
======  ===============  ===================================================================
func    300.33 mW        the whole block; the ring macros' share comes from their Liberty
                         and is an estimate
func    170.52 mW        standard cells of the top (53.30 mW) and of the eight tiles
                         (14.65 mW each)
idle    24.64 mW         standard cells, clocks running with no chunk, 14.4% of full load
shift   166.57 mW        the whole block at 100 MHz; sign-off counts each tile at the
                         14.65 mW of its functional run, where the tile's own shift run
                         gives 7.04 mW
======  ===============  ===================================================================

10 Latency
==========

The latency from a chunk's final input beat to its first output beat is
given in section 3.1 of the Jishui-DCMP interface specification.

11 Open items
=============

R48 does not pass sign-off. The items below affect the chip and stand in
the sign-off's pending list with their causes (run record 2.48 of the run
table).

=====================================  ======================================================
Item                                   R48 with its ECO of commit e65cc03 (R48e)
=====================================  ======================================================
setup, ``func``, SS                    -24.2 ps at 151 endpoints inside the top, all
                                       behind ``out_ready``
hold, ``func``                         met at SS, -5.7 ps at TT at one scan link and
                                       -20.2 ps at FF at three, inside the top
hold, ``shift``                        -1.5 ps at SS at the register port's read data,
                                       -20.2 ps at FF at the same scan links; no scan port
                                       among them
shift budgets of ``scan_in``           phases 1 to 3 read against a mean arrival of 0 ns by
                                       sign-off (a fault of the command)
slew                                   32 pins over 320 ps at SS, worst 386 ps
clocks                                 clock slew 107.9 ps at TT against 60 on 2 pins
flat timing                            setup -42.46 ps at SS behind ``out_ready``, hold
                                       -20.16 ps at FF in both modes, -4.78 ps at SS in
                                       ``shift``; hold met at SS in ``func``
reset simulation                       passes on R48e's netlists
DRC                                    134 of 403 windows run on R48e, then stopped for
                                       time; the last whole run is R34's, which passed
ring macro power                       from the kit's Liberty, an estimate
=====================================  ======================================================
