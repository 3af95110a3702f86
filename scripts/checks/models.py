"""Verilog models of Liberty cells for two-state simulation in Verilator."""

import re


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    pins = {pin: values for pin, values in cell["pins"].items() if values[0] in ("input", "output", "inout")}
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, (direction, function, width) in pins.items():
        span = f"[{width - 1}:0] " if width > 1 else ""
        kind = {"input": "input", "output": "output", "inout": "inout"}.get(direction, "input")
        lines.append(f"  {kind} {span}{pin};")
    ff, latch, table = cell["ff"], cell["latch"], cell["statetable"]
    state = ff or latch
    if state:
        true, complement = [part.strip() for part in state["names"].split(",")]
        lines.append(f"  reg {true};")
        lines.append(f"  wire {complement} = ~{true};")
        clear = expression(state["clear"]) if "clear" in state else "1'b0"
        preset = expression(state["preset"]) if "preset" in state else "1'b0"
        lines.append(f"  wire clear_now = {clear};")
        lines.append(f"  wire preset_now = {preset};")
        if ff:
            lines.append(f"  wire clock_now = {expression(ff['clocked_on'])};")
            lines.append("  always @(posedge clock_now or posedge clear_now or posedge preset_now)")
            lines.append(f"    if (clear_now) {true} <= 1'b0;")
            lines.append(f"    else if (preset_now) {true} <= 1'b1;")
            lines.append(f"    else {true} <= {expression(ff['next_state'])};")
        else:
            lines.append("  always_latch")
            lines.append(f"    if (clear_now) {true} = 1'b0;")
            lines.append(f"    else if (preset_now) {true} = 1'b1;")
            lines.append(f"    else if ({expression(latch['enable'])}) {true} = {expression(latch['data_in'])};")
    if table:
        # Read without the table, a clock gate would be left out. Its state is the enable latched
        # while the clock is low, from every input but the clock.
        inputs, output = [part.strip().strip('"') for part in table["names"].split(",")]
        inputs = inputs.split()
        clock = next(pin for pin in inputs if pin in ("CLK", "GCLK_IN", "CK"))
        enables = " | ".join(pin for pin in inputs if pin != clock)
        lines.append(f"  reg {output};")
        lines.append("  always_latch")
        lines.append(f"    if (!{clock}) {output} = {enables};")
    for pin, (direction, function, width) in pins.items():
        if direction != "output":
            continue
        if function:
            lines.append(f"  assign {pin} = {expression(function)};")
        else:
            lines.append(f"  assign {pin} = '0;")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path, library, names):
    with open(path, "w") as out:
        out.write("// Cell models written from Liberty for the netlist checks\n")
        out.write("/* verilator lint_off DECLFILENAME */\n/* verilator lint_off UNUSEDSIGNAL */\n")
        out.write("/* verilator lint_off MULTIDRIVEN */\n/* verilator lint_off LATCH */\n")
        for name in sorted(names):
            out.write(cell_model(name, library[name]) + "\n")
