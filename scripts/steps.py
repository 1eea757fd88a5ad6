#!/usr/bin/env python3
# ============================================================================
# steps.py : run one step with its log, and list verdicts
# ============================================================================
import argparse
import json
import os
import subprocess
import sys
import time

TAIL_LINES = 30
REPORT_LINES = 30


def stamp():
    return time.strftime("%H:%M:%S")


def read_status(folder, name):
    path = os.path.join(folder, name + ".status")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return {"name": name, "verdict": "FAIL", "summary": [f"no status in {path}"]}


def write_status(folder, status):
    path = os.path.join(folder, status["name"] + ".status")
    with open(path + ".tmp", "w") as handle:
        json.dump(status, handle, indent=1)
    os.replace(path + ".tmp", path)


# ----------------------------------------------------------------------------
# Summary lines from a log and a sign-off report
# ----------------------------------------------------------------------------
def log_summary(path):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    except OSError:
        return [f"no log at {path}"]
    lines = lines[1:]
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if verdicts:
        return verdicts[-1:]
    checks = [line for line in lines
              if line.startswith(("CHECK PASS", "CHECK FAIL", "FAULT SEEN", "FAULT MISSED"))]
    if checks:
        return checks
    words = [line for line in lines if line.strip()]
    return words[-1:] if words else ["empty log"]


def report_summary(path):
    """Checks of a sign-off report.json that did not pass, with their first item."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"no readable report: {error}"]
    lines = []
    for check, body in report.get("checks", {}).items():
        status = body.get("status", "missing")
        if status in ("pass", "n/a"):
            continue
        items = [item for item in body.get("items", []) if item.get("status") != "pass"]
        text = f"{items[0].get('name')}: {items[0].get('text', '')}" if items else ""
        more = f" (+{len(items) - 1} more)" if len(items) > 1 else ""
        lines.append(f"{status} {check}: {text[:110]}{more}")
    if len(lines) > REPORT_LINES:
        lines = lines[:REPORT_LINES] + [f"and {len(lines) - REPORT_LINES} more checks"]
    return lines


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def child_environment():
    """MAKEFLAGS without the jobserver and -s: a step's own make runs alone and
    echoes its commands into the step's log."""
    environment = dict(os.environ)
    words = environment.get("MAKEFLAGS", "").split(" ")
    kept = []
    for index, word in enumerate(words):
        if word.startswith("--jobserver") or word.startswith("-j"):
            continue
        if index == 0 and not word.startswith("-"):
            word = word.replace("s", "")
        kept.append(word)
    environment["MAKEFLAGS"] = " ".join(kept).strip()
    environment.pop("MFLAGS", None)
    return environment


def run(args):
    os.makedirs(args.dir, exist_ok=True)
    log = os.path.join(args.dir, args.name + ".log")
    label = f"{args.name:<24}"

    blocked = [name for name in args.after if read_status(args.dir, name).get("verdict") != "PASS"]
    if blocked:
        status = {"name": args.name, "verdict": "FAIL", "exit": None, "seconds": None, "log": None,
                  "summary": [f"not run: {', '.join(blocked)} did not pass"]}
        write_status(args.dir, status)
        print(f"[{stamp()}] SKIP  {label} {status['summary'][0]}", flush=True)
        return 0

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"[{stamp()}] start {label} {' '.join(command)}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        handle.write(f"# {' '.join(command)}\n")
        handle.flush()
        try:
            code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT,
                                   env=child_environment())
        except OSError as error:
            handle.write(f"steps: cannot start the command: {error}\n")
            code = 127
    seconds = round(time.time() - start)

    summary = log_summary(log)
    verdict = "PASS" if code == 0 else "FAIL"
    if verdict == "PASS" and args.expect and not any(line.startswith(args.expect) for line in summary):
        verdict = "FAIL"
        summary.append(f"the last verdict line is not {args.expect}")
    if args.report:
        summary += report_summary(args.report)
    write_status(args.dir, {"name": args.name, "verdict": verdict, "exit": code, "seconds": seconds,
                            "log": log, "summary": summary})

    print(f"[{stamp()}] {verdict:<5} {label} {seconds} s, log {log}", flush=True)
    if verdict != "PASS":
        with open(log, errors="replace") as handle:
            tail = handle.readlines()[-TAIL_LINES:]
        for line in tail:
            print(f"  {args.name} | {line.rstrip()}")
        sys.stdout.flush()
    return 0


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
def verdicts(args):
    lines = []
    failed = []
    for name in args.steps:
        status = read_status(args.dir, name)
        verdict = status.get("verdict", "FAIL")
        if verdict != "PASS":
            failed.append(name)
        seconds = status.get("seconds")
        time_text = f"{seconds:>6} s" if isinstance(seconds, int) else " " * 8
        lines.append(f"{verdict:<5} {name:<24} {time_text}")
        for text in status.get("summary", []):
            lines.append(f"{'':<40}{text}")
    for note in args.note:
        lines.append(f"NOTE  {note}")
    total = f"{args.title}: {len(args.steps) - len(failed)} of {len(args.steps)} steps passed"
    lines.append(total + (f"; failed: {', '.join(failed)}" if failed else ""))
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Run a step with its log, or list the steps' verdicts.")
    actions = parser.add_subparsers(dest="action", required=True)

    step = actions.add_parser("run", help="run one step")
    step.add_argument("--dir", required=True, help="folder of logs and status files")
    step.add_argument("--name", required=True)
    step.add_argument("--after", action="append", default=[], help="a step that must have passed")
    step.add_argument("--expect", help="text that the last verdict line must start with")
    step.add_argument("--report", help="sign-off report.json to summarize")
    step.add_argument("command", nargs=argparse.REMAINDER)

    listing = actions.add_parser("verdicts", help="list the verdicts, fail if a step failed")
    listing.add_argument("--dir", required=True)
    listing.add_argument("--output")
    listing.add_argument("--title", default="steps")
    listing.add_argument("--note", action="append", default=[])
    listing.add_argument("steps", nargs="+")

    args = parser.parse_args()
    return run(args) if args.action == "run" else verdicts(args)


if __name__ == "__main__":
    sys.exit(main())
