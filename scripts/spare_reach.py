#!/usr/bin/env python3
# =============================================================================
# spare_reach.py : spare clusters, their area and reach
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path):
    text = open(path).read()
    block = re.search(r"^set spare_cells \{(.*?)^\}", text, re.S | re.M)
    prefix = re.search(r"^set spare_prefix\s+(\S+)", text, re.M)
    reach = re.search(r"^set spare_reach_max\s+(\S+)", text, re.M)
    if not block or not prefix or not reach:
        sys.exit(f"spare_reach: no spare_cells, spare_prefix or spare_reach_max in {path}")
    kinds = {}
    for line in block.group(1).strip().splitlines():
        kind, master, count = line.split()
        kinds[kind] = (master, int(count))
    return kinds, prefix.group(1), float(reach.group(1))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    components = {}
    nets = defaultdict(list)
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if section == "COMPONENTS":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(parts))
                components[parts[1]] = {
                    "master": parts[2],
                    "status": match.group(1) if match else "UNPLACED",
                    "x": int(match.group(2)) if match else None,
                    "y": int(match.group(3)) if match else None,
                }
            else:
                text = " ".join(parts)
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
                    nets[parts[1]].append((inst, pin))
    if units is None or not components:
        sys.exit(f"spare_reach: {path} has no units or no components")
    return units, components, nets


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area-min", type=float, default=1.0)
    parser.add_argument("--area-max", type=float, default=3.0)
    parser.add_argument("--all-free", action="store_true")
    parser.add_argument("--start", help="layout that placed the spares; a spare is then known by master and place")
    arguments = parser.parse_args()

    kinds, prefix, reach_max = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef)
    units, components, nets = read_def(arguments.def_file)
    failures = []

    spare_name = re.compile(rf"^{re.escape(prefix)}(c\d+)_([a-z0-9]+)_(\d+)$")

    # After a change, a spare may carry the name of the function it took,
    # and a replaced cell the name of a spare, so the start's spares are
    # found again by master and place
    spare_at = {}
    if arguments.start:
        start_units, start_components, _ = read_def(arguments.start)
        if start_units != units:
            sys.exit(f"spare_reach: {arguments.start} and {arguments.def_file} differ in units")
        for name, component in start_components.items():
            if spare_name.match(name) and component["x"] is not None:
                spare_at[(component["master"], component["x"], component["y"])] = name
        if not spare_at:
            sys.exit(f"spare_reach: {arguments.start} has no spares")
    clusters = defaultdict(lambda: defaultdict(list))
    functional = []
    spare_area = 0.0
    cell_area = 0.0
    for name, component in components.items():
        master = component["master"]
        if master not in sizes:
            failures.append(f"no size for {master} ({name})")
            continue
        width, height = sizes[master]
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        if component["x"] is None:
            failures.append(f"{name} is not placed")
            continue
        left = component["x"] / units
        bottom = component["y"] / units
        box = (left, bottom, left + width, bottom + height)
        if arguments.start:
            start_name = spare_at.get((master, component["x"], component["y"]))
            match = spare_name.match(start_name) if start_name else None
        else:
            match = spare_name.match(name)
        if match:
            cluster, kind, copy = match.groups()
            if kind not in kinds or master != kinds[kind][0]:
                failures.append(f"spare {name} is a {master}, not a kind of the plan")
                continue
            if component["status"] != "FIXED":
                failures.append(f"spare {name} is not fixed")
            clusters[cluster][kind].append((name, box, match.group(0)))
            spare_area += width * height
        else:
            functional.append((name, box))
            cell_area += width * height

    # Free spares: inputs on the cluster's tie net, outputs open
    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst].append((pin, net))
    # A used spare is renamed or off its tie net, and then drives a net
    used = []
    used_by_cluster = defaultdict(list)
    for cluster, members in clusters.items():
        for kind, cells in members.items():
            if kind in ("tielo", "tiehi"):
                continue
            for name, box, start_name in cells:
                tied = all(net == f"{prefix}{cluster}_low" for pin, net in pins_of.get(name, []))
                if name == start_name and tied:
                    continue
                used.append(name)
                used_by_cluster[cluster].append(f"{kind}={name}")
                if tied or len(pins_of.get(name, [])) < 2:
                    failures.append(f"spare {start_name} is renamed {name} but not connected")
    if arguments.all_free and used:
        failures.append(f"{len(used)} spares are connected to logic: {' '.join(sorted(used)[:5])}")

    # Complete clusters
    complete = {}
    for cluster, members in sorted(clusters.items()):
        missing = [kind for kind, (master, count) in kinds.items() if len(members.get(kind, [])) < count]
        if missing:
            failures.append(f"cluster {cluster} lacks {' '.join(missing)}")
            continue
        boxes = [box for cells in members.values() for name, box, start_name in cells]
        complete[cluster] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                             max(b[2] for b in boxes), max(b[3] for b in boxes))
    if not complete:
        failures.append("no complete spare cluster")

    # Reach: Manhattan distance from a cell's centre to the nearest cluster
    # box, and for the record to the nearest cluster that no change has used
    def nearest(x, y, boxes):
        best = (float("inf"), None)
        for cluster, (left, bottom, right, top) in boxes.items():
            distance = max(left - x, 0, x - right) + max(bottom - y, 0, y - top)
            if distance < best[0]:
                best = (distance, cluster)
        return best

    unused = {cluster: box for cluster, box in complete.items() if cluster not in used_by_cluster}
    worst = (0.0, None, None)
    worst_unused = (0.0, None, None)
    beyond = []
    for name, box in functional:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        best = nearest(x, y, complete)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
        if best[0] > reach_max:
            beyond.append((best[0], name))
        if used_by_cluster and unused:
            best = nearest(x, y, unused)
            if best[0] > worst_unused[0]:
                worst_unused = (best[0], name, best[1])
    if beyond:
        beyond.sort(reverse=True)
        failures.append(f"{len(beyond)} cells lie over {reach_max:.0f} um from a complete cluster, "
                        f"the farthest {beyond[0][1]} at {beyond[0][0]:.1f} um")

    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if not arguments.area_min <= share <= arguments.area_max:
        failures.append(f"spare area {share:.2f}% of the cell area is outside "
                        f"{arguments.area_min:.0f}% to {arguments.area_max:.0f}%")

    # Report
    spare_count = sum(len(cells) for members in clusters.values() for cells in members.values())
    print(f"clusters           {len(clusters):8d}   complete {len(complete)}")
    print(f"spare cells        {spare_count:8d}   used {len(used)}")
    print(f"spare area         {spare_area:8.1f} um2  {share:.2f}% of {cell_area:.1f} um2")
    print(f"cells checked      {len(functional):8d}")
    print(f"worst reach        {worst[0]:8.1f} um   {worst[1]} to cluster {worst[2]}")
    if used_by_cluster:
        print(f"worst reach, unused {worst_unused[0]:8.1f} um   {worst_unused[1]} to cluster {worst_unused[2]}")
    for cluster in sorted(used_by_cluster):
        print(f"used in {cluster}         {' '.join(sorted(used_by_cluster[cluster]))}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SPARE-REACH {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
