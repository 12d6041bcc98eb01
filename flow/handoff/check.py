# ============================================================================
# check.py
# Read test of a level's abstract and timing models
# ============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]
TIMEOUT_S = 600
SHOWN = 8


def ports(netlist, block):
    text = netlist.read_text()
    module = re.search(rf"^module {re.escape(block)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {block} in {netlist}")
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module[1], re.M):
        for name in names.split(","):
            found.append((direction, width, name.strip()))
    if not found:
        raise ValueError(f"module {block} in {netlist} has no ports")
    return found


def wrapper(block, declared):
    names = [name for _, _, name in declared]
    lines = [f"module chip ({', '.join(names)});"]
    for direction, width, name in declared:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {block} u_block (\n    {connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_list(declared):
    words = []
    for direction, width, name in declared:
        bits = 0
        if width:
            high, low = (int(part) for part in width[1:-1].split(":"))
            if low != 0:
                raise ValueError(f"{name}{width} does not start at bit 0")
            bits = high + 1
        words += [name, direction, str(bits)]
    return " ".join(words)


def session(tool, script, environment, log):
    command = {
        "openroad": ["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
        "sta": ["sta", "-no_splash", "-exit", str(script)],
    }[tool]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {TIMEOUT_S} s\n")
        return None, [f"{tool} timed out after {TIMEOUT_S} s"]
    log.write_text(result.stdout + result.stderr)
    failures = [line[len("CHECK FAIL "):] for line in result.stdout.splitlines() if line.startswith("CHECK FAIL ")]
    if not re.search(r"^CHECK DONE \d+ failures$", result.stdout, re.M):
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        failures.append(f"{tool} stopped before the end (exit {result.returncode}): {' | '.join(tail)}")
    elif result.returncode != 0 and not failures:
        failures.append(f"{tool} exited with {result.returncode}")
    return result.stdout, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--views", required=True, type=pathlib.Path, help="the level's hand-off folder")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--clock", action="append", default=[], help="a clock port of the block")
    parser.add_argument("--untimed", action="append", default=[], help="ports that need no arc (patterns)")
    parser.add_argument("--unread", action="append", default=[], help="input bits that nothing reads")
    parser.add_argument("--setup-only", action="append", default=[], help="inputs without a hold check (patterns)")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()

    block = args.block
    lef = args.views / f"{block}.lef"
    netlist = args.views / f"{block}.v"
    libraries = {corner: args.views / f"{block}_{corner}.lib" for corner in CORNERS}
    args.work.mkdir(parents=True, exist_ok=True)

    # Views present
    missing = [path for path in [lef, netlist, args.tech_lef, *libraries.values()]
               if not path.is_file() or path.stat().st_size == 0]
    for path in missing:
        print(f"FAIL missing view: {path}")
    if missing:
        return 1

    # Wrapper from the netlist's ports
    try:
        declared = ports(netlist, block)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    chip = args.work / "chip.v"
    chip.write_text(wrapper(block, declared))

    script = pathlib.Path(__file__).with_name("check.tcl")
    environment = dict(os.environ, CHECK_BLOCK=block, CHECK_WRAPPER=str(chip.resolve()),
                       CHECK_CLOCKS=" ".join(args.clock), CHECK_UNTIMED=" ".join(args.untimed),
                       CHECK_SETUP_ONLY=" ".join(args.setup_only), CHECK_PORTS=port_list(declared),
                       CHECK_UNREAD=" ".join(args.unread),
                       CHECK_TECH_LEF=str(args.tech_lef.resolve()), CHECK_LEF=str(lef.resolve()))

    # OpenROAD with the abstract at the slow corner, OpenSTA at every corner
    runs = [("openroad", "slow")] + [("sta", corner) for corner in CORNERS]
    failed = 0
    for tool, corner in runs:
        environment["CHECK_LIB"] = str(libraries[corner].resolve())
        log = args.work / f"{tool}_{corner}.log"
        output, failures = session(tool, script, environment, log)
        if output and tool == "openroad":
            print("\n".join(line for line in output.splitlines() if not line.startswith(("CHECK", "["))))
        for failure in failures[:SHOWN]:
            print(f"FAIL {tool} {corner}: {failure}")
        if len(failures) > SHOWN:
            print(f"FAIL {tool} {corner}: and {len(failures) - SHOWN} more in the log")
        print(f"{'FAIL' if failures else 'PASS'} {tool} {corner}: {libraries[corner].name}, log {log}")
        failed += bool(failures)

    print(f"handoff-check {block}: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
