# Jishui-DCMP

Jishui-DCMP is a BF16 exponent-plane rANS decompressor for one memory-side NoC
port of a training accelerator. It takes a 1,024-bit valid/ready stream of
compressed chunks and returns 64 BF16 values per cycle at 1.2 GHz on ASAP7, in
chunk order. The block is eight identical hardened decoder tiles (`dcmp_tile`,
eight decode lanes each) and a top (`dcmp_top`) that holds the chunk
dispatcher, sixteen `fakeregfile_128x64` ring macros, the output collector and
a request/acknowledge register port.

![Placed top: skid and dispatcher control in the west margin, queues at their tiles, rotation and output registers in the east margin (run R24)](runs/pictures/dcmp_top_placed.png)

**State: not signed off.** The tile is signed off: its second routing (R15,
with the scan output buffers and more room on M2 and M3) gave SIGNOFF PASS
with 26 checks passed, in both modes, and its shift and idle configurations
pass their power and IR checks. The top is not signed off and has no GDS
yet. Global routing of the top overflowed at the spine's east end in every
run up to R20, where the collector's queues, rotation and output registers
all stood. From R21 each queue stands at its tile, and from R23 the
rotation and the dispatcher's control stand in port margins of 40 um. With
a spine of 100.4 um and the scan pins over the channels (R24, die 603.720
by 308.880 um), global routing of the global placement, before the tree,
fell from 75,390 overflow (R21) to 3,253, and in the flow's own global
routing of R24 after the tree it hovered near 2,000 (1,723 after 20 and
2,249 after 25 of 30 iterations, at column 3's north pair) when the run
was stopped. Timing went the other way: R24 placed at -219.7 ps (TNS -216 ns) with ideal clocks and missed by 386.9 ps
after its tree, since the head words and the core reset now cross the die
in one cycle. A trial with the rotation back at the spine's east end (R25)
gained 93 ps on the head words but tripled the overflow. So the top still
has no routed database, GDS or sign-off run. After R24 the collector's
queues got a head word register each and the output multiplexers a read
pointer copy for every 32 pins, aimed at the two largest failing groups,
where the head multiplexer took 174 ps (R24) and the pointer's buffer
levels 148 ps (R21); port behaviour is unchanged (bench 20 of 20), but no
flow run has used that RTL yet, and a second stage of the core reset
along the spine is still to come (run records 2.23 and 3.1). The top's own
checks stand in `signoff/pending`. The instance count is about twice the
requirements' estimate. The table below gives every target against what has been
measured, with the run that measured it.

![Routed tile (R15)](runs/pictures/dcmp_tile_routed.png)

The tile's figures come from the flow of commit 1ceebdf on the frozen RTL
(R15). The top's come from R19 (commit f4febac), R20 (commit e0e13c4) and
R24 (commits 1a77686 and 18e9074), all on the views of R15, as the run table
in `runs/runs.rst` details.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload at 4.81 bits per value | 63.5 values per cycle or more | 64.00 | bench run `workload` in `signoff run` (R15, and on the RTL of fe5d5f1) |
| Throughput, uneven column groups | 63.5 values per cycle or more | 64.00 | bench run `uneven` (R15) |
| Tile setup at SS, both modes | no negative slack | func +9.2 ps (833 ps), shift +3,426 ps | `make signoff-tile` (R15) |
| Tile hold, both modes, SS, TT and FF | no negative slack | +5.0 ps (FF) | `make signoff-tile` (R15) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | `make signoff-tile` (R15) |
| Top setup at SS, 833 ps | no negative slack | -386.9 ps (TNS -327 ns) after the tree and its repair, placement estimates (R24); -219.7 ps after placement, ideal clocks (R24); R20 on the old floorplan: -66.1 ps after the tree | `make top-place`, `make top-cts` (R24) |
| Top hold, both modes | no negative slack | -56.7 ps after the tree step's hold repair with 16,607 buffers, placement estimates (R24) | `make top-cts` (R24) |
| Top global routing | no overflow | 1,723 after 20 and 2,249 after 25 of 30 iterations, not finished (R24, congestion reports); 3,253 after 5 on the global placement (R24, scratch session) | `make top-route` (R24) |
| Early sign-off of constraints and taps | SIGNOFF PARTIAL, nothing failed | both levels, on their placed databases (top: R24) | `make tile-early`, `make top-early` (CI on the top's synthesized netlist) |
| Static IR drop, tile, functional workload | 0.4% of the 3% (2.4% at workload power) | 0.272% VDD, 0.298% VSS at 14.33 mW (TT) | `make signoff-tile` (R15) |
| Static IR drop, tile, shift | 0.4% | 0.058% VDD, 0.070% VSS at 6.52 mW (TT, 100 MHz shift with random fill) | `make signoff-tile`, `signoff/dcmp_tile_shift.toml` (R15) |
| Static IR drop, top | 2.0% | top grid only 0.82% VDD, 0.78% VSS at 174 mW (R24 floorplan); sign-off `ir` not run yet | `make top-ir` (R24) |
| Idle standard-cell power | 15% of full load or less | tile: 1.100 of 14.328 mW, 7.7%; top: not measured yet | `make targets`, `signoff/dcmp_tile_idle.toml` (R15) |
| SLVT share | 28% of cells or less | tile: 0 of 52,871 cells (the flow uses RVT and LVT only) | `make targets` (R15) |
| Scan chains | 32, lengths within 5% | tile: 4 chains of 2,009 and 2,010 flops, shifted on the R15 netlist; top: 32 segments of 388 and 389 flops (R24), so chains of 2,397 to 2,399 | `make scan-sim`, `make targets` |
| Tile floorplan | 1.2:1 at 58% | 1.200:1 (123.768 x 103.140 um) at 57.9% (scan netlist) | `make check-floorplan` |
| Instances | about 223,000 | about 426,200 at synthesis (8 x 49,178 tile cells plus 32,773 of the top's own); the tile has 52,871 placed, the placed top 47,370 cells of its own (R24, by threshold flavour in `place_vt.rpt`) | `make tile-place`, `make top-synth`, `make top-place` |
| Coverage | 90% of lines and branches | tile 100% and 100% (R15); top 100% and 99.7% (RTL of fe5d5f1) | `signoff run`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 80% (R15); top 96.7% and 95% (RTL of fe5d5f1) | `signoff run`, in CI |
| DRC, LVS, routing | clean | tile: 0 DRC (13,946 markers in rules that stock blocks break too), LVS and routing pass | `make signoff-tile` (R15) |

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Design specification: algorithm, units, budgets, clocks, floorplan, test |
| `doc/interface.rst` | Ports, registers, chunk format, framing and error rules |
| `doc/design_review.rst` | Review findings, their fixes and the runs that cover them |
| `runs/runs.rst` | Table of flow runs and a record of each run that decided something |

## Tools

The flow needs the installed `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.
Nothing else is installed by the project.

## Use

| Command | What it does |
|---|---|
| `make test` | The checks run on every landing (CI), summed up as `N passed, N failed` |
| `make tile-place` | Tile synthesis, scan, floorplan, grid and placement |
| `make tile-final` | The tile's clock tree, routing, fill, final report and GDS |
| `make tile-eco`, `make top-eco` | Vt swaps on the routed database, then its final report and GDS: each level's hand-off |
| `make tile-views` | The tile's abstract, GDS and one timing view a corner for the top |
| `make top-place`, `make top-final` | The top on the tile's views, to placement or to GDS |
| `make tile-early`, `make top-early` | `signoff run --early` on each placed level |
| `make check-floorplan`, `make top-check` | Floorplan and scan targets of the placed levels |
| `make tile-clock-report`, `make top-clock-report` | Insertion delay, skew at port registers, hold buffers |
| `make scan-sim`, `make reset-sim`, `make targets`, `make flat-timing` | The project's own checks |
| `make signoff` | Every level to GDS, `signoff run` on each configuration, and the own checks (run with `-k`) |
| `python3 model/gen_cases.py` | Rewrites the bench cases in `tests/cases/` |

`build/` holds every result and is not committed; it may be a link to a cache
folder. Every stage is redone when the content of its inputs changes.
