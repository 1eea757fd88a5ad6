#!/usr/bin/env python3
# ============================================================================
# expect_failure.py : run a check on a bad input, expect it to fail
# ============================================================================
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Pass only when the command fails as expected.")
    parser.add_argument("--status", type=int, default=1, help="expected exit status")
    parser.add_argument("--pattern", required=True, help="regular expression the output must hold")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("expect_failure: ERROR no command")
        return 2

    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    found = re.search(args.pattern, result.stdout, re.M) is not None
    if result.returncode == args.status and found:
        print(f"FAULT SEEN: exit status {result.returncode} and /{args.pattern}/ as expected")
        return 0
    print(f"FAULT MISSED: exit status {result.returncode} (expected {args.status}), "
          f"/{args.pattern}/ {'found' if found else 'not found'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
