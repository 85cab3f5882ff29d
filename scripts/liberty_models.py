#!/usr/bin/env python3
# =============================================================================
# liberty_models.py : zero-delay Verilog cell models from Liberty
# =============================================================================

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.order = []
        self.storage = None
        self.gating = None


def read_cells(path, cells):
    stack = []
    cell = None
    pin = None
    with open_text(path) as text:
        for line in text:
            group = GROUP.match(line)
            if group:
                kind, args = group.group(1), group.group(2)
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(args.strip().strip('"'))
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = {"name": args.strip().strip('"')}
                    elif kind in ("ff", "latch"):
                        names = [name.strip() for name in args.split(",")]
                        cell.storage = {"kind": kind, "names": names}
            elif cell is not None and len(stack) == 3:
                simple = SIMPLE.match(line)
                if simple:
                    key, value = simple.group(1), simple.group(2).strip()
                    if stack[-1] == "pin" and pin is not None:
                        pin[key] = value
                    elif stack[-1] in ("ff", "latch"):
                        cell.storage[key] = value
            elif cell is not None and len(stack) == 2:
                simple = SIMPLE.match(line)
                if simple and simple.group(1) == "clock_gating_integrated_cell":
                    cell.gating = simple.group(2).strip()

            for _ in range(line.count("}")):
                if not stack:
                    break
                closed = stack.pop()
                if closed == "pin" and len(stack) == 2 and pin is not None:
                    cell.pins[pin["name"]] = pin
                    cell.order.append(pin["name"])
                    pin = None
                elif closed == "cell" and len(stack) == 1:
                    cells.setdefault(cell.name, cell)
                    cell = None


# -----------------------------------------------------------------------------
# Expressions
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(\w+|[!()*&+|^])")


def expression(text):
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function '{text}'")

    # Liberty also writes AND as a space between two operands
    out = []
    previous = None
    for token in tokens:
        starts_operand = token in ("(", "!") or re.match(r"\w", token)
        if starts_operand and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

def edge(clocked_on, cell):
    text = clocked_on.replace(" ", "")
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}"
    match = re.fullmatch(r"!(\w+)|!\((\w+)\)", text)
    if match:
        return f"negedge {match.group(1) or match.group(2)}"
    raise ValueError(f"{cell.name}: clock '{clocked_on}' is not a pin or its inverse")


def model(cell):
    signal = [name for name in cell.order if cell.pins[name].get("direction") in ("input", "output", "inout")]
    lines = [f"module {cell.name} ({', '.join(signal)});"]
    for name in signal:
        lines.append(f"  {cell.pins[name]['direction']} {name};")

    # Storage updates with nonblocking assignments, so that flip-flops behind
    # clock gates and buffers sample the values of the old cycle
    storage = cell.storage
    if cell.gating:
        if cell.gating != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate type {cell.gating}")
        role = {}
        for name in signal:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if cell.pins[name].get(key) == "true":
                    role[key] = name
        enables = [role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role]
        clock = role["clock_gate_clock_pin"]
        lines.append("  reg IQ;")
        lines.append(f"  always @(*) if (!{clock}) IQ <= {' | '.join(enables)};")
    elif storage and storage["kind"] == "ff":
        state, inverse = storage["names"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        events = [edge(storage["clocked_on"], cell)]
        body = f"{state} <= {expression(storage['next_state'])};"
        if "clear" in storage or "preset" in storage:
            branches = []
            if "clear" in storage and "preset" in storage:
                both = {"L": "1'b0", "H": "1'b1"}.get(storage.get("clear_preset_var1"), "1'bx")
                lines.append(f"  wire clear_active = {expression(storage['clear'])};")
                lines.append(f"  wire preset_active = {expression(storage['preset'])};")
                events += ["posedge clear_active", "posedge preset_active"]
                branches.append(f"if (clear_active && preset_active) {state} <= {both};")
                branches.append(f"else if (clear_active) {state} <= 1'b0;")
                branches.append(f"else if (preset_active) {state} <= 1'b1;")
            elif "clear" in storage:
                lines.append(f"  wire clear_active = {expression(storage['clear'])};")
                events.append("posedge clear_active")
                branches.append(f"if (clear_active) {state} <= 1'b0;")
            else:
                lines.append(f"  wire preset_active = {expression(storage['preset'])};")
                events.append("posedge preset_active")
                branches.append(f"if (preset_active) {state} <= 1'b1;")
            body = " ".join(branches) + f" else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    elif storage and storage["kind"] == "latch":
        state, inverse = storage["names"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(*) if ({expression(storage['enable'])}) {state} <= {expression(storage['data_in'])};")

    for name in signal:
        pin = cell.pins[name]
        if pin["direction"] != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise ValueError(f"{cell.name}: output {name} has no function")
        value = {"0": "1'b0", "1": "1'b1"}.get(function.strip(), None) or expression(function)
        lines.append(f"  assign {name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of Liberty cells.")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--empty", action="append", default=[], help="cell without signal pins, such as a tap cell")
    parser.add_argument("--skip", default=r"^fakeram", help="cells that have models of their own")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_cells(path, cells)

    skip = re.compile(args.skip)
    written = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            if skip.search(name):
                continue
            try:
                out.write(model(cells[name]) + "\n\n")
            except (KeyError, ValueError) as error:
                sys.exit(f"liberty_models: {name}: {error}")
            written += 1
        for name in args.empty:
            out.write(f"module {name} ();\nendmodule\n\n")
    print(f"liberty_models: {written} cells from {len(args.liberty)} files")


if __name__ == "__main__":
    main()
