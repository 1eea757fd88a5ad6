#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock skew, insertion delay and sink breakdown
# ============================================================================
import argparse
import sys
from collections import defaultdict

CORNERS = ("SS", "FF")
LEVELS = ("slice", "unit")
KINDS = ("flops", "line_buffer_banks", "queue_rams", "staging_banks")
LEVEL_PREFIXES = ("top", "u_slice0", "u_slice1", "u_slice2", "u_slice3")
DEFINITION = ("skew is the spread of the clk arrival over every sink of the tree (flop and memory clock pins, "
              "inside the slices too) at one corner, insertion the latest arrival; each sink counts at the "
              "middle of its early and late arrival, propagated through the extracted tree without the OCV derate")


class ReportError(Exception):
    pass


def read_arrivals(path):
    header = {}
    rows = []
    missing = []
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                if key == "end":
                    finished = True
                elif key == "without_arrival_pin":
                    missing.append(value)
                else:
                    header[key] = value
                continue
            if line.startswith("class\t") or not line:
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
            try:
                arrival, early, late = (float(value) for value in fields[1:4])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed arrival: {line}") from None
            rows.append((fields[0], arrival, early, late, fields[4]))
    if not finished:
        raise ReportError(f"{path}: the arrival list has no end line, so the session stopped early")
    for key in ("level", "corner", "sinks", "without_arrival", "slice_tree"):
        if key not in header:
            raise ReportError(f"{path}: header has no {key}")
    if header["level"] not in LEVELS or header["corner"] not in CORNERS:
        raise ReportError(f"{path}: level {header['level']} at {header['corner']} is not one this check judges")
    if int(header["sinks"]) != len(rows) + int(header["without_arrival"]):
        raise ReportError(f"{path}: {header['sinks']} sinks named, {len(rows)} arrivals read")
    if not rows:
        raise ReportError(f"{path}: no sink with an arrival")
    return header, rows, missing


def class_order(level):
    if level == "slice":
        return list(KINDS)
    return [f"{prefix}_{kind}" for prefix in LEVEL_PREFIXES for kind in KINDS]


def summary(arrivals):
    return min(arrivals), max(arrivals), sum(arrivals) / len(arrivals)


def breakdown(level, corners, extremes):
    lines = [f"Clock sinks of the {level}, arrival in ps from the clk port", ""]
    classes = defaultdict(dict)
    for corner, (_, rows, _) in corners.items():
        for name in {row[0] for row in rows}:
            classes[name][corner] = [row[1] for row in rows if row[0] == name]
        classes["all sinks"][corner] = [row[1] for row in rows]
    order = [name for name in class_order(level) if name in classes]
    order += sorted(name for name in classes if name not in order and name != "all sinks") + ["all sinks"]
    head = f"{'class':<28} {'sinks':>6}"
    for corner in CORNERS:
        head += f" {corner + ' earliest':>12} {corner + ' latest':>10} {corner + ' mean':>8} {corner + ' spread':>10}"
    lines += [head, "-" * len(head)]
    for name in order:
        count = len(classes[name][CORNERS[0]])
        text = f"{name:<28} {count:>6}"
        for corner in CORNERS:
            earliest, latest, mean = summary(classes[name][corner])
            text += f" {earliest:>12.1f} {latest:>10.1f} {mean:>8.1f} {latest - earliest:>10.1f}"
        lines.append(text)

    other = {corner: {row[4]: row[1] for row in rows} for corner, (_, rows, _) in corners.items()}
    for corner in CORNERS:
        rows = sorted(corners[corner][1], key=lambda row: (row[1], row[4]))
        partner = CORNERS[1 - CORNERS.index(corner)]
        for title, chosen in (("earliest", rows[:extremes]), ("latest", list(reversed(rows[-extremes:])))):
            lines += ["", f"{extremes} {title} sinks of the {level} at {corner}", ""]
            lines.append(f"{corner:>8} {partner:>8}  {'class':<28} sink")
            for name, arrival, _, _, sink in chosen:
                lines.append(f"{arrival:>8.1f} {other[partner].get(sink, float('nan')):>8.1f}  {name:<28} {sink}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Judge clock skew and insertion delay at SS and FF.")
    parser.add_argument("arrivals", nargs="+", help="arrival lists written by clock_tree.tcl")
    parser.add_argument("--skew-limit", type=float, default=120.0, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=650.0, help="ps")
    parser.add_argument("--extremes", type=int, default=10, help="earliest and latest sinks listed")
    parser.add_argument("--breakdown", help="file for the sink breakdown")
    args = parser.parse_args()

    levels = defaultdict(dict)
    try:
        for path in args.arrivals:
            header, rows, missing = read_arrivals(path)
            level, corner = header["level"], header["corner"]
            if corner in levels[level]:
                raise ReportError(f"{path}: a second list of the {level} at {corner}")
            levels[level][corner] = (header, rows, missing)
        for level, corners in levels.items():
            absent = [corner for corner in CORNERS if corner not in corners]
            if absent:
                raise ReportError(f"the {level} has no arrival list at {', '.join(absent)}")
            names = [{row[4] for row in corners[corner][1]} for corner in CORNERS]
            if names[0] != names[1]:
                raise ReportError(f"the {level}'s sinks differ between {' and '.join(CORNERS)}")
    except (OSError, ReportError) as error:
        print(f"clock: ERROR {error}")
        print("CHECK FAIL clock: the arrival lists could not be read")
        return 2

    print(f"clock: {DEFINITION}")
    failures = []
    text = []
    for level in [name for name in LEVELS if name in levels]:
        corners = levels[level]
        first = corners[CORNERS[0]][0]
        print(f"read: {level}: slice netlist {first['slice_netlist']}")
        if "top_netlist" in first:
            print(f"read: {level}: top netlist {first['top_netlist']}")
        print(f"read: {level}: parasitics {first.get('parasitics', 'none')}")
        trees = [first.get("top_tree", "1"), first["slice_tree"]]
        if "0" in trees:
            failures.append(f"{level}: a level has no clock tree yet, so its clock net is unbuffered "
                            f"and the figures say nothing of the tree")
        for corner in CORNERS:
            header, rows, missing = corners[corner]
            early = min(rows, key=lambda row: row[1])
            late = max(rows, key=lambda row: row[1])
            skew = late[1] - early[1]
            split = max(row[3] - row[2] for row in rows)
            print(f"{level} at {corner}: {len(rows)} sinks of clk ({header.get('memories', '?')} memories), "
                  f"arrival {early[1]:.1f} to {late[1]:.1f} ps, skew {skew:.1f} ps, insertion {late[1]:.1f} ps")
            print(f"{level} at {corner}: earliest {early[4]} ({early[0]})")
            print(f"{level} at {corner}: latest   {late[4]} ({late[0]})")
            print(f"{level} at {corner}: early and late arrival differ by at most {split:.1f} ps at one sink")
            print(f"FIGURE clock_skew_ps_{level}_{corner} {skew:.1f}")
            print(f"FIGURE clock_insertion_ps_{level}_{corner} {late[1]:.1f}")
            if missing:
                failures.append(f"{level} at {corner}: {len(missing)} sinks without a clock arrival, "
                                f"first {missing[0]}")
            if skew > args.skew_limit:
                failures.append(f"{level} at {corner}: skew {skew:.1f} ps above {args.skew_limit:g}")
            if late[1] > args.insertion_limit:
                failures.append(f"{level} at {corner}: insertion {late[1]:.1f} ps above {args.insertion_limit:g}")
        text += breakdown(level, corners, args.extremes) + [""]

    print()
    print("\n".join(text))
    if args.breakdown:
        with open(args.breakdown, "w") as handle:
            handle.write(f"{DEFINITION}\n\n" + "\n".join(text))
    if failures:
        for failure in failures:
            print(f"CHECK FAIL clock: {failure}")
        return 1
    print(f"CHECK PASS clock: skew at most {args.skew_limit:g} ps and insertion at most "
          f"{args.insertion_limit:g} ps at {' and '.join(CORNERS)}, every level read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
