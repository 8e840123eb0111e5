#!/usr/bin/env python3
"""Stage times against their budgets"""

import csv
import re
import sys
from pathlib import Path

TIME_LINE = re.compile(r"^time: wall ([0-9.]+) s, peak ([0-9]+) kB$")


def read_time(path):
    """Return the wall time in minutes and the peak in GB of one log."""
    lines = [line.rstrip("\n") for line in path.open(errors="replace")]
    for line in reversed(lines):
        match = TIME_LINE.match(line)
        if match:
            return float(match.group(1)) / 60, int(match.group(2)) / 1048576
    raise ValueError(f"{path} ends without a time line")


def stage_time(build, logs):
    """Serial logs add up (+), parallel chains take the longest (|)."""
    chains = []
    for chain in logs.split("|"):
        minutes = 0.0
        peak = 0.0
        for name in chain.split("+"):
            path = build / name.strip()
            if not path.exists():
                return None
            took, memory = read_time(path)
            minutes += took
            peak = max(peak, memory)
        chains.append((minutes, peak))
    return max(minutes for minutes, _ in chains), sum(peak for _, peak in chains)


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
    budgets = Path(sys.argv[2] if len(sys.argv) > 2 else Path(__file__).parent.parent / "flow" / "budgets.csv")
    print(f"stage times: logs under {build}, budgets from {budgets}")
    print(f"{'stage':38s} {'wall':>9s} {'budget':>9s} {'peak':>8s}")
    over = []
    broken = []
    total = 0.0
    total_budget = 0.0
    for row in csv.DictReader(budgets.open()):
        stage = row["stage"]
        budget_text = row["budget (min)"]
        beside = budget_text.startswith("(")
        budget = float(budget_text.strip("()"))
        if not beside:
            total_budget += budget
        try:
            measured = stage_time(build, row["logs"])
        except ValueError as error:
            print(f"{stage:38s} {'no time':>9s} {budget:7.1f} m")
            broken.append(f"{stage} ({error})")
            continue
        shown = f"({budget:.1f} m)" if beside else f"{budget:.1f} m"
        if measured is None:
            print(f"{stage:38s} {'not run':>9s} {shown:>9s}")
            continue
        minutes, peak = measured
        if not beside:
            total += minutes
        flag = ""
        if minutes > budget:
            flag = "  OVER"
            over.append(stage)
        print(f"{stage:38s} {minutes:7.1f} m {shown:>9s} {peak:6.1f} GB{flag}")
    print(f"{'in series':38s} {total:7.1f} m {total_budget:7.1f} m")
    for stage in broken:
        print(f"stage times: FAIL, {stage}")
    for stage in over:
        print(f"stage times: FAIL, {stage} over its budget")
    if broken or over:
        return 1
    print("stage times: PASS, every stage that ran is within its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
