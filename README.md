# Jishui-DCMP

Jishui-DCMP is a BF16 exponent-plane rANS decompressor for one memory-side NoC
port of a training accelerator. It takes a 1,024-bit valid/ready stream of
compressed chunks and returns 64 BF16 values per cycle at 1.2 GHz on ASAP7, in
chunk order. The block is eight identical hardened decoder tiles (`dcmp_tile`,
eight decode lanes each) and a top (`dcmp_top`) that holds the chunk
dispatcher, sixteen `fakeregfile_128x64` ring macros, the output collector and
a request/acknowledge register port.

![Routed top, 603.720 x 321.840 um: eight tiles in two rows about the spine of ring macros (run R48)](runs/pictures/dcmp_top_routed.png)

**State: the tile is signed off on the current RTL (R48); the top is laid
out on it (R48) and fails sign-off on timing and slew.** The byte feed
fetches the first two words of each lane's next segment into registers of
their own, and its raw buffer of twelve words keeps the read port ahead
of the header reads near the change of chunk, so the rate holds at 64
values per cycle in every bench case inside the rate promise, with no
output cycle lost (run records 2.41, 2.45 and 2.47).
`STATUS.BUSY` counts a header that waits behind `PAUSE`, and the register
port reaches the core over a link that either reset takes down, with a
served flag that keeps a write from being served twice across a core reset.

The tile R48 (RTL of commit 4befa33, flow and bench of 06daee1) is
**SIGNOFF PASS** with 27 checks passed: setup +10.06 ps, hold +3.58 ps,
16.18 mW (record in `runs/signoff.csv`). It fills 76.4% of its frozen
outline, against the 58% that sized it.

The top R48 (commit 01c87d2, on the tile's R48 views) routed to 0
violations and went through its ECO. `signoff run` on it ran without
`bench`, `gatesim`, `coverage`, `mutants` (those run in CI), `drc`,
`clocks`, `sdc`, `constrained`, `exceptions` and `record`, so `goals`
found no throughput figure and failed, and the run ends SIGNOFF FAIL with
17 checks passed (`rtl`, `equiv`, `lvs`, `routing`, `ir` and `levels`
among them) and `slack` and `electrical` open on the items of
`signoff/pending`. The NoC inputs' hold margin of 30 ps in the tree step
took `in_data` from -26.5 ps to +12.4 ps of setup, and the dispatcher's
transport control now meets it. Open are setup -37.7 ps at SS at 745
endpoints, all behind `out_ready`, hold -20.2 ps at FF at one scan link in
`func` and -16.2 ps at SS at the register port's read data in `shift`, 32
pins over the slew limit, and from R47 the clock slew of 110.0 ps at 3 pins
and the 'tool:' row of `sdc`. Figures of the table name their run; older
runs' stand where R48 has none. See `signoff/pending`, where every miss is
listed with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload at 4.81 bits per value | 63.5 values per cycle or more | 64.00 | bench run `workload` in `signoff run --only bench` (RTL of 4befa33, tile sign-off R48) |
| Throughput, uneven column groups | 63.5 values per cycle or more | 64.00 | bench run `uneven` (RTL of 4befa33, tile sign-off R48) |
| Throughput, dense renormalization inside the rate promise | 63.5 values per cycle or more, and no output cycle lost | 64.00, no cycle lost (63.93 with the raw buffer of ten words, 57.31 on the frozen RTL) | bench run `dense` (RTL of 4befa33, tile sign-off R48) |
| Throughput at the change of chunk: a busy tail, a burst in the last eight steps, unread words at a segment's end | 63.5 values per cycle or more, and no output cycle lost | 64.00, 64.00, 64.00 (63.02, 57.29, 58.67 before the first-word register) | cases `rate_busy`, `rate_tail`, `rate_unread` in bench run `dense` (RTL of 4befa33, tile sign-off R48) |
| Throughput at the change of chunk: unread words after an early burst, in lanes 0 to 3 (2.69 bits per value, 54-word sub-streams) and in lane 0 alone (1.75 bits per value, 46 words) | 63.5 values per cycle or more, and no output cycle lost | 64.00, 64.00 (61.13 and 63.02 on the RTL of 05023aa, commit 5b751d5, before the second-word fetch, with 3 and 1 output cycles lost before beat 5 of every chunk) | cases `rate_head`, `rate_solo` in bench run `dense` (RTL of 4befa33, tile sign-off R48) |
| Throughput with two long lane segments: lanes 3 and 7 of every tile rare on every step, ten words each (6.25 bits per value, 62-word sub-streams) | 63.5 values per cycle or more, and no output cycle lost | 64.00, no cycle lost (63.02 with the raw buffer of ten words, RTL of 9641b44, one output cycle lost before beat 59 of every chunk) | case `rate_pair` in bench run `dense` (RTL of 4befa33, tile sign-off R48) |
| Tile setup at SS, both modes | no negative slack | +10.06 ps (func SS) | `make signoff-tile` (R48, RTL of 4befa33, flow of 06daee1) |
| Tile hold, both modes, SS, TT and FF | no negative slack | +3.58 ps (FF) | `make signoff-tile` (R48, 06daee1) |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed, 7 not applicable, recorded in `runs/signoff.csv` | `make signoff-tile SIGNOFF_ARGS=--record` (R48, 06daee1) |
| Top sign-off | SIGNOFF PASS | not signed off: on R48 with its ECO, without `bench`, `gatesim`, `coverage`, `mutants` (in CI), `drc`, `clocks`, `sdc`, `constrained`, `exceptions` and `record`: 17 checks passed (`rtl`, `equiv`, `lvs`, `routing`, `ir`, `levels` among them), `slack` and `electrical` open on the pending items, `goals` failed for want of the bench's figure; R47 before any ECO: 22 checks passed with `clocks` (clock slew 110.0 ps at 3 pins) and `sdc` (the 'tool:' row) failed | `signoff run --only ...` on `signoff/dcmp_top.toml` (R48, 01c87d2) |
| Top setup at SS, 833 ps | no negative slack | -37.7 ps at 745 endpoints, all behind `out_ready` (630 pin registers to -37.7 ps, 107 state registers to -22.3 ps); `in_data` +12.4 ps (R48 with its ECO); R47 before any ECO: -34.8 ps at 1,146 endpoints with `in_data` at -26.5 ps; R34: -176.8 ps across the die | `signoff run` (R48, 01c87d2) |
| Top hold, func, SS, TT and FF | no negative slack | met at SS, -5.7 ps at TT (1 endpoint) and -20.2 ps at FF (3), a scan link inside the dispatcher's tile 5 columns (R48 with its ECO); R47 before any ECO: -12.2 and -24.5 ps | `signoff run` (R48, 01c87d2) |
| Top hold, shift | no negative slack | -16.2 ps at SS (30 endpoints) and -12.6 ps at TT (31), the register port's read data; -20.2 ps at FF (32, the scan link above) (R48 with its ECO); R47 before any ECO: -11.8, -14.5, -24.5 ps | `signoff run` (R48, 01c87d2) |
| Top global routing | no overflow | 0 after 10 extra iterations, 16.06% of the resources (R48); 0 after 10 (R47), 9 (R46, R45); overflow left after 30 iterations (R35) | `make top-route` (R48, 01c87d2) |
| DRC, LVS, routing | clean | tile: 0 DRC (16,894 markers in 14 rules that stock blocks break too, 36 of 143 windows), LVS and routing pass (R48); top: LVS and routing pass (R48 with its ECO); `drc` not run on the top since R34 (R34: 0 DRC on 403 of 2,013 windows, 444,808 markers in 18 rules that stock blocks break too) | `signoff run` (tile R48, top R48) |
| Early sign-off of constraints and taps | SIGNOFF PARTIAL, nothing failed | both levels | `make tile-early`, `make top-early` (CI on the top's synthesized netlist) |
| Static IR drop, tile, functional workload | 0.4% of the 3% (2.4% at workload power) | 0.334% (2.34 mV, VSS; VDD 0.270%) at 16.18 mW (TT) | `make signoff-tile` (R48, 06daee1) |
| Static IR drop, tile, shift | 0.4% | 0.080% VDD, 0.093% VSS at 8.64 mW (TT, 100 MHz shift with random fill) | `signoff/dcmp_tile_shift.toml` (R48, 06daee1) |
| Static IR drop, top, functional workload | 2.0% | 1.958% (13.7 mV, VDD; VSS 1.803%) at 312 mW (TT; the ring macros at 1.5 mW each, an estimate), R48 with its ECO; R47: 1.96% | `signoff run` (R48, 01c87d2) |
| Static IR drop, top, shift | 2.0% | 1.143% VDD (8.00 mV), 1.084% VSS at 177.93 mW (R46 with its ECO); R45: 1.085% | `signoff/dcmp_top_shift.toml` (R46, e30ec49) |
| Static IR drop, combined, at 1.25 x peak | 3% per rail | R45: func VDD 2.802%, VSS 2.649%; shift VDD 1.441%, VSS 1.366% (top's worst plus tile's worst, the 1 x solutions scaled by 1.25); maps in `runs/pictures/ir`. Not redrawn on R46, whose single-level figures above are within 0.06 points of R45's | `make ir-maps IR_RUN=R45` |
| Idle standard-cell power | 15% of full load or less | tile: 1.425 of 16.175 mW, 8.8% (R48's idle and functional sign-off runs; R46: 8.7%); top: 27.09 of 182.67 mW, 14.8% (tiles counted with their own runs, R46's; R45: 15.2%) | `signoff/dcmp_tile_idle.toml` (R48), `make targets-top` (R46, e30ec49) |
| SLVT share | 28% of cells or less | 0 of 619,654 cells at both levels (the flow uses RVT and LVT only) | `make targets-top` (R46, e30ec49) |
| Scan chains | 32, lengths within 5% | 32 chains of 3,572 to 3,574 flops (spread 0.06%), 114,348 scan flops; the shift simulation of every chain passed (SCAN SHIFT PASS, 2,031 s) on R48's routed top netlist before its ECO with the tile's R48 netlist | `make scan-sim-top SCAN_TOP_ODB=build/flow/dcmp_top/final.odb` (R48, 01c87d2) |
| Tile floorplan | 1.2:1 at 58%, outline frozen at 123.768 x 103.140 um | 1.200:1 at the frozen outline, 76.4% (scan netlist; 75.3% with the raw buffer of ten words, 67.7% before the second-word register, 61.7% before the first-word register, 57.9% before the byte feed's first change) | `make check-floorplan` (R48, 4befa33) |
| Instances | about 223,000 | 8 x 63,770 tile cells at synthesis plus the top's 44,785 (the size check counts 42,060 without buffers and ties, against its bar of 45,000) | `make tile-synth` (R48), `signoff run` (R45) |
| Coverage | 90% of lines and branches | tile 100% of 593 lines and 100% of 244 branches (the tile's sign-off R48 on 06daee1); top 100% of 1,042 lines and 100% of 412 branches (CI dry run on 01c87d2) | `signoff run`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30 and 19 of 20, three more proved equivalent (`signoff run --only mutants` on be2d33e; the tile's sign-off R48 on 06daee1 gave 18 of 20, before the `special` case's chunks in which lanes run dry caught 92); top 29 of 30 and 19 of 20, one more proved equivalent (CI dry run on 01c87d2). Survivors without a test in the bench: tile 96 writes an owed second word into another slot only when a later word of its lane has landed first, which the lane's request order and the parser's read rule prevent (argued and simulated with a monitor on 95,444 owed words, not proved, run record 2.46); top 14 changes `out_data` only while `out_valid` is low (run record 2.40); top 99 asks again for a second word that lands at the change of segment, a repeated ring read that `make read-once` catches and the bench cannot see (run record 2.45) | `signoff run`, in CI |
| Flat timing across the hierarchy | no negative slack | func SS: setup -37.55 ps (2,289 endpoints behind `out_ready`), hold -27.33 ps; func FF hold -48.96 ps; shift SS hold -46.32 ps; shift FF hold -49.20 ps; setup met in func FF and shift (R45 with its ECO, all four sessions ran; not run on R46) | `make flat-timing` (R45, ed26ef0) |
| Four-state reset simulation | no control output unknown | RESET X SIM PASS on the RTL of 4befa33 with the resets released together, the core first at its minimum and the register domain first, each with the workload's first chunk decoded to the model's 64 beats and the byte feed's slot tags preset, which random tags leave unchanged (run record 2.43); on R48's routed top netlist (before its ECO) with the tile's R48 netlist, with the header alone, RESET X SIM PASS in the same three orders | `make reset-sim` (4befa33), `make reset-sim-netlist` (R48, 01c87d2) |

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Design specification: algorithm, units, budgets, clocks, floorplan, test |
| `doc/interface.rst` | Ports, registers, chunk format, framing and error rules |
| `doc/integration.rst` | Integration notes: outline, pins, bumps, clocks, port budgets, scan and tester timing, power, open items |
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
| `make tile-eco`, `make top-eco` | The routed ECO and its final report and GDS, each level's hand-off: Vt swaps, low Vt on setup paths, on the tile regular-Vt clock buffers on the capture branch of a path still under zero, and on the top regular Vt on hold paths with setup room; on the top with `TOP_ECO_BUFFERS=1` also stronger clock drivers, delay cells in front of the hold endpoints that sessions of each mode and corner list, and slew buffers, placed and routed incrementally (off: its routing has not been run to its end, run records 2.46 and 2.47) |
| `make tile-views` | The tile's abstract, GDS and one timing view a corner for the top |
| `make top-place`, `make top-final` | The top on the tile's views, to placement or to GDS |
| `make tile-early`, `make top-early` | `signoff run --early` on each placed level |
| `make check-floorplan`, `make top-check` | Floorplan and scan targets of the placed levels |
| `make tile-clock-report`, `make top-clock-report` | Insertion delay, skew at port registers, hold buffers |
| `make scan-sim`, `make scan-sim-top`, `make reset-sim-netlist`, `make read-once`, `make targets`, `make targets-top`, `make flat-timing` | The project's own checks |
| `make scan-func-proof` | Proof that no `scan_in` bit reaches a captured value with `scan_en` at 0, behind the functional mode's exception |
| `make handoff`, `make handoff-check` | Hand-off views of both levels with their manifest, and a read test of the top's abstract and Liberty |
| `make ir-maps` | Static drop maps of each rail from the sign-off IR results, at 1.25 times the measured power |
| `make signoff` | Every level to GDS, `signoff run` on each configuration, and the own checks (run with `-k`) |
| `python3 model/gen_cases.py` | Rewrites the bench cases in `tests/cases/` |

`build/` holds every result and is not committed; it may be a link to a cache
folder. Every stage is redone when the content of its inputs changes. The
flow runs the tile at eight threads and the top at twelve (`THREADS`,
`TOP_THREADS`), since its results repeat exactly only at one thread count.
