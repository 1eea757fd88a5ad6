#!/usr/bin/env python3
# ============================================================================
# xcheck_report.py : verdict of the four-state reset run
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Read the log of the four-state reset run.")
    parser.add_argument("log")
    parser.add_argument("status", help="file holding the simulator's exit status")
    parser.add_argument("--label", default="rtl")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
        status = int(open(args.status).read().strip())
    except (OSError, ValueError) as error:
        print(f"xcheck: ERROR cannot read the run's log or status: {error}")
        return 2

    samples = re.search(r"^XCHECK SAMPLES clk (\d+) from cycle (-?\d+), apb_pclk (\d+) from cycle (-?\d+)$", text, re.M)
    totals = re.search(r"^XCHECK UNKNOWN_TOTAL clk (\d+) apb_pclk (\d+)$", text, re.M)
    verdicts = re.findall(r"^XCHECK (PASS|FAIL)\b.*$", text, re.M)
    bench = re.findall(r"^BENCH (PASS|FAIL)\b.*$", text, re.M)
    for line in re.findall(r"^XCHECK UNKNOWN .*$", text, re.M)[:10]:
        print(line)

    if samples is None or totals is None or len(verdicts) != 1:
        print(f"xcheck: ERROR the run ended without its summary (exit status {status}); see {args.log}")
        return 2
    core_samples, core_from, apb_samples, apb_from = map(int, samples.groups())
    unknown = int(totals.group(1)) + int(totals.group(2))
    print(f"run {args.label}: clk outputs sampled {core_samples} times from cycle {core_from}, "
          f"apb_pclk outputs {apb_samples} times from cycle {apb_from}")
    print(f"bench verdict: {bench[-1] if bench else 'none printed'}; simulator exit status {status}")
    print(f"FIGURE xcheck_unknown_samples_{args.label} {unknown}")

    if verdicts[0] != "PASS":
        print(f"CHECK FAIL xcheck {args.label}: {unknown} samples of control outputs unknown after reset"
              if unknown else f"CHECK FAIL xcheck {args.label}: a reset never acted")
        return 1
    if status != 0 and not bench:
        print(f"CHECK FAIL xcheck {args.label}: the simulator stopped with status {status} before the bench ended")
        return 1
    if bench and bench[-1].startswith("BENCH FAIL"):
        print("note: the bench itself failed, so the run may have stopped early; its log gives the reason")
    print(f"CHECK PASS xcheck {args.label}: no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
