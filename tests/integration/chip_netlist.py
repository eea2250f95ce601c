#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"

CLOCKS = ("core_clk", "reg_clk")
STATIC_INPUTS = ("core_rst_n", "reg_rst_n", "scan_en", "test_mode")
SUPPLIES = ("VDD", "VSS")

# Chain 20 shifts on reg_clk, every other chain on core_clk
REG_CLOCK_PORTS = re.compile(r"^(reg_(req|write|addr|wdata|ack|rdata)|scan_(in|out)\[20\])(\[\d+\])?$")
CORE_CLOCK_PORTS = re.compile(r"^(phy_(block|valid)|odu[0-3]_(block|valid|flag|frame_start|block_count)|scan_(in|out))(\[\d+\])?$")


def read_pins(liberty_path, cell):
    pins = []
    inside = False
    current = None
    with open(liberty_path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r'\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), line) is not None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if match and current is not None:
                pins.append((current, match.group(1)))
                current = None
    if not pins:
        sys.exit(f"Error: no pins of {cell} in {liberty_path}")
    return pins


def bus_of(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--cell", default="vole_fxm")
    parser.add_argument("--module", default="vole_fxm_chip")
    args = parser.parse_args()

    pins = read_pins(args.liberty, args.cell)

    buses = {}
    for name, direction in pins:
        base, index = bus_of(name)
        entry = buses.setdefault(base, {"direction": direction, "indices": []})
        if index is not None:
            entry["indices"].append(index)

    connections = []
    wires = []
    cells = []
    for name, direction in pins:
        base, index = bus_of(name)
        if name in SUPPLIES:
            continue
        if name in CLOCKS or name in STATIC_INPUTS:
            continue
        if REG_CLOCK_PORTS.match(name):
            clock = "reg_outside_clock"
        elif CORE_CLOCK_PORTS.match(name):
            clock = "core_outside_clock"
        else:
            sys.exit(f"Error: no budget class for pin {name} of {args.cell}")
        net = name if index is None else f"{base}[{index}]"
        instance = base if index is None else f"{base}_{index}"
        if direction == "input":
            cells.append(f"  {FLOP} launch_{instance} (.CLK({clock}), .D(tie_low), .QN({net}));")
        elif direction == "output":
            cells.append(f"  {FLOP} capture_{instance} (.CLK({clock}), .D({net}), .QN());")
        else:
            sys.exit(f"Error: pin {name} of {args.cell} has direction {direction}")

    for base, entry in sorted(buses.items()):
        if base in SUPPLIES or base in CLOCKS or base in STATIC_INPUTS:
            continue
        if entry["indices"]:
            wires.append(f"  wire [{max(entry['indices'])}:{min(entry['indices'])}] {base};")
        else:
            wires.append(f"  wire {base};")
        connections.append(f"    .{base}({base})")
    for base in CLOCKS + STATIC_INPUTS:
        if base not in buses:
            sys.exit(f"Error: {args.cell} has no pin {base}")
        connections.append(f"    .{base}({base})")

    ports = ", ".join(CLOCKS + STATIC_INPUTS)
    lines = [
        f"// Written by tests/integration/chip_netlist.py from {args.liberty}",
        f"module {args.module} ({ports});",
    ]
    lines += [f"  input {port};" for port in CLOCKS + STATIC_INPUTS]
    lines += ["  wire core_outside_clock;", "  wire reg_outside_clock;", "  wire tie_low;"]
    lines += wires
    lines.append("")
    lines.append(f"  {CLOCK_BUFFER} core_outside (.A(core_clk), .Y(core_outside_clock));")
    lines.append(f"  {CLOCK_BUFFER} reg_outside (.A(reg_clk), .Y(reg_outside_clock));")
    lines.append(f"  {TIE} tie (.L(tie_low));")
    lines.append("")
    lines.append(f"  {args.cell} u_{args.cell} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines += cells
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(cells)} outside registers")


if __name__ == "__main__":
    main()
