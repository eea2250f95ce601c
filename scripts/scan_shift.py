import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODELS = Path(__file__).resolve().parent.parent / "tests" / "models"
PARTITION = "fxm_part"
CLOCK_PHASE = {"reg_clk": 3}  # reg_clk is asynchronous to core_clk, so its edges are offset
SHIFT_VALUES = {"scan_en": 1, "test_mode": 1}

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("netlist", help="gate-level netlist, or a database whose netlist is written out")
parser.add_argument("work")
parser.add_argument("--partition-netlist", help=f"netlist of {PARTITION}, simulated and traced inside every copy")
parser.add_argument("--chain-report", help="chain lengths of the level as stitched, compared with the trace")
parser.add_argument("--partition-chain-report", help=f"chain lengths of {PARTITION} as stitched")
parser.add_argument("--move-si", action="store_true", help="connect one SI to the input of the flop before it")
args = parser.parse_args()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# NETLIST
netlist = Path(args.netlist)
if netlist.suffix == ".odb":
    netlist = work / f"{args.level}.v"
    session = subprocess.run(["openroad", "-no_init", "-no_splash"], text=True, capture_output=True,
                             input=f"read_db {Path(args.netlist).resolve()}\nwrite_verilog {netlist.resolve()}\nexit\n")
    if session.returncode or not netlist.exists():
        sys.exit(f"write_verilog failed\n{session.stdout}{session.stderr}")
text = netlist.read_text()


# NETLIST PARSING
def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def port_list(source):
    return {name: (direction, int(msb) + 1 if msb else 1)
            for direction, msb, name in re.findall(r"^ (input|output) (?:\[(\d+):0\] )?(\w+);", source, re.M)}


ITEM = re.compile(r"\d+'[bh]\w+|\\\S+\s|[\w$]+(?:\[\d+\])?")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")


class Netlist:
    def __init__(self, source, partition_ports=()):
        self.ports = port_list(source)
        self.instances, self.loads, self.drivers = {}, {}, {}
        for match in re.finditer(r"^ ([A-Za-z]\w*) (\\\S+ |\w+) \((.*?)\);$", source, re.M | re.S):
            master, name = match.group(1), plain(match.group(2))
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)(?=,\n|$)", match.group(3), re.S):
                items = [plain(item) for item in ITEM.findall(expression)]
                if len(items) == 1:
                    pins[pin] = items[0]
                for bit, item in enumerate(reversed(items) if len(items) > 1 else []):
                    pins[f"{pin}[{bit}]"] = item
            self.instances[name] = (master, pins, match.span())
            for pin, net in pins.items():
                output = pin in OUTPUT_PINS or (master == PARTITION and re.sub(r"\[\d+\]$", "", pin) in partition_ports)
                (self.drivers if output else self.loads).setdefault(net, []).append((name, pin))

    # Buffers and inverters are followed from a net. A scan flop is entered at SI and left at QN,
    # and a partition copy is entered at a scan_in bit.
    def successors(self, net):
        found, pending = [], [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                master, pins, _ = self.instances[name]
                if master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append((pins["Y"], inversions))
                elif master.startswith("INV") and pin == "A":
                    pending.append((pins["Y"], inversions + 1))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions + 1))
                elif master == PARTITION and pin.startswith("scan_in"):
                    found.append(("partition", (name, pin), inversions))
        return found

    def clock_port(self, net):
        for _ in range(64):
            if net in self.ports:
                return net
            if net not in self.drivers:
                return None
            pins = self.instances[self.drivers[net][0][0]][1]
            net = pins.get("CLK", pins.get("A"))
        return None


# CHAIN TRACE
# A chain is traced from its scan_in bit to the scan_out bit that it reaches, and through every
# partition copy on the way by the trace of the partition's own chain from the bit it enters.
def trace(design, start, inner=None):
    net, result = start, {"flops": [], "segments": [], "inversions": 0, "clocks": set(), "end": None, "error": None}
    while True:
        found = design.successors(net)
        if len(found) != 1:
            result["error"] = f"{len(found)} successors after {len(result['flops'])} stages"
            return result
        kind, item, step = found[0]
        result["inversions"] += step
        if kind == "port":
            result["end"] = item
            return result
        if kind == "flop":
            if item in result["flops"]:
                result["error"] = f"loops at {item}"
                return result
            pins = design.instances[item][1]
            result["flops"].append(item)
            result["clocks"].add(design.clock_port(pins["CLK"]))
            net = pins["QN"]
            continue
        copy, pin = item
        if inner is None or pin not in inner:
            result["error"] = f"enters {copy} at {pin} with no partition netlist"
            return result
        part = inner[pin]
        exit_pin = part["end"]
        if part["error"] or exit_pin is None:
            result["error"] = f"{copy} {pin}: {part['error']}"
            return result
        copy_pins = design.instances[copy][1]
        result["flops"].extend(f"{copy}/{flop}" for flop in part["flops"])
        result["segments"].append((copy, pin, exit_pin, len(part["flops"])))
        result["inversions"] += part["inversions"]
        result["clocks"] |= {design.clock_port(copy_pins["clk"]) if clock == "clk" else f"{copy}/{clock}"
                             for clock in part["clocks"]}
        net = copy_pins[exit_pin]


def chain_lengths(path):
    lengths = {}
    if path:
        with open(path) as handle:
            for line in handle:
                if line.startswith("chain"):
                    _, index, _, length = line.split()
                    lengths[int(index)] = int(length)
    return lengths


# PARTITION CHAINS
part_design, part_traces = None, None
part_text = Path(args.partition_netlist).read_text() if args.partition_netlist else None
if part_text:
    part_design = Netlist(part_text)
    part_traces = {f"scan_in[{bit}]": trace(part_design, f"scan_in[{bit}]")
                   for bit in range(part_design.ports["scan_in"][1])}
part_ports = tuple(name for name, (direction, _) in part_design.ports.items() if direction == "output") \
    if part_design else ()
design = Netlist(text, part_ports)
chain_count = design.ports["scan_in"][1]

# BROKEN COPY
# The SI of a flop in mid-chain of the level's own flops takes the input of the flop before it,
# so the chain is one stage short.
if args.move_si:
    broken = next(chain for chain in range(chain_count)
                  if len([flop for flop in trace(design, f"scan_in[{chain}]", part_traces)["flops"] if "/" not in flop]) >= 4)
    own = [flop for flop in trace(design, f"scan_in[{broken}]", part_traces)["flops"] if "/" not in flop]
    victim, skipped = own[len(own) // 2], own[len(own) // 2 - 1]
    start, end = design.instances[victim][2]
    source = design.instances[skipped][1]["SI"]
    source = f"\\{source} " if re.search(r"\W", source) else source
    statement = re.sub(r"\.SI\(.*?\)", lambda _: f".SI({source})", text[start:end], flags=re.S)
    text = text[:start] + statement + text[end:]
    netlist = work / f"{args.level}_moved_si.v"
    netlist.write_text(text)
    design = Netlist(text, part_ports)
    print(f"moved the SI of {victim} to the input of {skipped} in chain {broken}")

traces = {chain: trace(design, f"scan_in[{chain}]", part_traces) for chain in range(chain_count)}
reported = chain_lengths(args.chain_report)
part_reported = chain_lengths(args.partition_chain_report)

# CELL MODELS
# The kit ships RVT models only, so LVT and SLVT copies are made by renaming. Sequential outputs
# get 50 ps, because with zero delay a flop behind a clock gate sees its edge a delta cycle late
# and could take its neighbour's new value.
cells = work / "cells.v"
kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
project_models = sorted(MODELS.glob("*.v"))
with open(cells, "w") as handle:
    for path in sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]:
        model = path.read_text()
        if "_SEQ_" in path.name:
            model = re.sub(r"buf \((QN?),", r"buf #0.05 (\1,", model)
        for flavour in ("R", "L", "SL"):
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model)
            for project in project_models:
                copy = re.sub(rf"\nmodule {project.stem} .*?\nendmodule", "", copy, flags=re.S)
            handle.write(copy)

# TESTBENCH
# A chain whose trace finds no single clock port still shifts on the clock of most flops, so
# that its output is recorded.
longest = max([len(result["flops"]) for result in traces.values()] + list(reported.values()) + [1])
cycles = 2 * longest + 64
known = [clock for result in traces.values() for clock in result["clocks"] if clock in design.ports]
if not known:
    sys.exit("no chain reaches a clock port")
common_clock = max(sorted(set(known)), key=known.count)


def chain_clock(result):
    clocks = [clock for clock in result["clocks"] if clock in design.ports]
    return clocks[0] if len(result["clocks"]) == 1 and clocks else common_clock


domains = {}
for chain, result in sorted(traces.items()):
    domains.setdefault(chain_clock(result), []).append(chain)

bench = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
connections, settings = [], []
for name, (direction, width) in design.ports.items():
    vector = f"[{width - 1}:0] " if width > 1 else ""
    bench.append(f"  {'wire' if direction == 'output' else 'reg'} {vector}{name};")
    if direction == "input":
        settings.append(f"    {name} = {SHIFT_VALUES.get(name, 0)};")
    connections.append(f".{name}({name})")
bench.append(f"  {args.level} dut ({', '.join(connections)});")
bench.append(f"  reg [30:0] prbs [0:{chain_count - 1}];")
bench.append("  integer log;")

# Inputs are set by assignment, since a declaration initializer left the first clock edge an
# edge from X in the flop models
bench.append("  initial begin")
bench.extend(settings)
bench.append(f'    log = $fopen("{(work / "shift.log").resolve()}");')
for chain in range(chain_count):
    bench.append(f"    prbs[{chain}] = 31'h{(0x5A5A5A5 * (chain + 1)) & 0x7FFFFFFF | 1:x};")
bench.append(f"    #{cycles * 10 + 20};")
bench.append("    $fclose(log);")
bench.append("    $finish;")
bench.append("  end")
for clock, chains in domains.items():
    phase = CLOCK_PHASE.get(clock, 0)
    bench.append(f"  initial begin : {clock}_wave")
    bench.append(f"    #{phase};")
    bench.append(f"    forever begin #5 {clock} = 1; #5 {clock} = 0; end")
    bench.append("  end")
    bench.append(f"  initial begin : {clock}_shift")
    bench.append("    integer cycle;")
    bench.append(f"    #{phase};")
    bench.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    bench.append("      #1;")
    for chain in chains:
        bench.append(f"      prbs[{chain}] = {{prbs[{chain}][29:0], prbs[{chain}][30] ^ prbs[{chain}][27]}};")
        bench.append(f"      scan_in[{chain}] = prbs[{chain}][0];")
    bench.append("      #3;")
    bench.append(f'      $fdisplay(log, "{clock} %0d %b %b", cycle, scan_in, scan_out);')
    bench.append("      #6;")
    bench.append("    end")
    bench.append("  end")
bench.append("endmodule")
testbench = work / "scan_shift_tb.sv"
testbench.write_text("\n".join(bench) + "\n")

# SIMULATION
simulation = work / "scan_shift.vvp"
sources = [testbench, netlist] + ([Path(args.partition_netlist)] if part_text else []) + [cells] + project_models
compile_step = subprocess.run(["iverilog", "-g2012", "-o", str(simulation), *map(str, sources)],
                              text=True, capture_output=True)
if compile_step.returncode:
    sys.exit(f"iverilog failed\n{compile_step.stderr[-4000:]}")
run = subprocess.run(["vvp", "-n", str(simulation)], text=True, capture_output=True)
if run.returncode:
    sys.exit(f"vvp failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

# CHECKS
samples = {}
for line in (work / "shift.log").read_text().splitlines():
    clock, cycle, inputs, outputs = line.split()
    samples.setdefault(clock, []).append((inputs[::-1], outputs[::-1]))


def bits(sequence):
    return int("".join(sequence)[::-1], 2) if sequence else 0


def observed_delay(inputs, outputs):
    # First delay at which the output repeats the input, plain or inverted, with no X
    for delay in range(len(outputs) - 16):
        tail = outputs[delay:]
        if any(value not in "01" for value in tail):
            continue
        difference = bits(tail) ^ bits(inputs[:len(tail)])
        if difference in (0, (1 << len(tail)) - 1):
            return delay, difference != 0
    return None, None


failures = 0
print(f"{args.level}: {cycles} shift cycles a chain at 10 ns")
for chain in range(chain_count):
    result = traces[chain]
    clocks = sorted(map(str, result["clocks"]))
    clock = chain_clock(result)
    length = len(result["flops"])
    own = len([flop for flop in result["flops"] if "/" not in flop])
    inputs = [sample[0][chain] for sample in samples.get(clock, [])]
    outputs = [sample[1][chain] for sample in samples.get(clock, [])]
    problems = []
    if result["error"]:
        problems.append(f"netlist trace {result['error']}")
    elif result["end"] != f"scan_out[{chain}]":
        problems.append(f"ends at {result['end']}")
    if len(clocks) != 1 or clock not in design.ports:
        problems.append(f"clocked by {clocks}")
    if chain in reported and reported[chain] != own:
        problems.append(f"chain report has {reported[chain]} stages, netlist {own}")
    if chain not in reported and own:
        problems.append(f"{own} stages of the level outside the chain report")
    for copy, pin, exit_pin, stages in result["segments"]:
        bit = int(re.search(r"\d+", pin).group())
        if part_reported and part_reported.get(bit) != stages:
            problems.append(f"{copy} chain {bit} has {stages} stages, report {part_reported.get(bit)}")
    delay, inverted = observed_delay(inputs, outputs)
    if len(inputs) != cycles:
        problems.append("not simulated")
    elif delay is None:
        problems.append("output follows no delay")
    elif delay != length or (not result["error"] and inverted != bool(result["inversions"] % 2)):
        problems.append(f"output is the input {'inverted and ' if inverted else ''}delayed by {delay} cycles")
    verdict = "FAIL" if problems else "PASS"
    failures += bool(problems)
    route = [f"{copy} {pin} to {exit_pin} ({stages})" for copy, pin, exit_pin, stages in result["segments"]]
    notes = problems or route
    print(f"chain {chain:2} {clock:8} length {length:4} inverted {'yes' if inverted else 'no' if delay is not None else '?':3}"
          f" {verdict}" + (f" ({'; '.join(notes)})" if notes else ""))

print(f"{args.level} scan shift {'FAIL' if failures else 'PASS'}: {chain_count - failures} of {chain_count} chains pass,"
      f" {failures} fail")
sys.exit(1 if failures else 0)
