#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing sessions of the top and their verdict
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
SESSIONS = ["func/SS", "func/FF", "shift/SS", "shift/FF"]
TILES = 8

USAGE = """\
Times dcmp_top in OpenSTA with its eight dcmp_tile copies linked as logic from
the two netlists, the top's SPEF and the tile's SPEF read once for each copy,
in modes func and shift at SS and FF, one session for each mode and corner.

Parasitics come from the folders given by --top-parasitics and
--tile-parasitics, as CORNER.spef. --no-parasitics is for development only: it
times the netlists with pin loads alone, the verdict is ESTIMATE and the exit
code is 3, unless --allow-estimate is given as well, which makes it 0.

Exit codes: 0 PASS, 1 FAIL, 2 usage, 3 ESTIMATE. The check fails on negative
setup or hold slack, a missing input file, a session that crashes or times
out, a report line that cannot be parsed, a register clock pin that no clock
reaches, more than --max-unlinked leaf cells without a Liberty cell (default
0), and more than --max-unannotated drivers that the SPEF files leave wholly
or partly unannotated (default 0). Only a driver whose net reaches another pin
or a port counts, since a net without a sink, such as a clock tree's dummy
load or an unread input, has no wire to annotate. Times are in ps.
"""


# ----------------------------------------------------------------------------
# Arguments and inputs
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-netlist", type=Path, required=True, help="netlist of dcmp_top")
    parser.add_argument("--tile-netlist", type=Path, required=True, help="netlist of dcmp_tile")
    parser.add_argument("--top-parasitics", type=Path, help="folder with the top's CORNER.spef")
    parser.add_argument("--tile-parasitics", type=Path, help="folder with the tile's CORNER.spef")
    parser.add_argument("--no-parasitics", action="store_true", help="time without SPEF, for development only")
    parser.add_argument("--allow-estimate", action="store_true", help="exit 0 on an ESTIMATE verdict")
    parser.add_argument("--func-sdc", type=Path, default=ROOT / "constraints" / "dcmp_top.func.sdc")
    parser.add_argument("--shift-sdc", type=Path, default=ROOT / "constraints" / "dcmp_top.shift.sdc")
    parser.add_argument("--session", action="append", choices=SESSIONS,
                        help="MODE/CORNER to run, repeatable (default: all four)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "own_checks" / "flat_timing")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), metavar="1..4")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one session")
    parser.add_argument("--max-unlinked", type=int, default=0)
    parser.add_argument("--max-unannotated", type=int, default=0)
    args = parser.parse_args()
    if args.no_parasitics == bool(args.top_parasitics or args.tile_parasitics):
        parser.error("give --top-parasitics and --tile-parasitics, or --no-parasitics")
    if not args.no_parasitics and not (args.top_parasitics and args.tile_parasitics):
        parser.error("--top-parasitics and --tile-parasitics go together")
    return args


def absolute(path):
    return path.resolve()


def session_inputs(args, session):
    mode, corner = session.split("/")
    inputs = {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_SDC": absolute(args.func_sdc if mode == "func" else args.shift_sdc),
        "FLAT_TOP_NETLIST": absolute(args.top_netlist),
        "FLAT_TILE_NETLIST": absolute(args.tile_netlist),
        "FLAT_TOP_SPEF": "",
        "FLAT_TILE_SPEF": "",
    }
    if not args.no_parasitics:
        inputs["FLAT_TOP_SPEF"] = absolute(args.top_parasitics) / f"{corner}.spef"
        inputs["FLAT_TILE_SPEF"] = absolute(args.tile_parasitics) / f"{corner}.spef"
    return inputs


def missing_inputs(args, sessions):
    missing = {}
    for session in sessions:
        mode, corner = session.split("/")
        labels = {"FLAT_SDC": f"the {mode} constraints", "FLAT_TOP_NETLIST": "the top's netlist",
                  "FLAT_TILE_NETLIST": "the tile's netlist", "FLAT_TOP_SPEF": f"the top's SPEF at {corner}",
                  "FLAT_TILE_SPEF": f"the tile's SPEF at {corner}"}
        for key, value in session_inputs(args, session).items():
            if key in labels and value != "" and not Path(value).is_file():
                missing.setdefault(str(value), labels[key])
    flow = os.environ.get("FLOW_HOME", "")
    if not flow or not Path(flow, "platforms/asap7/lib/NLDM").is_dir():
        missing["$FLOW_HOME/platforms/asap7/lib/NLDM"] = "the kit's Liberty files"
    if not shutil.which("sta"):
        missing["sta"] = "OpenSTA on PATH"
    return missing


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(args, session):
    folder = absolute(args.work) / session.replace("/", "_")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    environment = dict(os.environ, FLAT_WORK=str(folder))
    environment.update({key: str(value) for key, value in session_inputs(args, session).items()})
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return folder, code, time.monotonic() - start


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

class Unreadable(Exception):
    pass


def lines_of(path, warnings=None):
    if not path.is_file():
        raise Unreadable(f"{path} was not written")
    lines = []
    for index, line in enumerate(path.read_text().splitlines(), 1):
        if warnings is not None and re.fullmatch(r"Warning \d+: .+", line):
            warnings.add(line)
        else:
            lines.append((index, line))
    return lines


def refuse(path, index, line):
    raise Unreadable(f"{path} line {index}: cannot parse '{line}'")


def number(text, path, index, line):
    try:
        value = float(text)
    except ValueError:
        refuse(path, index, line)
    if abs(value) > 1e20:
        raise Unreadable(f"{path} line {index}: no timed path ({text})")
    return value


def read_links(path, warnings):
    count = None
    for index, line in lines_of(path, warnings):
        if match := re.fullmatch(r"unlinked cells (\d+)", line):
            count = int(match[1])
        elif not re.fullmatch(r"unlinked \S+ \S+", line):
            refuse(path, index, line)
    if count is None:
        raise Unreadable(f"{path} has no count of unlinked cells")
    return count


def read_annotation(path, warnings, listed):
    found = {}
    marked = {}
    for index, line in lines_of(path, warnings):
        if match := re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line):
            found[match[2]] = int(match[1])
        elif match := re.fullmatch(r"(loaded|sinkless) (unannotated|partially unannotated) \S+", line):
            marked[match[1], match[2]] = marked.get((match[1], match[2]), 0) + 1
        elif not re.fullmatch(r"  \S+", line):
            refuse(path, index, line)
    if set(found) != {"unannotated", "partially unannotated"}:
        raise Unreadable(f"{path} lacks a count of unannotated drivers")
    if not listed:
        return {"loaded": found["unannotated"] + found["partially unannotated"], "sinkless": 0, **found}
    for kind, count in found.items():
        if marked.get(("loaded", kind), 0) + marked.get(("sinkless", kind), 0) != count:
            raise Unreadable(f"{path} lists other than {count} {kind} drivers")
    loaded = sum(count for (state, _), count in marked.items() if state == "loaded")
    sinkless = sum(count for (state, _), count in marked.items() if state == "sinkless")
    return {"loaded": loaded, "sinkless": sinkless, **found}


def read_checks(path, warnings):
    found = {}
    for index, line in lines_of(path, warnings):
        if match := re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+)\.", line):
            found[match[2]] = int(match[1])
        elif not re.fullmatch(r"  \S.*", line):
            refuse(path, index, line)
    return found


def read_slack(path, warnings):
    found = {}
    for index, line in lines_of(path, warnings):
        if match := re.fullmatch(r"(worst slack|tns) (max|min) (\S+)", line):
            found[match[1], match[2]] = number(match[3], path, index, line)
        elif match := re.fullmatch(r"violating endpoints (max|min) (\d+)", line):
            found["violating", match[1]] = int(match[2])
        else:
            refuse(path, index, line)
    wanted = {(key, side) for key in ("worst slack", "tns", "violating") for side in ("max", "min")}
    if set(found) != wanted:
        raise Unreadable(f"{path} lacks {', '.join(' '.join(key) for key in sorted(wanted - set(found)))}")
    return found


def read_worst(path, warnings):
    rows = []
    for index, line in lines_of(path, warnings):
        if not line or re.fullmatch(r"-+", line) or re.fullmatch(r"Startpoint\s+Endpoint\s+Slack", line):
            continue
        if line == "No paths found.":
            raise Unreadable(f"{path}: no timed path")
        if match := re.fullmatch(r"(\S+) \(.+?\)\s+(\S+) \(.+?\)\s+(\S+)", line):
            rows.append((match[1], match[2], number(match[3], path, index, line)))
        else:
            refuse(path, index, line)
    if not rows:
        raise Unreadable(f"{path} holds no path")
    return rows[0]


def read_references(path, warnings):
    found = []
    for index, line in lines_of(path, warnings):
        if match := re.fullmatch(r"reference (\S+) (\S+)", line):
            found.append((match[1], match[2]))
        else:
            refuse(path, index, line)
    return found


def read_session(folder, listed):
    warnings = set()
    slack = read_slack(folder / "slack.rpt", warnings)
    return {
        "unlinked": read_links(folder / "links.rpt", warnings),
        "annotation": read_annotation(folder / "annotation.rpt", warnings, listed),
        "checks": read_checks(folder / "checks.rpt", warnings),
        "setup": (slack["worst slack", "max"], slack["tns", "max"], slack["violating", "max"]),
        "hold": (slack["worst slack", "min"], slack["tns", "min"], slack["violating", "min"]),
        "setup_path": read_worst(folder / "worst_max.rpt", warnings),
        "hold_path": read_worst(folder / "worst_min.rpt", warnings),
        "references": read_references(folder / "references.rpt", warnings),
        "warnings": sorted(warnings),
        "spef_warnings": sum(1 for _, line in lines_of(folder / "session.log")
                             if re.match(r"Warning \d+: \S+\.spef line \d+", line)),
    }


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(args, session, result, failures, notes):
    setup, hold = result["setup"], result["hold"]
    if setup[0] < 0:
        failures.append(f"FAIL {session}: setup WNS {setup[0]:.2f} ps, TNS {setup[1]:.2f} ps at {setup[2]} endpoints")
    if hold[0] < 0:
        failures.append(f"FAIL {session}: hold WNS {hold[0]:.2f} ps, TNS {hold[1]:.2f} ps at {hold[2]} endpoints")
    if result["unlinked"] > args.max_unlinked:
        failures.append(f"FAIL {session}: {result['unlinked']} leaf cells without a Liberty cell "
                        f"(limit {args.max_unlinked}), see links.rpt")
    annotation = result["annotation"]
    if args.no_parasitics:
        notes.append(f"{session}: no SPEF read, {annotation['unannotated']} drivers without parasitics")
    else:
        notes.append(f"{session}: report_parasitic_annotation found {annotation['unannotated']} unannotated and "
                     f"{annotation['partially unannotated']} partially unannotated drivers, "
                     f"{annotation['sinkless']} of them on nets without a sink")
        if annotation["loaded"] > args.max_unannotated:
            failures.append(f"FAIL {session}: {annotation['loaded']} drivers with a sink lack parasitics "
                            f"(limit {args.max_unannotated}), see annotation.rpt")
    for clock, pin in result["references"]:
        notes.append(f"{session}: port budgets of {clock} count from {pin}")
    for warning in result["warnings"]:
        notes.append(f"{session}: {warning}")
    if result["spef_warnings"]:
        notes.append(f"{session}: {result['spef_warnings']} SPEF warnings in session.log")
    for kind, count in result["checks"].items():
        if kind.startswith("unclocked register/latch pin"):
            failures.append(f"FAIL {session}: {count} {kind}, see checks.rpt")
        else:
            notes.append(f"{session}: check_setup reports {count} {kind}")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.rjust(width) if re.fullmatch(r"-?[\d.]+", cell) else cell.ljust(width)
                        for cell, width in zip(row, widths)).rstrip())


def main():
    args = arguments()
    sessions = [session for session in SESSIONS if session in (args.session or SESSIONS)]

    missing = missing_inputs(args, sessions)
    if missing:
        for path, what in missing.items():
            print(f"ERROR missing input: {path} ({what})")
        print("FLAT TIMING FAIL")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = dict(zip(sessions, pool.map(lambda session: run_session(args, session), sessions)))

    failures, notes = [], []
    rows = [["mode", "corner", "setup WNS", "setup TNS", "setup viol", "hold WNS", "hold TNS", "hold viol",
             "time s", "worst setup start", "worst setup end", "worst hold start", "worst hold end"]]
    for session, (folder, code, seconds) in runs.items():
        mode, corner = session.split("/")
        if code is None:
            failures.append(f"FAIL {session}: timed out after {args.timeout} s, see {folder}/session.log")
            rows.append([mode, corner] + ["-"] * 6 + [f"{seconds:.0f}"] + ["timed out"] * 4)
            continue
        if code != 0:
            errors = [line for _, line in lines_of(folder / "session.log") if line.startswith("Error")]
            cause = f": {errors[-1]}" if errors else ""
            failures.append(f"FAIL {session}: sta exited with {code}{cause}, see {folder}/session.log")
            rows.append([mode, corner] + ["-"] * 6 + [f"{seconds:.0f}"] + [f"exit {code}"] * 4)
            continue
        try:
            result = read_session(folder, not args.no_parasitics)
        except Unreadable as problem:
            failures.append(f"FAIL {session}: {problem}")
            rows.append([mode, corner] + ["-"] * 6 + [f"{seconds:.0f}"] + ["unreadable"] * 4)
            continue
        setup, hold = result["setup"], result["hold"]
        rows.append([mode, corner, f"{setup[0]:.2f}", f"{setup[1]:.2f}", str(setup[2]),
                     f"{hold[0]:.2f}", f"{hold[1]:.2f}", str(hold[2]), f"{seconds:.0f}",
                     *result["setup_path"][:2], *result["hold_path"][:2]])
        judge(args, session, result, failures, notes)

    print(f"Flat timing of dcmp_top with {TILES} tiles linked (ps)")
    table(rows)
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(failure)

    if failures:
        print("FLAT TIMING FAIL" + (", an ESTIMATE without parasitics" if args.no_parasitics else ""))
        return 1
    if args.no_parasitics:
        print("FLAT TIMING ESTIMATE")
        return 0 if args.allow_estimate else 3
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
