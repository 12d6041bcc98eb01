#!/usr/bin/env python3
# ============================================================================
# targets.py
# Figures that sign-off does not judge, against their limits
# ============================================================================

import argparse
import json
import os
import sys

from scan_shift_sim import (PHYSICAL, CheckError, KIT_CELL, cell_counts, read_chain_report, read_netlists,
                            top_module, trace_chains)

CHAINS = {"tile": 4, "top": 32}


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def slvt_share(netlists):
    design = read_netlists(netlists)
    top = top_module(design)
    counts = cell_counts(design, top)
    cells = {master: count for master, count in counts.items()
             if KIT_CELL.search(master) and not PHYSICAL.match(master)}
    open_blocks = sorted(master for master in counts if master not in cells and not PHYSICAL.match(master))
    total = sum(cells.values())
    if total == 0:
        raise CheckError("no kit cell in %s" % " ".join(netlists))
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    return slvt, total, open_blocks


# ----------------------------------------------------------------------------
# Chain balance
# ----------------------------------------------------------------------------

def chain_lengths(level, report, tile_report, netlists):
    """Whole chains: from the chain reports, else traced in the netlists."""
    if report:
        lengths = read_chain_report(report)
        if level == "top":
            if not tile_report:
                raise CheckError("the top's chains run through the tiles: give the tile's chain report too")
            tile = read_chain_report(tile_report)
            if len(tile) != CHAINS["tile"]:
                raise CheckError("tile chain report %s lists %d chains, not %d"
                                 % (tile_report, len(tile), CHAINS["tile"]))
            lengths = [length + tile[chain % CHAINS["tile"]] for chain, length in enumerate(lengths)]
        return lengths, report
    if not netlists:
        raise CheckError("no chain report and no netlist to trace")
    design = read_netlists(netlists)
    top = top_module(design)
    traced = trace_chains(design, top, CHAINS[level])
    return [len(chain["flops"]) for chain in traced], "traced in " + " ".join(netlists)


# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

GROUPS  = ("Sequential", "Combinational", "Clock")
FIGURES = ("sequential_power_mw", "combinational_power_mw", "clock_power_mw")


def standard_cell_mw(path):
    """Standard-cell power of one sign-off power result or one report_power text, in mW."""
    if os.path.isdir(path):
        folder = path if os.path.isfile(os.path.join(path, "report.json")) else os.path.dirname(path.rstrip("/"))
        path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError("power result %s is missing: run the power check for it first" % path)
    with open(path) as handle:
        text = handle.read()

    # Sign-off's report.json
    if path.endswith(".json"):
        try:
            report = json.loads(text)
        except ValueError as error:
            raise CheckError("%s is not readable JSON: %s" % (path, error))
        figures = dict(report.get("figures") or {})
        for name, entry in (((report.get("checks") or {}).get("power") or {}).get("figures") or {}).items():
            figures[name] = entry.get("value") if isinstance(entry, dict) else entry
        if all(name in figures for name in FIGURES):
            return sum(float(figures[name]) for name in FIGURES)
        if "power_mw" in figures:
            others = float(figures.get("macro_power_mw", 0)) + float(figures.get("pad_power_mw", 0))
            return float(figures["power_mw"]) - others
        raise CheckError("%s holds no power figures (verdict %s)" % (path, report.get("verdict")))

    # OpenSTA report_power, in watts
    found = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS:
            try:
                found[fields[0]] = float(fields[4])
            except ValueError:
                raise CheckError("%s: unreadable row '%s'" % (path, line.strip()))
    if set(found) != set(GROUPS):
        raise CheckError("%s is neither sign-off's report.json nor report_power text" % path)
    return sum(found.values()) * 1e3


def weighted_mw(entry):
    """A result counted COUNT times, written PATH:COUNT, as for copies of a tile."""
    path, _, count = entry.rpartition(":")
    if path and count.isdigit():
        return int(count) * standard_cell_mw(path)
    return standard_cell_mw(entry)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not judge")
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist for the SLVT share, and for the chains when no report is given")
    parser.add_argument("--chain-report", help="the flow's chain report of this level")
    parser.add_argument("--tile-chain-report", help="at the top, the tile's chain report")
    parser.add_argument("--power-idle", action="append", default=[],
                        help="power of the idle run, PATH or PATH:COUNT; several add up")
    parser.add_argument("--power-load", action="append", default=[],
                        help="power of the workload run, PATH or PATH:COUNT; several add up")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--chain-limit", type=float, default=5.0, help="percent spread of chain lengths")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of the workload's power")
    parser.add_argument("--skip", action="append", default=[], choices=["slvt", "chains", "power"],
                        help="leave a target out")
    args = parser.parse_args()

    results = []

    def judge(name, work):
        if name in args.skip:
            print("%-8s left out" % name)
            return
        try:
            line, passed = work()
        except (CheckError, OSError, ValueError) as error:
            line, passed = "cannot be judged: %s" % error, False
        print("%-8s %s  %s" % (name, line, "pass" if passed else "MISS"))
        results.append(passed)

    def slvt():
        if not args.netlist:
            raise CheckError("no netlist given")
        slvt_cells, total, open_blocks = slvt_share(args.netlist)
        share = 100.0 * slvt_cells / total
        line = "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" % (slvt_cells, total, share, args.slvt_limit)
        if open_blocks:
            line += ", not counting %s" % ", ".join(open_blocks)
        return line, share <= args.slvt_limit

    def chains():
        lengths, source = chain_lengths(args.level, args.chain_report, args.tile_chain_report, args.netlist)
        if len(lengths) != CHAINS[args.level]:
            return "%d chains, not %d (%s)" % (len(lengths), CHAINS[args.level], source), False
        if min(lengths) == 0:
            return "an empty chain among %s" % lengths, False
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        line = "%d chains of %d to %d flops, spread %.2f%% (limit %.0f%%)" % (
            len(lengths), min(lengths), max(lengths), spread, args.chain_limit)
        return line, spread <= args.chain_limit

    def power():
        if not args.power_idle or not args.power_load:
            raise CheckError("give both an idle and a workload power result")
        idle = sum(weighted_mw(entry) for entry in args.power_idle)
        load = sum(weighted_mw(entry) for entry in args.power_load)
        if load <= 0:
            raise CheckError("workload standard-cell power is %.4f mW" % load)
        share = 100.0 * idle / load
        line = "idle %.4f mW of %.4f mW at workload, %.1f%% (limit %.0f%%)" % (idle, load, share, args.idle_limit)
        return line, share <= args.idle_limit

    judge("slvt", slvt)
    judge("chains", chains)
    judge("power", power)

    failed = results.count(False)
    print("TARGETS %s" % ("FAIL: %d of %d missed or not judged" % (failed, len(results)) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
