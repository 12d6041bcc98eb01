#!/usr/bin/env python3
# ============================================================================
# scan_func_proof.py
# Proof that scan_in reaches no state with scan_en low
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

USAGE = """\
Reads a netlist with the kit's cell functions from Liberty, ties scan_en to
0, propagates the constant and lets ABC simplify the logic, which keeps its
function. Undriven nets become free inputs and no optimisation may use a
don't-care, so a scan_in bit that reaches no state after simplification
reaches none in the netlist, for every state and input. The check follows
every scan_in bit forward through the logic and passes if none reaches a
flop, a latch, a black box (clock gates, ring macros) or an output, except,
with --tile-cell, a scan_in pin of such a cell, whose scan_en pin must then
be 0. Exit codes: 0 PASS, 1 FAIL, also for a missing input or a tool that
did not finish, 2 usage.
"""

KINDS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
STATE = ("$_DFF", "$_SDFF", "$_DLATCH", "$_SR_", "$_ALDFF", "$dff", "$ff", "$adff", "$sdff", "$aldff",
         "$dlatch", "$adlatch", "$sr", "$mem")


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True, help="module to check")
    parser.add_argument("--black-box", type=Path, action="append", default=[],
                        help="Liberty view read as a black box, repeatable")
    parser.add_argument("--tile-cell", help="cell type whose scan_in pins may take the scan_in bits")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--work", type=Path, required=True)
    return parser.parse_args()


def liberty_files():
    flow = os.environ.get("FLOW_HOME", "")
    folder = Path(flow, "platforms/asap7/lib/NLDM")
    files = []
    for vt in ["RVT", "LVT"]:
        for kind in KINDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{kind}_{vt}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"ERROR no {kind} {vt} TT Liberty under {folder}")
            files.append(found[-1])
    return files


# ----------------------------------------------------------------------------
# Yosys
# ----------------------------------------------------------------------------

def run_yosys(args, work):
    libraries = liberty_files()
    sequential = [path for path in libraries if "_SEQ_" in path.name]
    lines = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    # Liberty gives the clock gates as a state table, which the reader
    # skips: they come in as black boxes, so that their pins count as state.
    lines += [f"read_liberty -lib -ignore_redef {path}" for path in sequential]
    lines += [f"read_liberty -lib {path}" for path in args.black_box]
    lines += [
        f"read_verilog {args.netlist}",
        f"hierarchy -check -top {args.top}",
        "flatten",
        f"delete -port {args.top}/{args.scan_en}",
        f"cd {args.top}",
        f"connect -nounset -set {args.scan_en} 1'b0",
        "cd ..",
        "setundef -undriven -anyseq",
        "opt -keepdc",
        "abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX",
        "opt -keepdc",
        f"write_json {work / 'simplified.json'}",
    ]
    script = work / "proof.ys"
    script.write_text("\n".join(lines) + "\n")
    log = work / "yosys.log"
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0:
        print("\n".join(log.read_text().splitlines()[-5:]))
        sys.exit(f"ERROR yosys stopped with {result.returncode}, see {log}")
    return json.loads((work / "simplified.json").read_text())


# ----------------------------------------------------------------------------
# Cone of the scan inputs
# ----------------------------------------------------------------------------

def follow(module, design, args):
    ports = module["ports"]
    if args.scan_in not in ports or args.scan_en in ports:
        sys.exit(f"ERROR {args.top} must have port {args.scan_in} and no port {args.scan_en} after the tie")
    boxes = {name for name, body in design["modules"].items()
             if body.get("attributes", {}).get("blackbox") not in (None, 0, "0", "00000000000000000000000000000000")}

    readers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin, "input") == "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, pin, index))
    outputs = {}
    for name, port in ports.items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    outputs.setdefault(bit, []).append(f"{name}[{index}]")

    reached = []
    for start_index, start in enumerate(ports[args.scan_in]["bits"]):
        if not isinstance(start, int):
            continue
        seen = {start}
        queue = [start]
        while queue:
            bit = queue.pop()
            for port in outputs.get(bit, []):
                reached.append((start_index, "output", port, ""))
            for name, pin, index in readers.get(bit, []):
                cell = module["cells"][name]
                kind = cell["type"]
                if kind.startswith(STATE) or kind in boxes or not kind.startswith("$"):
                    reached.append((start_index, kind, name, f"{pin}[{index}]"))
                    continue
                for out_pin, direction in cell.get("port_directions", {}).items():
                    if direction != "output":
                        continue
                    for out_bit in cell["connections"][out_pin]:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            queue.append(out_bit)
    return reached


def main():
    args = arguments()
    args.work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        sys.exit(f"ERROR missing netlist {args.netlist}")
    design = run_yosys(args, args.work)
    if args.top not in design["modules"]:
        sys.exit(f"ERROR no module {args.top} in the simplified design")
    module = design["modules"][args.top]
    reached = follow(module, design, args)

    failures = []
    allowed = 0
    tiles = set()
    for bit, kind, name, pin in reached:
        if args.tile_cell and kind == args.tile_cell and pin.startswith(f"{args.scan_in}["):
            allowed += 1
            tiles.add(name)
            continue
        failures.append(f"FAIL: {args.scan_in}[{bit}] reaches {kind} {name} {pin}".rstrip())
    for name in sorted(tiles):
        enable = module["cells"][name]["connections"].get(args.scan_en, [])
        if enable != ["0"]:
            failures.append(f"FAIL: {name}/{args.scan_en} is not 0 with {args.scan_en} tied low: {enable}")

    bits = len(module["ports"][args.scan_in]["bits"])
    for line in failures[:40]:
        print(line)
    if failures:
        print(f"SCAN FUNC FAIL {args.top}: {len(failures)} findings for {bits} scan_in bits")
        return 1
    detail = f", {allowed} of them at {len(tiles)} {args.tile_cell} scan_in pins with {args.scan_en} at 0" \
        if args.tile_cell else ""
    print(f"SCAN FUNC PASS {args.top}: {bits} scan_in bits reach no state with {args.scan_en} at 0"
          f" ({len(module['cells'])} cells after simplification{detail})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
