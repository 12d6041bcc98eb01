# Jishui-DCMP

Jishui-DCMP is a BF16 exponent-plane rANS decompressor for one memory-side NoC
port of a training accelerator. It takes a 1,024-bit valid/ready stream of
compressed chunks and returns 64 BF16 values per cycle at 1.2 GHz on ASAP7, in
chunk order. The block is eight identical hardened decoder tiles (`dcmp_tile`,
eight decode lanes each) and a top (`dcmp_top`) that holds the chunk
dispatcher, sixteen `fakeregfile_128x64` ring macros, the output collector and
a request/acknowledge register port.

![Routed top, 603.720 x 321.840 um: eight tiles in two rows about the spine of ring macros (run R34)](runs/pictures/dcmp_top_routed.png)

**State: not signed off.** The tile is signed off. Built again on this
machine from the same inputs as R15, it repeated R15 exactly and gave
SIGNOFF PASS with 27 checks passed, and its shift and idle configurations
pass their power and IR checks. The top is routed without violations to a
GDS, but `signoff run` does not pass it: setup misses by 176.8 ps across the die at SS, hold by 63.6 ps at the input skid at FF, and electrical, clock and shift-budget items stay open. With the crossing and
unread-input entries added since, every remaining miss is open under its
row in `signoff/pending`, with its figure and cause, and run record 2.29 gives
the details. The instance count is about twice the requirements' estimate.

The tile's figures come from the flow of commit 1ceebdf on the frozen RTL
(R15), repeated on this machine at commit 1165bac. The top's come from R34 (commit
1d7cdf8) on the views of that tile, as the run table in
`runs/runs.rst` details.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload at 4.81 bits per value | 63.5 values per cycle or more | 64.00 | bench run `workload` in `signoff run` (R15, R34) |
| Throughput, uneven column groups | 63.5 values per cycle or more | 64.00 | bench run `uneven` (R15, R34) |
| Tile setup at SS, both modes | no negative slack | func +9.2 ps (833 ps), shift +3,426 ps | `make signoff-tile` (R15, repeated) |
| Tile hold, both modes, SS, TT and FF | no negative slack | +5.0 ps (FF) | `make signoff-tile` (R15, repeated) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `make signoff-tile` (R15, repeated) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; open: slack, clocks, electrical, sdc (structure and crossings failed on entries since added) | `signoff run signoff/dcmp_top.toml` (R34) |
| Top setup at SS, 833 ps | no negative slack | -176.8 ps, 2,784 of 29,730 endpoints (TNS -121.4 ns); output ports -43.6 ps | `signoff run` (R34) |
| Top hold, func, SS, TT and FF | no negative slack | -63.6 ps at FF (1,518 endpoints), -30.6 ps at SS | `signoff run` (R34) |
| Top hold, shift | no negative slack | -551 ps at SS at 54 scan inputs of phases 1 to 3 | `signoff run` (R34) |
| Top global routing | no overflow | 0 after 7 iterations | `make top-route` (R34) |
| DRC, LVS, routing | clean | tile: 0 DRC (13,946 markers in rules that stock blocks break too), LVS and routing pass (R15, repeated); top: 0 DRC on 403 of 2,013 windows (444,808 markers in 18 rules that stock blocks break too), LVS and routing pass (R34) | `signoff run` |
| Early sign-off of constraints and taps | SIGNOFF PARTIAL, nothing failed | both levels | `make tile-early`, `make top-early` (CI on the top's synthesized netlist) |
| Static IR drop, tile, functional workload | 0.4% of the 3% (2.4% at workload power) | 0.272% VDD, 0.298% VSS at 14.33 mW (TT) | `make signoff-tile` (R15) |
| Static IR drop, tile, shift | 0.4% | 0.058% VDD, 0.070% VSS at 6.52 mW (TT, 100 MHz shift with random fill) | `signoff/dcmp_tile_shift.toml` (R15, repeated) |
| Static IR drop, top, functional workload | 2.0% | 1.954% (13.68 mV) at 293.69 mW (TT; the ring macros at 1.5 mW each, an estimate) | `signoff run` (R34) |
| Static IR drop, top, shift | 2.0% | 1.02% (7.15 mV) at 160.98 mW | `signoff/dcmp_top_shift.toml` (R34) |
| Idle standard-cell power | 15% of full load or less | tile: 1.100 of 14.328 mW, 7.7%; top: 19.43 of 163.84 mW, 11.9% (tiles counted with their own runs) | `make targets`, `make targets-top` (R15, R34) |
| SLVT share | 28% of cells or less | 0 of 485,122 cells at both levels (the flow uses RVT and LVT only) | `make targets-top` (R34) |
| Scan chains | 32, lengths within 5% | 32 chains of 2,431 to 2,433 flops (spread 0.08%), each shifted on the final netlists | `make scan-sim-top`, `make targets-top` (R34) |
| Tile floorplan | 1.2:1 at 58% | 1.200:1 (123.768 x 103.140 um) at 57.9% (scan netlist) | `make check-floorplan` |
| Instances | about 223,000 | 432,050 at synthesis (8 x 49,178 tile cells plus 38,626 of the top's own); 485,122 in the final netlists | `make top-synth` (R31), `make targets-top` (R34) |
| Coverage | 90% of lines and branches | tile 100% and 100% (R15); top: passes (R34) | `signoff run`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30 and 17 of 20 with the added bench cases; top: passes with two survivors (R34) | `signoff run`, in CI |
| Flat timing across the hierarchy | no negative slack | func SS setup -188.0 ps, func FF hold -83.4 ps, shift FF hold -73.9 ps | `make flat-timing` (R34) |
| Four-state reset simulation | no control output unknown | fails on `scan_out` (last scan flops have no reset); all other outputs known | `make reset-sim-netlist` (R34) |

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
| `make scan-sim`, `make scan-sim-top`, `make reset-sim-netlist`, `make targets`, `make targets-top`, `make flat-timing` | The project's own checks |
| `make signoff` | Every level to GDS, `signoff run` on each configuration, and the own checks (run with `-k`) |
| `python3 model/gen_cases.py` | Rewrites the bench cases in `tests/cases/` |

`build/` holds every result and is not committed; it may be a link to a cache
folder. Every stage is redone when the content of its inputs changes. The
flow runs the tile at eight threads and the top at twelve (`THREADS`,
`TOP_THREADS`), since its results repeat exactly only at one thread count.
