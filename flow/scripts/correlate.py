#!/usr/bin/env python3
"""Endpoint slacks of the flow against those of a sign-off run."""
import csv
import re
import sys


def signoff_slacks(report):
    slacks = {}
    endpoint = None
    with open(report) as stream:
        for line in stream:
            found = re.match(r"Endpoint: (\S+)", line)
            if found:
                endpoint = found[1]
                continue
            found = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if found and endpoint:
                slacks.setdefault(endpoint, float(found[1]))
                endpoint = None
    if not slacks:
        sys.exit(f"correlate: no path read from {report}")
    return slacks


def flow_slacks(table, check):
    slacks = {}
    with open(table) as stream:
        for row in csv.DictReader(stream):
            if row["check"] == check:
                # The flow names pins with escaped brackets, and sign-off's
                # reports name a register endpoint by its instance
                pin = row["endpoint"].replace("\\", "")
                slacks.setdefault(pin, float(row["slack_ns"]))
                slacks.setdefault(pin.rsplit("/", 1)[0], float(row["slack_ns"]))
    return slacks


def main():
    signoff_dir, before, after = sys.argv[1:4]
    print("check,endpoint,signoff_ns,flow_before_ns,flow_after_ns")
    worst = {}
    for check, corner, report in (("setup", "slow_1p08V_125C", "setup.rpt"), ("hold", "fast_1p32V_m40C", "hold.rpt")):
        reference = signoff_slacks(f"{signoff_dir}/timing/func/{corner}/{report}")
        old, new = flow_slacks(before, check), flow_slacks(after, check)
        for endpoint in sorted(reference, key=reference.get)[:20]:
            cells = [reference[endpoint], old.get(endpoint), new.get(endpoint)]
            print(f"{check},{endpoint}," + ",".join("" if value is None else f"{value:.3f}" for value in cells))
            for name, value in (("before", cells[1]), ("after", cells[2])):
                if value is not None:
                    difference = abs(value - cells[0])
                    worst[(check, name)] = max(worst.get((check, name), 0.0), difference)
    for (check, name), difference in sorted(worst.items()):
        print(f"# {check}: largest difference to sign-off, flow {name}: {difference:.3f} ns", file=sys.stderr)


if __name__ == "__main__":
    main()
