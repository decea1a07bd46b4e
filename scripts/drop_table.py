#!/usr/bin/env python3
import argparse
import csv
import sys


def memory_drops(folder):
    power = {}
    with open(f"{folder}/power/instances.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[1].startswith("fakeram"):
                power[fields[0]] = float(fields[5]) * 1000.0
    drops = {name: {} for name in power}
    for net, supply in (("VDD", 0.7), ("VSS", 0.0)):
        with open(f"{folder}/ir/{net}.voltage.csv") as handle:
            for record in csv.DictReader(handle):
                name = record["Instance"].replace("\\", "")
                if name in drops:
                    drops[name][net] = abs(float(record["Voltage"]) - supply) * 1000.0
    for name, nets in drops.items():
        if set(nets) != {"VDD", "VSS"}:
            sys.exit(f"drop_table: {name} has no node on {', '.join(sorted({'VDD', 'VSS'} - set(nets)))} in {folder}")
    if not power:
        sys.exit(f"drop_table: no memory in {folder}/power/instances.tsv")
    return power, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with power and ir")
    args = parser.parse_args()

    runs = []
    for run in args.runs:
        label, folder = run.split("=", 1)
        runs.append((label, *memory_drops(folder)))

    names = sorted(runs[0][1])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - SRAM")
    print("     - Power (mW)")
    for label, _, _ in runs:
        print(f"     - {label} VDD (mV)")
        print(f"     - {label} VSS (mV)")
    for name in names:
        print(f"   * - ``{name.replace('.u_macro', '')}``")
        print(f"     - {runs[0][1][name]:.2f}")
        for _, _, drops in runs:
            print(f"     - {drops[name]['VDD']:.1f}")
            print(f"     - {drops[name]['VSS']:.1f}")


if __name__ == "__main__":
    main()
