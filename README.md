# Jishui-DCMP

Jishui-DCMP is a BF16 exponent-plane rANS decompressor for one memory-side NoC
port of a training accelerator. It takes a 1,024-bit valid/ready stream of
compressed chunks and returns 64 BF16 values per cycle at 1.2 GHz on ASAP7, in
chunk order. The block is eight identical hardened decoder tiles (`dcmp_tile`,
eight decode lanes each) and a top (`dcmp_top`) that holds the chunk
dispatcher, sixteen `fakeregfile_128x64` ring macros, the output collector and
a request/acknowledge register port.

![Placed top, collector fenced at the east end (run R14)](runs/pictures/dcmp_top_placed.png)

**State: not signed off.** The RTL is frozen (run table, section 3). The
tile is routed, has a GDS and a full `signoff run` in both modes, which
gave SIGNOFF FAIL on two misses: setup -5.9 ps at SS on 9 endpoints, and
the four scan outputs driven straight from their chains' last flops. Both
now stand in `signoff/pending` (a run of those two checks reads them as
open), and the chain stitching of commit 8e16495 adds the scan output
buffers at the tile's next routing. Its IR drop, DRC, LVS, equivalence, crossings, bench,
coverage and mutants pass. The top is placed and its own clock tree is
built (R14), but the repair after the tree did not close setup at the
collector's clock gates, so the top has no routed database, GDS or
sign-off run yet. The instance count is about
twice the requirements' estimate. The table below gives every target
against what has been measured, with the run that measured it.

![Routed tile](runs/pictures/dcmp_tile_routed.png)

The figures come from the runs named in the last column, as the run table
in `runs/runs.rst` details: the tile's sign-off on the RTL of commit
93ba6a2 (the frozen RTL, whose tile part is that of commit 0a23c50) and the
flow of commit 4e31e28 (R13), and the top's placement on the flow of commit
4e31e28 with views of the routed tile before its ECO.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload at 4.81 bits per value | 63.5 values per cycle or more | 64.00 | bench run `workload` in `signoff run` (R13) |
| Throughput, uneven column groups | 63.5 values per cycle or more | 64.00 | bench run `uneven` (R13) |
| Tile setup at SS, 833 ps, both modes | no negative slack | func -5.9 ps on 9 of 16,150 endpoints (TNS -30.1 ps); shift +3,426 ps | `make signoff-tile` (R13) |
| Tile hold, both modes, SS, TT and FF | no negative slack | +3.8 ps (FF) | `make signoff-tile` (R13) |
| Top setup at SS, 833 ps | no negative slack | -199 ps after placement (ideal clocks; 2 endpoints, both scan outputs); after the top's own tree and its repair -352 ps (2,735 endpoints) at the collector's gate enables | `make top-place`, `make top-cts` (R14) |
| Top hold, both modes | no negative slack | -188 ps after the tree step's hold repair (11,270 buffers; placement estimates), worst on scan inputs in the collector | `make top-cts` (R14) |
| Early sign-off of constraints and taps | SIGNOFF PARTIAL, nothing failed | both levels, on their placed databases | `make tile-early`, `make top-early` (CI) |
| Static IR drop, tile, functional workload | 0.4% of the 3% (2.4% at workload power) | 0.260% VDD, 0.375% VSS at 14.38 mW (TT) | `make signoff-tile` (R13) |
| Static IR drop, tile, shift | 0.4% | 0.054% VDD, 0.063% VSS at 6.57 mW (TT, 100 MHz shift with random fill) | `make signoff-tile`, `signoff/dcmp_tile_shift.toml` (R13) |
| Static IR drop, top | 2.0% | top grid only 0.99% VDD, 0.92% VSS at 174 mW; sign-off `ir` not run yet | `make top-ir` (R5) |
| Idle standard-cell power | 15% of full load or less | tile: 1.104 of 14.380 mW, 7.7%; top: not measured yet | `make targets`, `signoff/dcmp_tile_idle.toml` (R13) |
| SLVT share | 28% of cells or less | tile: 0 of 53,175 cells (the flow uses RVT and LVT only) | `make targets` (R13) |
| Scan chains | 32, lengths within 5% | tile: 4 chains of 2,009 and 2,010 flops, shifted on the routed netlist; top: 32 segments of 387 and 388 flops, so chains of 2,396 to 2,398 | `make scan-sim`, `make targets` |
| Tile floorplan | 1.2:1 at 58% | 1.200:1 (123.768 x 103.140 um) at 57.9% (scan netlist) | `make check-floorplan` |
| Instances | about 223,000 | about 427,600 at synthesis (8 x 49,178 tile cells plus 34,143 of the top's own) | `make tile-place`, `make top-place` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run` (R13), in CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 80% | `signoff run` (R13), in CI |
| DRC, LVS, routing | clean | tile: 0 DRC (13,938 markers in rules that stock blocks break too), LVS and routing pass | `make signoff-tile` (R13) |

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
