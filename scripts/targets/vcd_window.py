#!/usr/bin/env python3
# ============================================================================
# vcd_window.py : cut time windows out of a value change dump
# ============================================================================
import argparse
import re
import sys


class DumpError(Exception):
    pass


def figure_times(log, names):
    text = open(log).read()
    values = {}
    for name in names:
        match = re.search(rf"^FIGURE {name} (-?\d+(?:\.\d+)?)$", text, re.M)
        if match is None:
            raise DumpError(f"{log}: no FIGURE {name}")
        values[name] = float(match.group(1))
    return values


def timescale_ps(header):
    match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", " ".join(header))
    if match is None:
        raise DumpError("no readable $timescale")
    return int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]


def cut(vcd, windows):
    """windows: list of (start, end, output path) in dump ticks, in time order."""
    header = []
    values = {}
    stale = False
    with open(vcd) as handle:
        for line in handle:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise DumpError(f"{vcd}: no $enddefinitions")
        tick = timescale_ps(header)
        pending = [(round(start / tick), round(end / tick), path) for start, end, path in windows]
        now = 0
        dumping = True
        block = None
        output = None
        end = None
        for line in handle:
            head = line[0] if line else ""

            # Inside a window the lines are copied unread, and the state
            # is taken again from the next $dumpon block
            if output is not None and head not in "#$":
                output.write(line)
                continue
            if head == "#":
                now = int(line[1:])
                if output is not None and now > end:
                    output.write(f"#{end}\n")
                    output.close()
                    output = None
                    stale = True
                if output is None and pending and now >= pending[0][0]:
                    start, end, path = pending.pop(0)
                    if now > end:
                        raise DumpError(f"no dump time inside the window {start} to {end}")
                    if not dumping or stale:
                        raise DumpError(f"the dump is off at the window start {start * tick:.0f} ps")
                    output = open(path, "w", buffering=1 << 22)
                    output.writelines(header)
                    output.write(f"#{start}\n$dumpvars\n")
                    output.writelines(values.values())
                    output.write("$end\n")
                    if now > start:
                        output.write(line)
                elif output is not None:
                    output.write(line)
                continue
            if head == "$":
                word = line.split()[0]
                if word == "$dumpoff":
                    if output is not None:
                        raise DumpError(f"the dump stops at {now * tick:.0f} ps inside a window")
                    dumping = False
                    block = "off"
                elif word in ("$dumpon", "$dumpvars", "$dumpall"):
                    dumping = True
                    stale = False
                    block = "on"
                elif word == "$end":
                    block = None
                if line.rstrip().endswith("$end") and word != "$end":
                    block = None
                if output is not None:
                    output.write(line)
                continue
            if block == "off" or not line.strip():
                continue
            if head in "01xzXZ":
                values[line[1:].strip()] = line
            elif head in "bBrR":
                values[line.split()[1]] = line
            else:
                raise DumpError(f"{vcd}: unparsed line at {now}: {line[:60]!r}")
        # The bench prints whole nanoseconds, so a window may end up to
        # 1 ns after the last dumped time; it is cut there.
        if output is not None:
            if (end - now) * tick > 1000.0:
                raise DumpError(f"the dump ends at {now * tick:.0f} ps, before the window end")
            output.write(f"#{min(end, now)}\n")
            output.close()
    if pending:
        raise DumpError(f"the dump ends before {len(pending)} window(s) start")


def main():
    parser = argparse.ArgumentParser(description="Write one dump a window, bounded by the bench's FIGURE times.")
    parser.add_argument("vcd")
    parser.add_argument("--log", required=True, help="simulation log with the FIGURE lines")
    parser.add_argument("--window", nargs=3, action="append", required=True,
                        metavar=("START_FIGURE", "END_FIGURE", "OUTPUT"), help="times in ns")
    args = parser.parse_args()

    try:
        names = [name for window in args.window for name in window[:2]]
        times = figure_times(args.log, names)
        windows = sorted((times[start] * 1000.0, times[end] * 1000.0, path) for start, end, path in args.window)
        for start, end, path in windows:
            if end <= start:
                raise DumpError(f"window for {path} is empty ({start} to {end} ps)")
            print(f"vcd_window: {path} from {start / 1000.0:.1f} to {end / 1000.0:.1f} ns")
        cut(args.vcd, windows)
    except (OSError, DumpError) as error:
        print(f"vcd_window: ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
