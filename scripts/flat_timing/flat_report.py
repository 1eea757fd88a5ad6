#!/usr/bin/env python3
# ============================================================================
# flat_report.py : judge and summarize the flat timing sessions
# ============================================================================
import argparse
import os
import re
import sys

REQUIRED = [
    "unlinked_masters", "unannotated_drivers", "partially_annotated_drivers",
    "unconstrained_endpoints", "unclocked_register_pins", "other_setup_warnings",
    "setup_worst_slack_ps", "setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints",
    "hold_worst_slack_ps", "hold_wns_ps", "hold_tns_ps", "hold_failing_endpoints",
    "setup_into_slices_worst_slack_ps", "setup_out_of_slices_worst_slack_ps",
    "hold_into_slices_worst_slack_ps", "hold_out_of_slices_worst_slack_ps",
    "setup_into_slices_failing_endpoints", "setup_out_of_slices_failing_endpoints",
    "hold_into_slices_failing_endpoints", "hold_out_of_slices_failing_endpoints",
    "setup_inside_a_level_failing_endpoints", "hold_inside_a_level_failing_endpoints",
    "clock_sinks", "clock_earliest_ps", "clock_insertion_ps", "clock_skew_ps", "clock_sinks_without_arrival",
]
CLOCK_DEFINITION = ("Clock skew is the spread of the clk arrival over every sink of the tree (flop and memory clock "
                    "pins, inside the slices too) at one corner, insertion the latest arrival; each sink counts at "
                    "the middle of its early and late arrival, propagated through the extracted tree without the "
                    "OCV derate.")


def read_session(path):
    with open(path) as handle:
        text = handle.read()
    name = os.path.splitext(os.path.basename(path))[0]
    if not re.search(r"^END flat_timing ", text, re.M):
        raise ValueError(f"{path}: the session did not finish (no END line)")
    figures = {}
    notes = []
    for line in text.splitlines():
        if line.startswith("FIGURE "):
            parts = line.split(None, 2)
            if len(parts) != 3:
                raise ValueError(f"{path}: unparsed figure line: {line}")
            figures[parts[1]] = parts[2]
        elif line.startswith("# "):
            notes.append(line[2:])
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        raise ValueError(f"{path}: figures missing: {', '.join(missing)}")
    usage = {}
    time_path = os.path.splitext(path)[0] + ".time"
    if os.path.exists(time_path):
        with open(time_path) as handle:
            match = re.search(r"elapsed_s ([\d.]+) max_rss_kb (\d+)", handle.read())
        if match:
            usage = {"elapsed_s": float(match.group(1)), "max_rss_gb": int(match.group(2)) / 1048576}
    return name, figures, notes, usage


def number(figures, key):
    value = figures[key]
    return None if value == "none" else float(value)


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of the unit.")
    parser.add_argument("sessions", nargs="+", help="CORNER_MODE.txt written by flat_timing.tcl")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--skew-limit", type=float, default=120.0, help="ps, over every sink of clk")
    parser.add_argument("--insertion-limit", type=float, default=650.0, help="ps")
    args = parser.parse_args()

    failures = []
    lines = []
    rows = []
    clock_rows = []
    for path in args.sessions:
        try:
            name, figures, notes, usage = read_session(path)
        except (OSError, ValueError) as error:
            print(f"CHECK FAIL flat_timing: ERROR {error}")
            return 2
        if name == os.path.splitext(os.path.basename(args.sessions[0]))[0]:
            lines += [f"read: {note}" for note in notes if note.split()[0] in
                      ("file", "slice", "top", "parasitics", "constraints", "liberty", "leaf", "the")]
        for key, label in (("unlinked_masters", "masters without a timing view"),
                           ("unannotated_drivers", "drivers without parasitics"),
                           ("partially_annotated_drivers", "drivers with part of their net unannotated"),
                           ("unconstrained_endpoints", "unconstrained endpoints"),
                           ("unclocked_register_pins", "register clock pins without a clock"),
                           ("other_setup_warnings", "other check_setup warnings (loops, generated clocks)"),
                           ("clock_sinks_without_arrival", "clk sinks without a clock arrival")):
            if float(figures[key]) > 0:
                failures.append(f"{name} {figures[key]} {label}")
        for check in ("setup", "hold"):
            worst = number(figures, f"{check}_worst_slack_ps")
            rows.append((name, check, worst, float(figures[f"{check}_tns_ps"]),
                         int(figures[f"{check}_failing_endpoints"]),
                         figures[f"{check}_into_slices_worst_slack_ps"],
                         figures[f"{check}_into_slices_failing_endpoints"],
                         figures[f"{check}_out_of_slices_worst_slack_ps"],
                         figures[f"{check}_out_of_slices_failing_endpoints"],
                         figures[f"{check}_inside_a_level_failing_endpoints"],
                         figures.get(f"{check}_worst_endpoint", "")))
            if worst is not None and worst < 0:
                failures.append(f"{name} {check} WNS {worst:.1f} ps, TNS {figures[f'{check}_tns_ps']} ps, "
                                f"{figures[f'{check}_failing_endpoints']} failing endpoints, worst at "
                                f"{figures.get(f'{check}_worst_endpoint', '?')}")
        skew = float(figures["clock_skew_ps"])
        insertion = float(figures["clock_insertion_ps"])
        clock_rows.append((name, figures["clock_sinks"], float(figures["clock_earliest_ps"]), insertion, skew))
        if skew > args.skew_limit:
            failures.append(f"{name} clock skew {skew:.1f} ps above {args.skew_limit:g}")
        if insertion > args.insertion_limit:
            failures.append(f"{name} clock insertion {insertion:.1f} ps above {args.insertion_limit:g}")
        if usage:
            lines.append(f"run: {name} {usage['elapsed_s']:.0f} s, {usage['max_rss_gb']:.2f} GB")

    lines.append("")
    lines.append(f"{'session':<10} {'check':<6} {'worst ps':>9} {'TNS ps':>12} {'failing':>8} "
                 f"{'into slices':>12} {'failing':>8} {'out of slices':>14} {'failing':>8} {'inside':>7}  worst endpoint")
    for name, check, worst, tns, failing, into, into_fail, out, out_fail, inside, endpoint in rows:
        lines.append(f"{name:<10} {check:<6} {worst:>9.1f} {tns:>12.1f} {failing:>8} "
                     f"{into:>12} {into_fail:>8} {out:>14} {out_fail:>8} {inside:>7}  {endpoint}")
    lines.append("")
    lines.append("Worst is the worst slack, the WNS where it is negative. Boundary columns give the worst slack of paths through a slice input or output pin, and the "
                 "failing endpoints whose worst path enters a slice, leaves one, or stays inside one level.")
    lines.append("")
    lines.append(f"{'session':<10} {'sinks':>7} {'earliest':>9} {'insertion':>10} {'skew':>7}")
    for name, sinks, earliest, insertion, skew in clock_rows:
        lines.append(f"{name:<10} {sinks:>7} {earliest:>9.1f} {insertion:>10.1f} {skew:>7.1f}")
    lines.append("")
    lines.append(CLOCK_DEFINITION + " Arrivals in ps from the clk port.")
    lines.append("")
    for failure in failures:
        lines.append(f"CHECK FAIL flat_timing: {failure}")
    if not failures:
        lines.append("CHECK PASS flat_timing: no negative slack, every driver annotated, every endpoint "
                     "constrained, clock skew and insertion within limits")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
