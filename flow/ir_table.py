import argparse
import csv
import json
import os
import re
import sys


def scan_groups(chains_path):
    groups = {}
    group = None
    with open(chains_path) as chains:
        for line in chains:
            fields = line.split()
            if fields[:1] == ["chain"]:
                group = int(fields[fields.index("group") + 1])
            elif fields[:1] == ["flop"]:
                groups[fields[1].replace("\\", "")] = group
    return groups


def group_power(instances_path, groups):
    power = [0.0] * (max(groups.values()) + 1)
    with open(instances_path) as instances:
        for row in csv.DictReader(instances, delimiter="\t"):
            group = groups.get(row["instance"].replace("\\", ""))
            if group is not None:
                power[group] += float(row["total_w"])
    return power


def worst_net(report):
    worst = None
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        percent = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and percent and (worst is None or float(percent.group(1)) > worst[1]):
            worst = (match.group(1), float(percent.group(1)))
    return worst[0] if worst else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("outs", nargs="+")
    arguments = parser.parse_args()

    groups = scan_groups(arguments.chains)
    problems = []
    rows = []

    # ONE ROW A RUN
    for out in arguments.outs:
        try:
            with open(f"{out}/report.json") as file:
                report = json.load(file)
        except (OSError, ValueError) as error:
            problems.append(f"{out}: no readable report.json ({error})")
            continue

        name = report.get("name", out)
        figures = report.get("figures", {})
        missing = [key for key in ("power_mw", "pad_power_mw", "ir_drop_pct", "ir_drop_mv") if key not in figures]
        net = worst_net(report) if "ir" in report.get("checks", {}) else None
        if missing or net is None:
            problems.append(f"{name}: missing {', '.join(missing + ([] if net else ['the worst net']))}")
            continue

        status = report["checks"]["ir"]["status"]
        if status != "pass":
            problems.append(f"{name}: ir {status}")

        # A group's window must hold that group's edge and no other. The load is told by its output folder,
        # ir_shift or ir_groupN, since both revisions' runs carry their configuration's name.
        share = ""
        load = os.path.basename(os.path.normpath(out))
        name = f"{name} {load}"
        match = re.search(r"_group(\d+)$", load)
        if not match and not load.endswith("_shift"):
            problems.append(f"{out}: the folder names neither the whole shift load nor a group")
            continue
        if match:
            group = int(match.group(1))
            try:
                power = group_power(f"{out}/power/instances.tsv", groups)
            except (OSError, KeyError, ValueError) as error:
                problems.append(f"{name}: no readable power/instances.tsv ({error})")
                continue
            fraction = power[group] / sum(power) if sum(power) > 0 else 0.0
            share = f"{100 * fraction:.1f}"
            if fraction < 0.9:
                busiest = power.index(max(power))
                problems.append(f"{name}: the window holds group {busiest}'s edge, not group {group}'s "
                                f"({share}% of the scan flops' power in group {group})")

        rows.append([name, f"{figures['power_mw']:.2f}", f"{figures['power_mw'] - figures['pad_power_mw']:.2f}",
                     f"{figures['ir_drop_pct']:.3f}", f"{figures['ir_drop_mv']:.2f}", net, status, share])

    # TABLE
    header = ["load", "power mW", "without pads mW", "drop %", "drop mV", "net", "ir", "own group %"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
