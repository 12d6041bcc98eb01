#!/usr/bin/env python3
# ============================================================================
# reset_x_sim.py
# Four-state reset simulation of the top in Icarus
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import sys
import time

from scan_shift_sim import FLOW_HOME, CheckError, kit_models, regular_copy, run, write_cell_models

KIT_LIB = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tb/reset/reset_x_bench.sv")
KIT_NAME = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")
ORDERS = ["together", "core_first", "reg_first"]


def design_sources(path, replaced):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    with open(path) as handle:
        design = json.load(handle)
    if design.get("top") != "dcmp_top":
        raise CheckError("%s describes %s, not dcmp_top" % (path, design.get("top")))
    files = [os.path.join(ROOT, replaced.get(name, name)) for name in design["files"]]
    unused = set(replaced) - set(design["files"])
    if unused:
        raise CheckError("%s lists no %s" % (path, ", ".join(sorted(unused))))
    includes = ["-I " + os.path.join(ROOT, name) for name in design.get("inc") or []]
    return files, includes


# Icarus cannot select bits of an array element whose index is a variable,
# which the RTL does throughout, so it simulates the RTL as Yosys reads it:
# processes become registers and multiplexers, and nothing is optimized.
def elaborate(work, files, options):
    libraries = []
    for family in ("SEQ", "INVBUF", "AO", "OA", "SIMPLE"):
        found = sorted(glob.glob(os.path.join(KIT_LIB, "asap7sc7p5t_%s_RVT_TT_nldm_*.lib*" % family)))
        if not found:
            raise CheckError("no %s Liberty in %s" % (family, KIT_LIB))
        libraries.append(found[0])
    output = os.path.join(work, "dcmp_top_elaborated.v")
    script = ["read_liberty -lib " + " ".join(libraries),
              "read_slang --top dcmp_top " + " ".join(options + files),
              "proc",
              "bwmuxmap",
              "demuxmap",
              "opt_clean",
              "write_verilog -noattr " + output]
    run(["yosys", "-q", "-l", os.path.join(work, "elaborate.log"), "-p", "; ".join(script)],
        os.path.join(work, "elaborate.out"))
    return output


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of dcmp_top")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--netlist", action="append", default=[],
                        help="synthesized netlist in place of the RTL; the tile's as well where the top leaves it open")
    parser.add_argument("--source", action="append", default=[], help="further source or model")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--model", action="append", default=[os.path.join(ROOT, "rtl/macro/fakeregfile_128x64.sv")],
                        help="model of a macro")
    parser.add_argument("--work", default="build/own_checks/reset_sim")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--order", action="append", choices=ORDERS,
                        help="order of the reset releases, every order when not given")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    failures = []
    try:
        for tool in ("iverilog", "vvp", "yosys"):
            if shutil.which(tool) is None:
                raise CheckError("%s is not installed" % tool)
        for path in [BENCH] + args.netlist + args.source + args.model:
            if not os.path.isfile(path):
                raise CheckError("%s is missing" % path)

        # Design under test
        models = [os.path.abspath(path) for path in args.model]
        if args.netlist:
            sources = [regular_copy(work, path, number) for number, path in enumerate(args.netlist)] + models
            print("netlists: %s" % " ".join(args.netlist))
        else:
            replaced = dict(entry.split("=", 1) for entry in args.replace)
            files, options = design_sources(args.design, replaced)
            sources = [elaborate(work, files + models, options)]
            print("RTL of %s" % args.design)
        sources += [os.path.abspath(path) for path in args.source]

        # Kit cells that the sources instantiate
        masters = set()
        for path in sources:
            with open(path) as handle:
                masters |= set(KIT_NAME.findall(handle.read()))
        files, known = kit_models()
        sources = [BENCH, write_cell_models(work, masters, known)] + files + sources

        image = os.path.join(work, "bench.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "reset_x_bench"] + sources, os.path.join(work, "build.log"))

        # One run for each order of the reset releases
        for order in args.order or ORDERS:
            log = os.path.join(work, "run_%s.log" % order)
            run(["vvp", "-n", image, "+order=" + order], log, cwd=work, timeout=args.timeout)
            verdict = None
            with open(log) as handle:
                for line in handle:
                    if line.startswith(("ORDER", "UNKNOWN", "HIGH", "READ", "HEADER", "CHECKED", "RESET X")):
                        print("%s: %s" % (order, line.rstrip()))
                    if line.startswith("RESET X"):
                        verdict = line.split()[2].rstrip(":")
            if verdict is None:
                failures.append("%s: the bench gave no verdict, see %s" % (order, log))
            elif verdict != "PASS":
                failures.append("%s: unknown outputs, scan_out high outside test mode, a header not taken, "
                                "or reads unfinished or wrong, see %s" % (order, log))
    except CheckError as error:
        failures.append(str(error))

    print("run time %.0f s" % (time.time() - started))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("RESET X SIM %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
