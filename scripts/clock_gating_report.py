#!/usr/bin/env python3
# =============================================================================
# clock_gating_report.py : clock-gate coverage and clock power of a layout
# =============================================================================

import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*?)\)")
ACTIVITY = re.compile(r'set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}')
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
TIED_CLOCK = re.compile(r"^spare_\w+_low$")


def group_name(instance):
    name = re.sub(r"\.u_cell.*$", "", instance)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description="Clock-gate coverage and clock power from a netlist, "
                                                 "its workload activity and its power by instance.")
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("activity", help="pin activity of the workload (Tcl, transitions per second)")
    parser.add_argument("power", help="power by instance (tab-separated, watts)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    try:
        netlist = open(args.netlist).read()
        activity = {match.group(1).replace("\\", ""): float(match.group(2))
                    for match in ACTIVITY.finditer(open(args.activity).read())}
        with open(args.power) as handle:
            power = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
    except OSError as error:
        sys.exit(f"clock_gating_report: FAIL: {error}")

    if args.clock not in activity:
        sys.exit(f"clock_gating_report: FAIL: no activity for the clock {args.clock}")
    clock_rate = activity[args.clock]

    # Clock nets and what drives them
    gate_of_net = {}
    registers = {}
    gates = {}
    tree = []
    tied = collections.Counter()
    for cell, name, body in INSTANCE.findall(netlist):
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if TIED_CLOCK.match(pins.get("CLK", "")):
            tied["gates" if cell.startswith("ICG") else "registers"] += 1
        elif cell.startswith("ICG"):
            gate_of_net[pins.get("GCLK")] = name
            gates[name] = cell
        elif name.startswith(("clkbuf", "sram_clock_buffer")):
            tree.append(name)
        elif REGISTER.match(cell):
            registers[name] = pins.get("CLK")

    missing = [name for name in list(registers) + list(gates) + tree if name not in power]
    if missing:
        sys.exit(f"clock_gating_report: FAIL: {len(missing)} cells have no power figure, first {missing[0]}")

    def watts(name, field="total_w"):
        return float(power[name][field])

    # Coverage and enable duty, weighted by registers
    behind = collections.Counter()
    duty_sum = 0.0
    bands = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for register, net in registers.items():
        gate = gate_of_net.get(net)
        if gate is None:
            behind["free"] += 1
            group = groups["(no gate) " + re.sub(r"\[\d+\]", "[]", register.rsplit(".", 1)[0])]
            group[0] += 1
            group[1] += 1.0
            group[2] += watts(register)
            continue
        gclk = gate + ".GCLK"
        if gclk not in activity:
            sys.exit(f"clock_gating_report: FAIL: no activity for {gclk}")
        duty = activity[gclk] / clock_rate
        behind["gated"] += 1
        duty_sum += duty
        bands[min(int(duty * 5), 4)] += 1
        group = groups[group_name(gate)]
        group[0] += 1
        group[1] += duty
        group[2] += watts(register)
    for gate in gates:
        groups[group_name(gate)][3] += watts(gate)

    total = sum(behind.values())
    print(f"Registers: {total}, behind a clock gate {behind['gated']} ({100.0 * behind['gated'] / total:.1f}%), "
          f"on the tree alone {behind['free']}")
    print(f"Spare cells with a tied clock, left out: {tied['registers']} flip-flops, {tied['gates']} clock gates")
    print(f"Mean enable duty of the gated registers: {duty_sum / max(behind['gated'], 1):.3f} of the clock's edges")
    print()
    print("Gated registers by enable duty:")
    for band in range(5):
        low, high = band / 5, (band + 1) / 5
        print(f"  {low:.1f} to {high:.1f}  {bands[band]:6d}")
    print()

    # Clock network power
    gate_internal = sum(watts(name, "internal_w") for name in gates)
    gate_switching = sum(watts(name, "switching_w") for name in gates)
    tree_internal = sum(watts(name, "internal_w") for name in tree)
    tree_switching = sum(watts(name, "switching_w") for name in tree)
    register_power = sum(watts(name) for name in registers)
    print("Clock network power, mW:")
    print(f"  {'clock gates, internal':36s} {gate_internal * 1e3:7.3f}")
    print(f"  {'clock gates, gated nets':36s} {gate_switching * 1e3:7.3f}")
    print(f"  {'tree buffers, internal':36s} {tree_internal * 1e3:7.3f}")
    print(f"  {'tree buffers, tree nets':36s} {tree_switching * 1e3:7.3f}")
    print(f"  {'clock network':36s} {(gate_internal + gate_switching + tree_internal + tree_switching) * 1e3:7.3f}")
    print(f"  {'registers, all pins':36s} {register_power * 1e3:7.3f}")
    print()

    print(f"Register groups by power, the first {args.top}:")
    print(f"  {'group':72s} {'regs':>5s} {'duty':>6s} {'regs mW':>8s} {'gates mW':>8s}")
    ranked = sorted(groups.items(), key=lambda item: -(item[1][2] + item[1][3]))
    for name, (count, duty, register_watts, gate_watts) in ranked[:args.top]:
        print(f"  {name:72s} {count:5d} {duty / count:6.3f} {register_watts * 1e3:8.3f} {gate_watts * 1e3:8.3f}")


if __name__ == "__main__":
    main()
