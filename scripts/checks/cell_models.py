"""Simulation models of kit cells, written from their Liberty functions.

Flops update their outputs 10 ps after the clock edge, so a clock tree of
zero-delay buffers can't race the data in a gate-level run.
"""

import re
from pathlib import Path

CLOCK_TO_OUTPUT_NS = 0.01


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.gate = None
        self.other_state = False


def parse_liberty(paths, wanted):
    """Pins, functions and state of the wanted cells."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        group = None
        for line in Path(path).read_text().splitlines():
            stripped = line.strip()
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match and match.group(1) in wanted and match.group(1) not in cells:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
            elif cell is not None and depth == 2:
                pin = None
                group = None
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    cell.flop = {"state": match.group(1), "inverse": match.group(2)}
                    group = "ff"
                if re.match(r"(latch|statetable|ff_bank|latch_bank)\b", stripped):
                    cell.other_state = True
                match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    cell.gate = match.group(1)
            elif cell is not None and depth == 3:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if pin and key == "direction":
                        cell.pins[pin] = value
                    elif pin and key in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif group == "ff":
                        cell.flop[key] = value
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
    return cells


def expression(function):
    """A Liberty boolean function as a Verilog expression."""
    if re.search(r"[^\w\s!*&+|^()]", function):
        raise ValueError(f"unsupported Liberty function {function}")
    tokens = re.findall(r"\w+|[!*&+|^()]", function)
    out = []
    previous = None
    for token in tokens:
        # Liberty allows a bare space for AND
        operand_start = re.match(r"\w", token) or token in ("(", "!")
        if operand_start and previous is not None and (re.match(r"\w", previous) or previous == ")"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def module(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.gate:
        if cell.gate != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate kind {cell.gate} has no model")
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK)",
                  "      IQ = ENA | SE;"]
    elif cell.flop:
        state = cell.flop["state"]
        inverse = cell.flop["inverse"]
        events = [f"posedge ({expression(cell.flop['clocked_on'])})"]
        branches = []
        clear = cell.flop.get("clear")
        preset = cell.flop.get("preset")
        # clear_preset_var1 L: the clear wins when both are active
        order = [("clear", clear, "1'b0"), ("preset", preset, "1'b1")]
        if cell.flop.get("clear_preset_var1") == "H":
            order.reverse()
        for _, condition, value in order:
            if condition:
                events.append(f"posedge ({expression(condition)})")
                branches.append((expression(condition), value))
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({' or '.join(events)})"]
        keyword = "if"
        for condition, value in branches:
            lines += [f"    {keyword} ({condition})", f"      {state} <= #{CLOCK_TO_OUTPUT_NS} {value};"]
            keyword = "else if"
        if branches:
            lines += ["    else"]
        lines += [f"      {state} <= #{CLOCK_TO_OUTPUT_NS} {expression(cell.flop['next_state'])};"]
    elif cell.other_state:
        raise ValueError(f"{cell.name}: latch or state table has no model")

    for pin in outputs:
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(liberty_files, masters, out_file, skip=()):
    """Models of every master; physical cells without pins become empty modules."""
    wanted = set(masters) - set(skip)
    cells = parse_liberty(liberty_files, wanted)
    text = ["// Generated by scripts/checks/cell_models.py from the kit's Liberty; do not edit",
            "`timescale 1ns/1ps"]
    missing = []
    for name in sorted(wanted):
        if name in cells:
            text.append(module(cells[name]))
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", name):
            text.append(f"module {name} ();\nendmodule")
        else:
            missing.append(name)
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(missing[:5])}")
    Path(out_file).write_text("\n\n".join(text) + "\n")
    return len(wanted)
