#!/usr/bin/env python3
"""Cell models for a netlist simulation in Verilator."""

import argparse
import re
import sys

FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_R\b")


def blocks(text, keyword):
    """Return the keyword ... endkeyword blocks of a Verilog text."""
    return re.findall(r"^\s*%s\b.*?^\s*end%s\b" % (keyword, keyword), text, flags=re.S | re.M)


def expression(text):
    """Translate a Liberty function into Verilog."""
    text = text.strip().strip('"')
    if re.search(r"[^\w\s!*&+|^()]", text):
        raise ValueError(f"cannot translate the function {text}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(text):
    """Return the edge and pin of a clocked_on, clear or preset term."""
    match = re.fullmatch(r'"?\s*(!?)\s*(\w+)\s*"?', text.strip())
    if not match:
        raise ValueError(f"cannot read the control {text}")
    return ("negedge" if match.group(1) else "posedge"), match.group(2), bool(match.group(1))


def liberty_cells(path):
    """Yield name and body of every cell of a Liberty file."""
    with open(path) as handle:
        text = handle.read()
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def sequential_model(name, body):
    """Write a model of one flop or clock gate, or None for another cell."""
    pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*\"?(\w+)", body, flags=re.S)
    inputs = [pin for pin, _, direction in pins if direction == "input"]
    outputs = [pin for pin, _, direction in pins if direction == "output"]
    functions = {}
    for pin in outputs:
        match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{.*?\b(?:state_)?function\s*:\s*\"([^\"]*)\"" % pin, body, flags=re.S)
        if not match:
            raise ValueError(f"{name}: output {pin} has no function")
        functions[pin] = expression(match.group(1))
    header = [f"module {name} ({', '.join(outputs + inputs)});",
              f"  output {', '.join(outputs)};",
              f"  input {', '.join(inputs)};"]

    # Flop from its ff group
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, flags=re.S)
    if flop:
        state, inverse, group = flop.groups()
        fields = dict(re.findall(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);", group))
        clock_edge, clock, _ = edge(fields["clocked_on"])
        lines = header + [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [f"{clock_edge} {clock}"]
        branches = []
        for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if control in fields:
                control_edge, pin, low = edge(fields[control])
                events.append(f"{control_edge} {pin}")
                branches.append(f"{'~' if low else ''}{pin}) {state} <= {value};")
        lines.append(f"  always @({' or '.join(events)})")
        for index, branch in enumerate(branches):
            lines.append(f"    {'if' if index == 0 else 'else if'} ({branch}")
        lines.append(f"    {'else ' if branches else ''}{state} <= {expression(fields['next_state'])};")
        lines += [f"  assign {pin} = {function};" for pin, function in functions.items()]
        return "\n".join(lines + ["endmodule", ""])

    # Clock gate that latches its enables while the clock is low
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if gate:
        if gate.group(1) != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate of kind {gate.group(1)}")
        enables = [pin for pin in inputs if pin != "CLK"]
        lines = header + ["  reg IQ;",
                          "  always @*",
                          f"    if (~CLK) IQ = {' | '.join(enables)};"]
        lines += [f"  assign {pin} = {function};" for pin, function in functions.items()]
        return "\n".join(lines + ["endmodule", ""])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", nargs="+", required=True, help="the kit's combinational and empty models")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty of the sequential cells")
    parser.add_argument("--flavours", nargs="+", default=["R", "L"], help="Vt suffixes to model")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Copy the combinational models for each flavour
    primitives = []
    modules = []
    for path in args.verilog:
        with open(path) as handle:
            text = handle.read()
        primitives += blocks(text, "primitive")
        modules += blocks(text, "module")
    parts = ["`timescale 1ns/10ps"] + primitives
    for flavour in args.flavours:
        parts += [FLAVOUR_SUFFIX.sub(f"_ASAP7_75t_{flavour}", module) for module in modules]
    print(f"cell models: {len(modules)} combinational and physical cells in {len(args.flavours)} flavours")

    # Write the flops and clock gates from Liberty
    # The kit's own models of these are table primitives, which Verilator
    # evaluates without nonblocking order, so that a flop can take its
    # neighbour's new value on the same edge.
    count = 0
    for path in args.liberty:
        for name, body in liberty_cells(path):
            try:
                model = sequential_model(name, body)
            except ValueError as error:
                sys.exit(f"cell models: FAIL {error}")
            if model:
                parts.append(model)
                count += 1
    if not count:
        sys.exit("cell models: FAIL no flop in the Liberty files")
    print(f"cell models: {count} flops and clock gates from Liberty")

    with open(args.output, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    print(f"cell models: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
