# ============================================================================
# manifest.py
# Checksums and origin of one level's hand-off files
# ============================================================================

import argparse
import hashlib
import pathlib
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def contents(block, name):
    stem = name[len(block):]
    if stem == ".gds":
        return "layout"
    if stem == ".lef":
        return "abstract"
    if stem == ".v":
        return "netlist without taps, fillers and decaps"
    if stem == ".phys.v":
        return "netlist with every cell and the supply pins"
    if stem.endswith(".sdc"):
        return f"constraints of mode {stem[1:-4]}, as read at SS"
    corner = stem[1:].split(".")[0]
    if stem.endswith(".lib"):
        return f"timing model at {CORNERS[corner]}, mode func"
    if stem.endswith(".spef"):
        return f"parasitics for {CORNERS[corner]}"
    return "other"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--database", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True, help="commit of the flow that made the database")
    parser.add_argument("--files", nargs="+", required=True)
    args = parser.parse_args()

    block = args.dir.name
    views_commit = (args.dir / "logs" / "commit").read_text().strip()
    missing = [name for name in args.files if not (args.dir / name).is_file()]
    if missing:
        print(f"manifest.py: missing {', '.join(missing)}", file=sys.stderr)
        return 1

    # Header
    width = max(len(name) for name in args.files)
    lines = [
        f"# {block} hand-off",
        f"# run       {args.run}",
        f"# flow      {args.commit}",
        f"# views     {views_commit}",
        f"# database  {sha256(args.database)}  {args.database}",
        "#",
        "# Check with: grep -v '^#' manifest.txt | sha256sum -c",
        "#",
    ]
    for name in args.files:
        lines.append(f"# {name:<{width}}  {(args.dir / name).stat().st_size:>11,}  {contents(block, name)}")

    # Checksums
    for name in args.files:
        lines.append(f"{sha256(args.dir / name)}  {name}")

    (args.dir / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest.py: {len(args.files)} files of {block} in {args.dir / 'manifest.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
