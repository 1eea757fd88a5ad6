#!/usr/bin/env python3
# ============================================================================
# check_stage_slack.py : stage slack against the pending list
# ============================================================================
import sys


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    for key in ("stage", "wns_ps", "hold_ps"):
        if key not in figures:
            raise SystemExit(f"stage slack: {path} has no {key}")
    return figures


# A row's key is stage-slack-NAME. Sign-off's own slack check is keyed
# NAME:slack, and a row under which that check passes must not stand.
def pending_rows(path, name):
    rows = []
    with open(path) as handle:
        for line in handle:
            key = line.split("#")[0].split()
            if key and key[0] == "stage-slack-" + name:
                rows.append(key[0])
    return rows


def main():
    summary, name, pending = sys.argv[1:4]
    figures = read_summary(summary)
    setup = float(figures["wns_ps"])
    hold = float(figures["hold_ps"])
    listed = pending_rows(pending, name)
    print(f"{name} {figures['stage']}: setup WNS {setup:+.1f} ps, hold {hold:+.1f} ps")
    if setup >= 0 and hold >= 0:
        print("stage slack: 1 passed, 0 failed")
        return 0
    if listed:
        print(f"stage slack: negative, listed as {', '.join(listed)}")
        print("stage slack: 1 passed, 0 failed")
        return 0
    print(f"stage slack: negative and not in {pending}")
    print("stage slack: 0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
