#!/usr/bin/env python3
# =============================================================================
# timer_correlation.py : flow timer paths beside sign-off's reported paths
# =============================================================================

import argparse
import csv
import sys

CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))


def fail(message):
    sys.exit(f"timer_correlation: FAIL: {message}")


def number(token):
    try:
        return float(token)
    except ValueError:
        return None


def parse_line(line):
    """Split a report line into its numeric columns and its description."""
    tokens = line.split()
    count = 0
    while count < len(tokens) and number(tokens[count]) is not None:
        count += 1
    return [float(token) for token in tokens[:count]], tokens[count:]


def parse_path(block):
    """Figures of one path of a full_clock_expanded report, in ps."""
    lines = block.splitlines()
    path = {"startpoint": lines[0].split()[0], "group": "-"}
    for line in lines:
        if line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip().replace(" ", "_")

    section = "launch"
    edge = {"launch": 0.0, "capture": 0.0}
    pins = {"launch": [], "capture": []}
    before_external = None
    for line in lines:
        numbers, words = parse_line(line)
        if not numbers or not words:
            continue
        time = numbers[-1] * 1000.0
        text = " ".join(words)
        if text.startswith("clock ") and text.endswith("edge)"):
            edge[section] = time
        elif text.endswith("input external delay"):
            if pins[section]:
                before_external = pins[section][-1][1]
        elif words[0] in ("^", "v") and len(words) > 1:
            pins[section].append((words[1], time))
        elif text == "data arrival time" and section == "launch":
            path["arrival"] = time
            section = "capture"
        elif text == "data required time" and section == "capture":
            path["required"] = time
            section = "done"
        elif text.startswith("slack"):
            path["slack"] = time

    missing = [key for key in ("arrival", "required", "slack") if key not in path]
    if missing or not pins["launch"]:
        fail(f"cannot read the path from {path['startpoint']}: no {', '.join(missing) or 'data pins'}")

    path["endpoint"] = pins["launch"][-1][0]
    launch = "-"
    if before_external is not None:
        launch = before_external - edge["launch"]
    else:
        for pin, time in pins["launch"]:
            if pin.startswith(path["startpoint"] + "/"):
                launch = time - edge["launch"]
                break
    path["launch"] = launch
    path["capture"] = pins["capture"][-1][1] - edge["capture"] if pins["capture"] else "-"
    return path


def read_report(filename):
    try:
        text = open(filename).read()
    except OSError as error:
        fail(str(error))
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{filename} holds no path")
    paths = {}
    for block in blocks:
        path = parse_path(block)
        paths.setdefault(path["endpoint"], path)
    return paths, len(blocks)


def read_flow(filename):
    rows = {"setup": [], "hold": []}
    try:
        with open(filename) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                for key in ("slack", "arrival", "required"):
                    row[key] = float(row[key])
                for key in ("launch", "capture"):
                    row[key] = float(row[key]) if row[key] != "-" else "-"
                rows[row["check"]].append(row)
    except OSError as error:
        fail(str(error))
    except (KeyError, ValueError) as error:
        fail(f"{filename}: unreadable row ({error})")
    if not rows["setup"] or not rows["hold"]:
        fail(f"{filename} lacks setup or hold rows")
    return rows


def value(figure):
    return f"{figure:8.1f}" if figure != "-" else f"{'-':>8s}"


def figures(path):
    if path is None:
        return "  ".join(f"{'-':>8s}" for _ in range(5))
    return "  ".join(value(path[key]) for key in ("slack", "arrival", "required", "launch", "capture"))


def endpoints(args):
    for (check, side, _), filename in zip(CHECKS, (args.setup, args.hold)):
        paths, _ = read_report(filename)
        for endpoint, path in paths.items():
            print(side, path["group"], path["startpoint"], endpoint)


def join(args):
    flow = read_flow(args.flow)
    heading = (f"{'':4s}  {'flow':>8s}  {'':8s}  {'':8s}  {'':8s}  {'':8s}    {'sign-off':>8s}\n"
               f"{'rank':4s}  " + "  ".join(f"{name:>8s}" for name in
                                        ("slack", "arrival", "required", "launch", "capture")) +
               "    " + "  ".join(f"{name:>8s}" for name in
                                  ("slack", "arrival", "required", "launch", "capture")) +
               f"  {'flow-so':>8s}  {'group':12s}  endpoint")

    for (check, side, corner), filename in zip(CHECKS, (args.setup, args.hold)):
        signoff, count = read_report(filename)
        ranked = [row for row in flow[check] if row["rank"] != "-"]
        listed = {row["endpoint"]: row for row in flow[check] if row["rank"] == "-"}

        print(f"{check} at {corner}, mode func (ps): the flow's {len(ranked)} worst endpoints, then the "
              f"{len(signoff)} endpoints of sign-off's report ({count} paths)")
        print(heading)
        for row in ranked:
            path = signoff.get(row["endpoint"])
            difference = f"{row['slack'] - path['slack']:+8.1f}" if path else f"{'-':>8s}"
            print(f"{row['rank']:>4s}  {figures(row)}    {figures(path)}  {difference}  "
                  f"{row['group']:12s}  {row['endpoint']}")
        print()
        for endpoint, path in sorted(signoff.items(), key=lambda item: item[1]["slack"]):
            row = listed.get(endpoint) or next((row for row in ranked if row["endpoint"] == endpoint), None)
            if row is None:
                fail(f"the flow's table lacks sign-off's endpoint {endpoint}")
            start = "" if row["startpoint"].split("/")[0] == path["startpoint"] else \
                f"  (flow from {row['startpoint']})"
            print(f"{'so':>4s}  {figures(row)}    {figures(path)}  {row['slack'] - path['slack']:+8.1f}  "
                  f"{path['group']:12s}  {endpoint}{start}")

        worst_flow = min(row["slack"] for row in ranked)
        worst_signoff = min(path["slack"] for path in signoff.values())
        print(f"\nworst {check}: flow {worst_flow:.1f} ps, sign-off {worst_signoff:.1f} ps, "
              f"flow - sign-off {worst_flow - worst_signoff:+.1f} ps\n")


def main():
    parser = argparse.ArgumentParser(description="Put the flow timer's worst paths beside the paths of "
                                                 "sign-off's setup and hold reports.")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("endpoints", help="list the endpoints of sign-off's reports")
    listing.add_argument("setup", help="sign-off's setup report at SS")
    listing.add_argument("hold", help="sign-off's hold report at FF")
    table = commands.add_parser("join", help="print both side by side")
    table.add_argument("flow", help="table written by timer_correlation.tcl")
    table.add_argument("setup", help="sign-off's setup report at SS")
    table.add_argument("hold", help="sign-off's hold report at FF")
    args = parser.parse_args()
    endpoints(args) if args.command == "endpoints" else join(args)


if __name__ == "__main__":
    main()
