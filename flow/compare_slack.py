#!/usr/bin/env python3
"""Slack comparison of the hand-off constraints of vpc_top"""

import argparse
import os
import sys

parser = argparse.ArgumentParser(description="Compares the worst slack of every path group under the hand-off "
                                 "constraints with that under the committed ones, mode by mode and corner by corner.")
parser.add_argument("pairs", nargs="+", metavar="COMMITTED,HANDOFF",
                    help="slack tables of flow/slack_groups.tcl, committed first, joined by a comma")
parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference, ps")
arguments = parser.parse_args()

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


# Read a table of pass, check, group and slack
def read_table(path):
    rows, unread = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 4:
                    raise ValueError
                rows[(words[0], words[1], words[2])] = float(words[3])
            except ValueError:
                unread.append(number)
    return rows, unread


for pair in arguments.pairs:
    committed_path, _, handoff_path = pair.partition(",")
    name = os.path.basename(handoff_path).split(".")[1]
    print(f"comparing {handoff_path} with {committed_path}")
    if not (os.path.isfile(committed_path) and os.path.isfile(handoff_path)):
        report(False, name, f"missing table: {committed_path} or {handoff_path}")
        continue
    committed, unread_committed = read_table(committed_path)
    handoff, unread_handoff = read_table(handoff_path)
    if unread_committed or unread_handoff or not committed:
        report(False, name, f"unread lines {unread_committed[:3]} and {unread_handoff[:3]}, "
                            f"{len(committed)} committed groups")
        continue
    if set(committed) != set(handoff):
        only = sorted(set(committed) ^ set(handoff))
        report(False, f"{name} groups", "groups in one table only: " + ", ".join(" ".join(key) for key in only[:6]))
    for key in sorted(set(committed) & set(handoff)):
        difference = handoff[key] - committed[key]
        report(abs(difference) <= arguments.tolerance, f"{name} {key[1]} {key[2]}",
               f"{handoff[key]:.3f} ps, committed {committed[key]:.3f} ps, difference {difference:+.3f} ps")

if failures:
    print(f"compare_slack: {len(failures)} items differ by more than {arguments.tolerance} ps")
    sys.exit(1)
print(f"compare_slack: every path group within {arguments.tolerance} ps")
