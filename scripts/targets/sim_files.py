#!/usr/bin/env python3
# ============================================================================
# sim_files.py : simulation file list from design.json
# ============================================================================
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write the simulation file list of a run.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", nargs="*", default=None,
                        help="netlists that stand in for the RTL; the kit's cells follow in --cells")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models for a netlist")
    parser.add_argument("--extra", nargs="*", default=[], help="files after the bench's own")
    parser.add_argument("--no-bench", action="store_true", help="leave the testbench's files out")
    parser.add_argument("--option", action="append", default=[], help="a simulator option line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = [] if args.no_bench else design["bench"]["files"]
    if args.netlist is None:
        sources = design["files"]
    else:
        packages = [path for path in design["files"] if Path(path).stem.endswith("_pkg")]
        sources = packages + args.netlist + args.cells
    files = sources + bench + args.extra
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        print(f"sim_files: ERROR missing {', '.join(missing)}")
        return 2
    seen = set()
    ordered = [path for path in files if not (path in seen or seen.add(path))]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    lines = args.option + [str(Path(path).resolve()) for path in ordered]
    Path(args.output).write_text("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
