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
out on it (R48) and fails sign-off on timing, slew and clock slew.** The
byte feed fetches the first two words of each lane's next segment into
registers of their own, and its raw buffer of twelve words keeps the read
port ahead of the header reads near the change of chunk, so the rate holds
at 64 values per cycle in every bench case inside the rate promise, with no
output cycle lost (run records 2.41, 2.45 and 2.47).
`STATUS.BUSY` counts a header that waits behind `PAUSE`, and the register
port reaches the core over a link that either reset takes down, with a
served flag that keeps a write from being served twice across a core reset.

The tile R48 (RTL of commit 4befa33, flow and bench of 06daee1) is
**SIGNOFF PASS** with 27 checks passed: setup +10.06 ps, hold +3.58 ps,
16.18 mW (record in `runs/signoff.csv`). It fills 76.4% of its frozen
outline, against the 58% that sized it.

The top R48 (commit 01c87d2, on the tile's R48 views) routed to 0
violations. Its ECO of commit e65cc03 (R48e) changes flavours only:
besides low Vt on setup paths, it moves 33 clock branches later by giving
121 buffers of their delay chains regular Vt, where their registers miss
setup and keep hold (run record 2.48). That took the misses behind
`out_ready` from -37.7 ps at 745 endpoints to -24.2 ps at 151, and the
register port's read data in `shift` from -16.2 ps to -1.5 ps at SS.
`signoff run` ran on R48e in three parts, since the kernel stopped the
first for memory after `macros`: 23 checks passed, `slack`, `electrical`,
`clocks` and `sdc` are open on the items of `signoff/pending`, `drc` was
stopped for time after 134 of its 403 windows, `goals` judged the
throughput alone, since the part with the bench had no layout figures, and
`record` was not run.

Open are setup at SS behind `out_ready`, 117 of the 151 endpoints being
state registers on one branch that the middle slices' hold keeps in place,
hold -20.2 ps at FF at three scan links, -1.5 ps at SS in `shift` at the
register port's read data, 32 pins over the slew limit, the clock slew of
107.9 ps at TT at 2 pins and the 'tool:' row of `sdc`. An ECO with delay
cells (`TOP_ECO_BUFFERS=1`), which would mend those holds and slews and
move the state registers' branch, has not routed to its end (R48b: 4,458
violations left). Figures of the table name their run; older runs' stand
where R48e has none. See `signoff/pending`, where every miss is listed
with the run that measured it.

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
| Top sign-off | SIGNOFF PASS | not signed off: `signoff run` on R48e in three parts (the kernel stopped the first for memory after `macros`): 23 checks passed (`rtl`, `equiv`, `lvs`, `routing`, `ir`, `gatesim`, `mutants`, `levels` among them), `slack`, `electrical`, `clocks` and `sdc` open on the pending items, `drc` stopped for time after 134 of its 403 windows, `goals` judged the throughput (64.00) and found no die area in the part with the bench, `record` not run | `signoff run` on `signoff/dcmp_top.toml`, then `--only` the checks after `macros` (R48e, e65cc03) |
| Top setup at SS, 833 ps | no negative slack | -24.2 ps at 151 endpoints, all behind `out_ready`: 117 state registers to -24.2 ps, 27 pin registers to -6.6 ps, 7 `control_n` to -8.4 ps (R48e); R48 with its swaps-only ECO: -37.7 ps at 745 endpoints (630 pin registers); R47 before any ECO: -34.8 ps at 1,146 endpoints with `in_data` at -26.5 ps; R34: -176.8 ps across the die | `signoff run` (R48e, e65cc03) |
| Top hold, func, SS, TT and FF | no negative slack | met at SS, -5.7 ps at TT (1 endpoint) and -20.2 ps at FF (3), scan links into the dispatcher's tile 5 transport register and the collector's queue 0 and 6 credit registers (R48e, as on R48 with its swaps-only ECO); R47 before any ECO: -12.2 and -24.5 ps | `signoff run` (R48e, e65cc03) |
| Top hold, shift | no negative slack | -1.5 ps at SS (2 endpoints, the register port's read data), -5.7 ps at TT (16, that read data and the scan link above) and -20.2 ps at FF (10) (R48e); R48 with its swaps-only ECO: -16.2, -12.6 and -20.2 ps | `signoff run` (R48e, e65cc03) |
| Top global routing | no overflow | 0 after 10 extra iterations, 16.06% of the resources (R48); 0 after 10 (R47), 9 (R46, R45); overflow left after 30 iterations (R35) | `make top-route` (R48, 01c87d2) |
| DRC, LVS, routing | clean | tile: 0 DRC (16,894 markers in 14 rules that stock blocks break too, 36 of 143 windows), LVS and routing pass (R48); top: LVS and routing pass (R48e); `drc` ran 134 of its 403 windows on R48e and was stopped for time, so the last whole result is R34's: 0 DRC on 403 of 2,013 windows, 444,808 markers in 18 rules that stock blocks break too | `signoff run` (tile R48, top R48e) |
| Early sign-off of constraints and taps | SIGNOFF PARTIAL, nothing failed | both levels | `make tile-early`, `make top-early` (CI on the top's synthesized netlist) |
| Static IR drop, tile, functional workload | 0.4% of the 3% (2.4% at workload power) | 0.334% (2.34 mV, VSS; VDD 0.270%) at 16.18 mW (TT) | `make signoff-tile` (R48, 06daee1) |
| Static IR drop, tile, shift | 0.4% | 0.080% VDD, 0.093% VSS at 8.64 mW (TT, 100 MHz shift with random fill) | `signoff/dcmp_tile_shift.toml` (R48, 06daee1) |
| Static IR drop, top, functional workload | 2.0% | 1.96% (13.7 mV, VDD; VSS 1.80%) at 312.16 mW (TT; the ring macros at 1.5 mW each, an estimate), R48e; R48 with its swaps-only ECO: 1.958% | `signoff run` (R48e, e65cc03) |
| Static IR drop, top, shift | 2.0% | 1.149% VDD (8.04 mV), 1.089% VSS at 178.69 mW (R48e); R46: 1.143% | `signoff/dcmp_top_shift.toml` (R48e, e65cc03) |
| Static IR drop, combined, at 1.25 x peak | 3% per rail | R45: func VDD 2.802%, VSS 2.649%; shift VDD 1.441%, VSS 1.366% (top's worst plus tile's worst, the 1 x solutions scaled by 1.25); maps in `runs/pictures/ir`. Not redrawn since R45 | `make ir-maps IR_RUN=R45` |
| Idle standard-cell power | 15% of full load or less | tile: 1.425 of 16.175 mW, 8.8% (R48's idle and functional sign-off runs; R46: 8.7%); top: 26.43 of 182.31 mW, 14.5% (tiles counted with their own runs, R48's), R48e; R46: 14.8% | `signoff/dcmp_tile_idle.toml` (R48), `make targets-top` (R48e, e65cc03) |
| SLVT share | 28% of cells or less | 0 of 625,386 cells at both levels (the flow uses RVT and LVT only) | `make targets-top` (R48e, e65cc03) |
| Scan chains | 32, lengths within 5% | 32 chains of 3,572 to 3,574 flops (spread 0.06%), 114,348 scan flops; the shift simulation of every chain passed (SCAN SHIFT PASS, 1,813 s) on R48e's top netlist with the tile's R48 netlist | `make scan-sim-top` (R48e, e65cc03) |
| Tile floorplan | 1.2:1 at 58%, outline frozen at 123.768 x 103.140 um | 1.200:1 at the frozen outline, 76.4% (scan netlist; 75.3% with the raw buffer of ten words, 67.7% before the second-word register, 61.7% before the first-word register, 57.9% before the byte feed's first change) | `make check-floorplan` (R48, 4befa33) |
| Instances | about 223,000 | 8 x 63,770 tile cells at synthesis plus the top's 44,785 (the size check counts 42,060 without buffers and ties, against its bar of 45,000) | `make tile-synth` (R48), `signoff run` (R45) |
| Coverage | 90% of lines and branches | tile 100% of 593 lines and 100% of 244 branches (the tile's sign-off R48 on 06daee1); top 100% of 1,042 lines and 100% of 412 branches (CI dry run on 3f28b37; `coverage` passed in R48e's sign-off) | `signoff run`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30 and 19 of 20, three more proved equivalent (`signoff run --only mutants` on be2d33e; the tile's sign-off R48 on 06daee1 gave 18 of 20, before the `special` case's chunks in which lanes run dry caught 92); top 29 of 30 and 19 of 20, one more proved equivalent (CI dry run on 3f28b37). Survivors without a test in the bench: tile 96 writes an owed second word into another slot only when a later word of its lane has landed first, which the lane's request order and the parser's read rule prevent (argued and simulated with a monitor on 95,444 owed words, not proved, run record 2.46); top 14 changes `out_data` only while `out_valid` is low (run record 2.40); top 99 asks again for a second word that lands at the change of segment, a repeated ring read that `make read-once` catches and the bench cannot see (run record 2.45) | `signoff run`, in CI |
| Flat timing across the hierarchy | no negative slack | func SS: setup -42.46 ps (863 endpoints behind `out_ready`, its budget counted from a tile register), hold +6.01 ps; func FF hold -20.16 ps; shift SS hold -4.78 ps (`reg_we` to `u_regs/write_q`); shift FF hold -20.16 ps; setup met in func FF and shift (R48e, all four sessions ran); R45: func SS setup -37.55 ps, hold -27.33 ps, func FF hold -48.96 ps | `make flat-timing` (R48e, e65cc03) |
| Four-state reset simulation | no control output unknown | RESET X SIM PASS on the RTL of 4befa33 with the resets released together, the core first at its minimum and the register domain first, each with the workload's first chunk decoded to the model's 64 beats and the byte feed's slot tags preset, which random tags leave unchanged (run record 2.43); on R48e's top netlist with the tile's R48 netlist, with the header alone, RESET X SIM PASS in the same three orders | `make reset-sim` (4befa33), `make reset-sim-netlist` (R48e, e65cc03) |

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
| `make tile-eco`, `make top-eco` | The routed ECO and its final report and GDS, each level's hand-off: Vt swaps, low Vt on setup paths, on the tile regular-Vt clock buffers on the capture branch of a path still under zero, and on the top clock branches moved later by regular Vt on their delay chains where their registers miss setup and keep hold, and regular Vt on hold paths with setup room; on the top with `TOP_ECO_BUFFERS=1` also stronger clock drivers, delay cells in front of the hold endpoints that sessions of each mode and corner list, and slew buffers, placed and routed again (off: its routing has not run to its end, run records 2.46 to 2.48) |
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
