# Jishui-DCMP

Jishui-DCMP is a BF16 exponent-plane rANS decompressor for one memory-side NoC
port of a training accelerator. It takes a 1,024-bit valid/ready stream of
compressed chunks and returns 64 BF16 values per cycle at 1.2 GHz on ASAP7, in
chunk order. The block is eight identical hardened decoder tiles (`dcmp_tile`,
eight decode lanes each) and a top (`dcmp_top`) that holds the chunk
dispatcher, sixteen `fakeregfile_128x64` ring macros, the output collector and
a request/acknowledge register port.

![Placed top](runs/pictures/dcmp_top_placed.png)

**State: not signed off.** The tile is routed with no router violations
and has a GDS (`make tile-final`); its full sign-off run has not been made
yet. The top's clock tree now uses a trunk of its own (spread of 17.9 ps at
SS in scratch sessions, tile pins 380 to 398 ps ahead), and its first run
through the flow stopped in hold repair (run table, section 2.10), so the
top has no routed database or GDS yet. The instance count is about twice
the requirements' estimate. The table below gives every target against what
has been measured, with the run that measured it.

![Routed tile](runs/pictures/dcmp_tile_routed.png)

The figures come from the runs named in the last column, as the run table
in `runs/runs.rst` details: placement on the RTL of commit e36183c and the
flow of commit 8b7f4ea, the tile's tree, routing and GDS on the flow of commit 5a4d5a5,
and the bench on the RTL of commit 93ba6a2, which is the RTL of this
commit. No RTL freeze is declared yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload at 4.81 bits per value | 63.5 values per cycle or more | 64.00 | bench run `workload` in `signoff run --only bench` |
| Throughput, uneven column groups | 63.5 values per cycle or more | 64.00 | bench run `uneven` |
| Tile setup at SS, 833 ps | no negative slack | -5.8 ps, TNS -42.5 ps routed (own STA, not sign-off); -1.6 ps at global route | `make tile-final` (R11), `make tile-route` (R8) |
| Top setup at SS, 833 ps | no negative slack | 0 ps worst (ideal clocks, placed), 66 pins over the max-slew limit; -119 ps after the top's own tree and its repair, on views of the tile's tree | `make top-place` (R7), `make top-cts` (R10) |
| Early sign-off of constraints and taps | SIGNOFF PARTIAL, nothing failed | both levels, on their placed databases | `make tile-early`, `make top-early` |
| Hold at FF, both modes, every shift phase | no negative slack | tile: +2.1 ps routed, func only (own STA; 2,198 hold buffers); top: -66 ps when the unfinished hold repair was stopped, 10,508 endpoints, worst at the tiles' ring read data | `make tile-route` (R8), `make top-cts` (R10) |
| Static IR drop at 1.25 times peak power | 3% (2.4% at workload power: top 2.0%, tile 0.4%) | top grid only 0.99% VDD, 0.92% VSS at 174 mW; tile 1.14% and 1.24% in the flow's own analysis (likely over its 0.4% share); sign-off `ir` not run | `make top-ir` (R5), `make tile-final` (R11) |
| Idle standard-cell power | 15% of full load or less | not measured (no power run yet) | `make targets` fails until then |
| SLVT share | 28% of cells or less | 0.0% of the placed tile | `make targets` |
| Scan chains | 32, lengths within 5% | tile: 4 chains of 2,009 and 2,010 flops (0.05%); top: 32 segments of 387 and 388 flops, so chains of 2,396 to 2,398; the top's shift simulation is not run yet | `make scan-sim`, `make targets` |
| Tile floorplan | 1.2:1 at 58% | 1.200:1 at 57.9% (scan netlist) | `make check-floorplan` |
| Instances | about 223,000 | about 430,000 at synthesis (8 x 49,178 tile cells plus 33,797 of the top's own) | `make tile-place`, `make top-place` |
| Coverage | 90% of lines and branches | 100% and 99.7% (RTL of commit 93ba6a2) | `signoff run --only coverage`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90% (RTL of commit 93ba6a2) | `signoff run --only mutants`, in CI |
| DRC, LVS, antennas, routing | clean | tile: 0 router violations; sign-off's checks not run | `make tile-final` (R11) |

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
