# ============================================================================
# check_floorplan.py
# Floorplan, pin and scan checks of a placed block
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

EDGES = ("south", "north", "west", "east")
BUFFERS = ("BUF", "HB")
GRID = 0.001


def fail(message):
    print(f"check_floorplan: cannot check: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    macros, layers = {}, {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            macros[name] = (float(size[1]) * float(size[2]), kind[1] if kind else "CORE", float(size[1]), float(size[2]))
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", body)
            if direction:
                layers[name] = direction[1]
    if not macros or not layers:
        fail("the LEF files hold no cells or no routing layers")
    return macros, layers


def read_config(paths):
    settings = {}
    for path in paths:
        for name, value in re.findall(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", read_text(path), re.M):
            settings[name] = value
    return settings


def def_statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not found:
        fail(f"the DEF has no {section} section")
    return [statement.split() for statement in found[1].split(";") if statement.strip()]


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not (units and die and rows):
        fail(f"{path} has no units, die area or rows")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {}, "nets": {}}

    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, _, step, _ in rows]

    for tokens in def_statements(text, "COMPONENTS"):
        place = tokens.index("(") if "(" in tokens else None
        location = (int(tokens[place + 1]) / scale, int(tokens[place + 2]) / scale, tokens[place + 4]) if place else None
        design["components"][tokens[1]] = (tokens[2], location)

    for tokens in def_statements(text, "PINS"):
        layer = tokens.index("LAYER") if "LAYER" in tokens else None
        status = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        if layer is None or status is None:
            design["pins"][tokens[1]] = (use, None, None)
            continue
        box = [int(tokens[layer + offset]) / scale for offset in (3, 4, 7, 8)]
        origin = (int(tokens[status + 2]) / scale, int(tokens[status + 3]) / scale)
        design["pins"][tokens[1]] = (use, tokens[layer + 1], place_box(box, origin, tokens[status + 5]))

    for tokens in def_statements(text, "NETS"):
        terms = []
        for index, token in enumerate(tokens):
            if token == "(" and index + 2 < len(tokens):
                terms.append((tokens[index + 1], tokens[index + 2]))
        design["nets"][tokens[1]] = terms
    return design


def place_box(box, origin, orient):
    x0, y0, x1, y1 = box
    turn = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
            "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0)}
    x0, y0, x1, y1 = turn[orient]
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_netlist(path, macros, skip):
    text = read_text(path)
    modules = {}
    for name, body in re.findall(r"^module\s+(\\\S+|\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        cells = re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
        modules[name.lstrip("\\")] = [(kind.lstrip("\\"), instance.lstrip("\\")) for kind, instance in cells]
    if not modules:
        fail(f"{path} holds no module")

    def area(module):
        total = 0.0
        for kind, instance in modules[module]:
            if kind in modules:
                total += area(kind)
            elif kind in macros and macros[kind][1] != "BLOCK":
                twin = re.sub(r"^DFFHQN", "SDFH", kind)
                scanned = twin != kind and twin in macros and not fnmatch.fnmatchcase(instance, skip)
                total += macros[twin if scanned else kind][0]
        return total

    return area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def edge_of(box, die):
    x0, y0, x1, y1 = die
    touches = {"south": box[1] <= y0 + GRID, "north": box[3] >= y1 - GRID,
               "west": box[0] <= x0 + GRID, "east": box[2] >= x1 - GRID}
    return [edge for edge in EDGES if touches[edge]]


def through_buffers(design, pins, net, forward):
    """The nets that a net reaches through buffers, forward to loads or back to the driver."""
    reached, queue = [net], [net]
    while queue:
        for instance, pin in design["nets"].get(queue.pop(), []):
            if not design["components"].get(instance, ("", None))[0].startswith(BUFFERS):
                continue
            step = pins.get((instance, "Y")) if forward and pin == "A" else None
            step = pins.get((instance, "A")) if not forward and pin == "Y" else step
            if step and step not in reached:
                reached.append(step)
                queue.append(step)
    return reached


def terms_of(design, nets):
    return [term for net in nets for term in design["nets"].get(net, [])]


def check_top(args, design, macros, blocks):
    """Tile rows, macro pairs on the spine edges, keep-outs and routing layers of the top."""
    misses = []
    boxes = {}
    for name, (master, location) in blocks.items():
        if location is None:
            continue
        width, height = macros[master][2], macros[master][3]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (location[0], location[1], location[0] + width, location[1] + height)
    tiles = {name: box for name, box in boxes.items() if design["components"][name][0] == args.tile}
    rams = {name: box for name, box in boxes.items() if design["components"][name][0] != args.tile}
    if len(tiles) != 2 * args.columns:
        return misses + [f"{len(tiles)} tiles placed, not {2 * args.columns}"]

    # Tile rows: column p holds tile p in the north row and p + columns in the south
    north = [tiles.get(f"u_tile{column}") for column in range(args.columns)]
    south = [tiles.get(f"u_tile{column + args.columns}") for column in range(args.columns)]
    if None in north or None in south:
        return misses + ["a tile name is missing from the rows"]
    spine_low, spine_high = max(box[3] for box in south), min(box[1] for box in north)
    for column in range(args.columns):
        if abs(north[column][0] - south[column][0]) > 1e-3:
            misses.append(f"column {column}: tiles {column} and {column + args.columns} are not aligned")
        if column and north[column][0] - north[column - 1][2] > args.channel + 1e-3:
            misses.append(f"column {column}: channel of {north[column][0] - north[column - 1][2]:.3f} um")
    if len({round(box[1], 3) for box in north}) != 1 or len({round(box[3], 3) for box in south}) != 1:
        misses.append("the tiles of a row do not line up")

    # Macro pairs: one on each spine edge for every tile, under the tile's column
    pairs = defaultdict(list)
    for name, box in rams.items():
        found = re.match(r"u_ring(\d+)\W+u_ram_(low|high)\W", name)
        if not found:
            misses.append(f"macro {name} belongs to no ring")
            continue
        pairs[int(found[1])].append((found[2], box, blocks[name][1][2]))
    spans = []
    for ring in range(2 * args.columns):
        pair = sorted(pairs.get(ring, []), key=lambda entry: entry[1][0])
        if [entry[0] for entry in pair] != ["low", "high"]:
            misses.append(f"ring {ring} is not a low and a high macro, west to east")
            continue
        if [entry[2] for entry in pair] != ["N", "FN"]:
            misses.append(f"ring {ring}: pins do not face away from each other ({pair[0][2]}, {pair[1][2]})")
        low, high = pair[0][1], pair[1][1]
        column = ring % args.columns
        tile = (north if ring < args.columns else south)[column]
        if low[0] < tile[0] or high[2] > tile[2]:
            misses.append(f"ring {ring} leaves the column of its tile")
        if ring < args.columns:
            gap = spine_high - max(low[3], high[3])
        else:
            gap = min(low[1], high[1]) - spine_low
        if not args.keep_out - 1e-3 <= gap <= args.keep_out + 0.1:
            misses.append(f"ring {ring} stands {gap:.3f} um from its spine edge")
        spans.append((min(low[0], high[0]), max(low[2], high[2]), ring))
    spans.sort()
    for (_, end, ring), (start, _, other) in zip(spans, spans[1:]):
        if start < end + args.keep_out - 1e-3:
            misses.append(f"a vertical cut crosses rings {ring} and {other}")

    # Keep-outs: no standard cell within the keep-out of a tile or macro
    inside = 0
    for name, (master, location) in design["components"].items():
        if name in blocks or location is None or master not in macros:
            continue
        width, height = macros[master][2], macros[master][3]
        cell = (location[0], location[1], location[0] + width, location[1] + height)
        for box in boxes.values():
            if (cell[0] < box[2] + args.keep_out - 1e-3 and cell[2] > box[0] - args.keep_out + 1e-3 and
                    cell[1] < box[3] + args.keep_out - 1e-3 and cell[3] > box[1] - args.keep_out + 1e-3):
                inside += 1
                break
    if inside:
        misses.append(f"{inside} cells inside the keep-out of a tile or macro")
    print(f"spine {spine_high - spine_low:.3f} um from {spine_low:.3f} to {spine_high:.3f}, {len(spans)} ring pairs")
    return misses


def check(args):
    macros, layers = read_lefs(args.lef)
    settings = read_config(args.config)
    design = read_def(args.def_file)
    misses = []

    # Outline
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    if args.aspect is not None and abs(aspect / args.aspect - 1.0) > args.aspect_tolerance:
        misses.append(f"die aspect {aspect:.4f}, not {args.aspect}")
    if args.outline is not None:
        width, height = args.outline
        if abs((x1 - x0) - width) > 0.001 or abs((y1 - y0) - height) > 0.001:
            misses.append(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, not the frozen {width:.3f} x {height:.3f} um")
        frozen = [float(value) for value in settings.get("FLOORPLAN_DIE", "").split()]
        if frozen != [width, height]:
            misses.append(f"setting FLOORPLAN_DIE is {settings.get('FLOORPLAN_DIE')}, not {width} {height}")

    # Utilization of the scan netlist
    core_area = 0.0
    sites = sorted({y for _, y, _ in design["rows"]})
    pitch = min(b - a for a, b in zip(sites, sites[1:])) if len(sites) > 1 else 0.0
    for _, _, width in design["rows"]:
        core_area += width * pitch
    netlist_area = read_netlist(args.netlist, macros, args.scan_skip)(settings.get("DESIGN_NAME", args.top))
    utilization = 100.0 * netlist_area / core_area
    # A frozen outline holds the utilization as a floor: the die may be no
    # looser than the utilization that sized it, and RTL changed after the
    # freeze may fill it further.
    if args.utilization is not None:
        below = utilization < args.utilization - args.utilization_tolerance
        above = utilization > args.utilization + args.utilization_tolerance
        if below or (above and args.outline is None):
            misses.append(f"scan netlist fills {utilization:.2f}% of the core, not {args.utilization}%")
        elif above:
            print(f"note: scan netlist fills {utilization:.2f}% of the frozen outline, sized at {args.utilization}%")

    # Flow settings
    wanted = {"FLOORPLAN_UTILIZATION": args.utilization, "FLOORPLAN_ASPECT": args.aspect}
    for name, value in wanted.items():
        if value is not None and (name not in settings or float(settings[name]) != value):
            misses.append(f"setting {name} is {settings.get(name)}, not {value}")
    low, high = args.layers.split("-")
    order = [name for name in layers if re.fullmatch(r"M\d+", name)]
    allowed = order[order.index(low):order.index(high) + 1]
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(name) not in allowed:
            misses.append(f"setting {name} is {settings.get(name)}, outside {args.layers}")
    for layer in settings.get("PIN_LAYERS", "").split():
        if layer not in args.pin_layers.split(","):
            misses.append(f"setting PIN_LAYERS names {layer}")

    # Pins
    signal_pins = 0
    for name, (use, layer, box) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            if layer != args.supply_layer:
                misses.append(f"supply pin {name} on {layer}, not {args.supply_layer}")
            continue
        signal_pins += 1
        if box is None:
            misses.append(f"pin {name} is not placed")
            continue
        edges = edge_of(box, design["die"])
        edge = next((edge for pattern, edge in args.pin_edge if fnmatch.fnmatchcase(name, pattern)), None)
        if edge not in edges:
            misses.append(f"pin {name} on {edges or 'no edge'}, not {edge}")
        if layer not in args.pin_layers.split(","):
            misses.append(f"pin {name} on layer {layer}")
        elif layers.get(layer) != ("VERTICAL" if edge in ("south", "north") else "HORIZONTAL"):
            misses.append(f"pin {name} on {layer}, which runs along the {edge} edge")
    if not signal_pins:
        misses.append("the DEF has no signal pin")

    # Macros: orientation and keep-out
    def footprint(master, location, grow=0.0):
        width, height = macros[master][2:4]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (location[0] - grow, location[1] - grow, location[0] + width + grow, location[1] + height + grow)

    blocks = {name: (master, location) for name, (master, location) in design["components"].items()
              if macros.get(master, (0, "CORE"))[1] == "BLOCK"}
    for name, (master, location) in blocks.items():
        wanted = args.tile_orient if master == args.tile else args.macro_orient
        if location is None or location[2] not in wanted.split(","):
            misses.append(f"macro {name} is unplaced or turned {location and location[2]}")
            continue
        halo = footprint(master, location, args.macro_halo)
        for other, (other_master, other_location) in design["components"].items():
            if other == name or other_location is None or other_master not in macros:
                continue
            box = footprint(other_master, other_location)
            if box[0] < halo[2] - GRID and halo[0] < box[2] - GRID and box[1] < halo[3] - GRID and halo[1] < box[3] - GRID:
                misses.append(f"{other} lies within {args.macro_halo} um of macro {name}")
                break

    if args.top_level:
        misses += check_top(args, design, macros, blocks)

    # Scan: every flop but a synchronizer's first stage, enable and chains
    pins = {term: net for net, terms in design["nets"].items() for term in terms}
    flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in design["components"].items()
             if master.startswith("DFF") and not fnmatch.fnmatchcase(name, args.scan_skip)]
    if plain:
        misses.append(f"{len(plain)} flops without scan, {plain[0]} first")
    for flop in sorted(flops):
        enable = pins.get((flop, "SE"))
        if not enable or ("PIN", args.scan_enable) not in terms_of(design, through_buffers(design, pins, enable, False)):
            misses.append(f"scan flop {flop} has SE off the {args.scan_enable} port")
            break
    lengths = []
    for chain in range(args.chains):
        nets = through_buffers(design, pins, pins.get(("PIN", f"{args.scan_in}[{chain}]")), True)
        if args.tile_chains:
            tile, inner = divmod(chain, args.tile_chains)
            tile_in = ("u_tile%d" % tile, f"{args.scan_in}[{inner}]")
            if tile_in not in terms_of(design, nets):
                misses.append(f"{args.scan_in}[{chain}] does not reach {tile_in[0]}/{tile_in[1]}")
            nets = through_buffers(design, pins, pins.get(("u_tile%d" % tile, f"{args.scan_out}[{inner}]")), True)
        length, visited, reached = 0, set(), False
        while nets:
            terms = terms_of(design, nets)
            if ("PIN", f"{args.scan_out}[{chain}]") in terms:
                reached = True
                break
            heads = [instance for instance, pin in terms if pin == "SI" and instance in flops]
            if len(heads) != 1 or heads[0] in visited:
                break
            visited.add(heads[0])
            length += 1
            output = pins.get((heads[0], "QN"))
            nets = through_buffers(design, pins, output, True) if output else []
        if not reached:
            misses.append(f"chain {chain} breaks after {length} flops")
        lengths.append(length)
    if args.chains and sum(lengths) != len(flops):
        misses.append(f"the chains hold {sum(lengths)} of {len(flops)} scan flops")
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"chain lengths {lengths} differ by more than one flop")

    # Summary
    print(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f}, core {core_area:.1f} um2")
    print(f"scan netlist {netlist_area:.1f} um2, utilization {utilization:.2f}%")
    print(f"{signal_pins} signal pins, {len(blocks)} macros, {len(flops)} scan flops in chains {lengths}")
    for miss in misses:
        print(f"MISS {miss}")
    print("FLOORPLAN " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Check a placed block against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--top", default="")
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--utilization-tolerance", type=float, default=0.5)
    parser.add_argument("--aspect", type=float)
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die size in um, which FLOORPLAN_DIE must give")
    parser.add_argument("--aspect-tolerance", type=float, default=0.002)
    parser.add_argument("--pin-edge", action="append", type=lambda text: tuple(text.split("=")), required=True)
    parser.add_argument("--pin-layers", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--macro-orient", default="N,FN")
    parser.add_argument("--macro-halo", type=float, default=0.0)
    parser.add_argument("--top-level", action="store_true", help="check the tile rows, ring pairs and keep-outs")
    parser.add_argument("--tile", default="dcmp_tile")
    parser.add_argument("--tile-orient", default="N,FS")
    parser.add_argument("--tile-chains", type=int, default=0, help="chains that start at each tile's scan outputs")
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--keep-out", type=float, default=1.08)
    parser.add_argument("--chains", type=int, default=0)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-skip", default="*u_stage1*")
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
