#!/usr/bin/env python3
# ============================================================================
# scan_report.py : verdict of the scan shift run
# ============================================================================
import argparse
import re
import sys

from layout_files import InputError, flatten_counts, read_verilog_instances


def count_scan_flops(netlists):
    modules = {}
    for path in netlists:
        modules.update(read_verilog_instances(path))
    root, counts = flatten_counts(modules)
    return root, sum(number for master, number in counts.items() if master.startswith("SDF"))


def main():
    parser = argparse.ArgumentParser(description="Judge the chains found by the scan shift run.")
    parser.add_argument("log", nargs="?")
    parser.add_argument("status", nargs="?", help="file holding the simulator's exit status")
    parser.add_argument("--netlist", nargs="+", required=True, help="the netlists that were simulated")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--label", default="slice")
    parser.add_argument("--count-only", action="store_true", help="print the number of scan flops and stop")
    args = parser.parse_args()

    if args.count_only:
        try:
            print(count_scan_flops(args.netlist)[1])
        except (OSError, InputError) as error:
            print(f"scan: ERROR {error}", file=sys.stderr)
            return 2
        return 0
    if args.log is None or args.status is None or args.chains is None:
        parser.error("a log, a status file and --chains are needed")

    try:
        text = open(args.log).read()
        status = int(open(args.status).read().strip())
        root, flops = count_scan_flops(args.netlist)
    except (OSError, ValueError, InputError) as error:
        print(f"scan: ERROR {error}")
        return 2

    done = re.search(r"^SCAN DONE (\d+) chains, (\d+) cycles$", text, re.M)
    if done is None or status != 0:
        print(f"scan: ERROR the run did not finish (exit status {status}); see {args.log}")
        return 2
    chains = {}
    problems = []
    for match in re.finditer(r"^SCAN CHAIN (\d+) (.*)$", text, re.M):
        chain, verdict = int(match.group(1)), match.group(2)
        found = re.match(r"LENGTH (\d+) INVERT ([01])$", verdict)
        if found:
            chains[chain] = (int(found.group(1)), int(found.group(2)))
        else:
            problems.append(f"chain {chain}: {verdict.lower()}")
    if len(chains) + len(problems) != args.chains:
        print(f"scan: ERROR {len(chains) + len(problems)} chains reported, {args.chains} expected")
        return 2

    lengths = [chains[chain][0] for chain in sorted(chains)]
    total = sum(lengths)
    print(f"run {args.label}: {root}, {args.chains} chains, {done.group(2)} shift cycles")
    for chain in sorted(chains):
        length, invert = chains[chain]
        print(f"chain {chain:>2}: {length:>5} flops{', inverting' if invert else ''}")
    print(f"flops in chains {total}, scan flops in the netlist {flops}")
    print(f"FIGURE scan_chain_flops_{args.label} {total}")

    if lengths and min(lengths) == 0:
        problems.append("a chain of no flops: scan_in reaches scan_out directly")
    if total != flops:
        problems.append(f"the chains hold {total} flops, the netlist {flops} scan flops")
    if problems:
        for problem in problems:
            print(f"CHECK FAIL scan {args.label}: {problem}")
        return 1
    print(f"CHECK PASS scan {args.label}: every chain shifts, and together they hold every scan flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
