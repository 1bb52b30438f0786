#!/usr/bin/env python3
"""Place-and-route summary

Reads nextpnr's log of each run folder and prints the achieved frequency
of every clock against its target, the hold result that flow/hold.py
wrote beside it, and the device utilization. Exits non-zero if any run
failed or any figure is missing.
"""

import os
import re
import sys

CLOCK = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"^Hold (\S+): (\d+) checks, (\d+) failing, worst (-?[0-9.]+) ns", re.M)
USAGE = re.compile(r"Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|DCC|TRELLIS_IO|TRELLIS_RAMW|CLKDIVF|ECLKSYNCB):\s+(\d+)/\s*(\d+)")


def summarize(folder):
    log = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(log):
        return None, [f"{folder}: no nextpnr.log"]
    text = open(log).read()
    problems = []
    # Keep the last report, which follows routing
    clocks = {}
    for name, achieved, verdict, target in CLOCK.findall(text):
        clocks[name] = (float(achieved), float(target), verdict)
    if not clocks:
        problems.append(f"{folder}: no clock report")
    holds = None
    hold_file = os.path.join(folder, "hold.txt")
    if os.path.exists(hold_file):
        hold_text = open(hold_file).read()
        holds = [(name, int(checks), int(failing), float(worst))
                 for name, checks, failing, worst in HOLD.findall(hold_text)]
        if "ERROR" in hold_text or "Traceback" in hold_text or not holds:
            problems.append(f"{folder}: hold check did not finish, see hold.txt")
            holds = None
    routed = "Routing complete" in text or "Critical path report for clock" in text
    if not routed:
        problems.append(f"{folder}: not routed, the clock figures are placement estimates")
    usage = {}
    for kind, used, total in USAGE.findall(text):
        usage[kind] = (int(used), int(total))
    exit_file = os.path.join(folder, "exit")
    status = open(exit_file).read().strip() if os.path.exists(exit_file) else "missing"
    if status == "124":
        problems.append(f"{folder}: stopped at the time limit before routing finished")
    elif status != "0":
        problems.append(f"{folder}: nextpnr exit {status}")
    if routed and holds is None and not any("hold" in problem for problem in problems):
        problems.append(f"{folder}: no hold result")
    return {"clocks": clocks, "hold": holds,
            "routed": routed, "usage": usage, "status": status}, problems


def main():
    failed = False
    for folder in sys.argv[1:]:
        result, problems = summarize(folder)
        print(f"== {folder}")
        for problem in problems:
            print(f"  ERROR {problem}")
            failed = True
        if result is None:
            continue
        for name, (achieved, target, verdict) in sorted(result["clocks"].items()):
            print(f"  clock {name:40s} {achieved:8.2f} MHz target {target:7.2f} {verdict}")
            failed |= verdict != "PASS"
        if result["routed"] and result["hold"] is not None:
            for name, checks, failing, worst in result["hold"]:
                print(f"  hold  {name:40s} {checks:6d} checks, {failing} failing, worst {worst:.3f} ns")
                failed |= failing > 0
        elif result["routed"]:
            print("  hold: no result")
        else:
            print("  hold: not analysed, the run did not route")
        for kind, (used, total) in sorted(result["usage"].items()):
            print(f"  {kind:14s} {used:6d} / {total}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
