import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# LIMITS
# Idle standard-cell power against full load is the specification's limit. The annotation
# share and the clock tolerance are those that sign-off applies to its own power run.
RATIO_LIMIT = 0.15
ANNOTATION_LIMIT = 0.95
CLOCK_TOLERANCE = 0.01
IDLE_FROM_NS = 500

LEVELS = {
    "fxm_part": {
        "config": "flow/fxm_part/config.tcl",
        "sdc": "constraints/fxm_part.sdc",
        "macros": "fakeram7_256x34",
        "wrapper": "tests/power/fxm_part_power_tb.sv",
        "bench": "tb/fxm_part_tb.sv",
        "partitions": 0,
    },
    "vole_fxm": {
        "config": "flow/vole_fxm/config.tcl",
        "sdc": "constraints/vole_fxm.sdc",
        "macros": "fakeram_256x64",
        "wrapper": "tests/power/vole_fxm_power_tb.sv",
        "bench": "tb/vole_fxm_tb.sv",
        "partitions": 4,
    },
}


class Failure(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})})
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed, see {log}")
    return Path(log).read_text()


def netlist(database, out):
    if not Path(database).is_file():
        raise Failure(f"no database {database}")
    run(["openroad", "-no_init", "-no_splash", "-exit", "tests/power/netlist.tcl"],
        f"{out}.log", {"INPUT": database, "OUTPUT": out})
    return out


def masters(verilog):
    text = Path(verilog).read_text()
    return set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M))


# GATE-LEVEL SIMULATION
def build_simulation(level, netlists, work):
    used = set().union(*(masters(path) for path in netlists))
    used -= {"module"} | {Path(path).stem for path in netlists} | {"fxm_part"}
    cells = sorted(name for name in used if "_ASAP7_75t_" in name and not name.startswith("ICG"))
    models = [f"tests/models/{name}.v" for name in sorted(used - set(cells))]
    missing = [path for path in models if not Path(path).is_file()]
    if missing:
        raise Failure(f"no simulation model for {missing}")
    cell_models = f"{work}/cells.v"
    run(["yosys", "-q", "-c", "tests/power/cell_models.tcl"], f"{work}/cells.log",
        {"CELLS": " ".join(cells), "OUTPUT": cell_models})

    top = Path(LEVELS[level]["wrapper"]).stem
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", "4",
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
         "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", f"{work}/obj",
         "--top-module", top, "-o", "simulation", "tests/power/trace.vlt", cell_models, *models, *netlists,
         LEVELS[level]["bench"], LEVELS[level]["wrapper"]], f"{work}/verilator.log")
    return f"{work}/obj/simulation"


def simulate(binary, log, *plusargs):
    text = run([binary, *plusargs, "+period_ns=1.0"], log)
    lines = [line for line in text.splitlines() if not line.startswith("-")]
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
    return passed, figures


def activities(binary, work, workload_activity, idle_activity):
    window = None
    if workload_activity is None:
        passed, figures = simulate(binary, f"{work}/workload.log", "+test=workload")
        if not passed:
            raise Failure(f"workload run on the netlist failed, see {work}/workload.log")
        if "full_load_from_ns" not in figures or "full_load_to_ns" not in figures:
            raise Failure("workload run gave no full load window")
        window = (int(figures["full_load_from_ns"]), int(figures["full_load_to_ns"]))
        workload_activity = f"{work}/workload.vcd"
        simulate(binary, f"{work}/workload_dump.log", "+test=workload", f"+dump_file={workload_activity}",
                 f"+dump_from_ns={window[0]}", f"+dump_to_ns={window[1]}")
    if idle_activity is None:
        idle_activity = f"{work}/idle.vcd"
        passed, _ = simulate(binary, f"{work}/idle.log", "+test=idle", f"+dump_file={idle_activity}",
                             f"+dump_from_ns={IDLE_FROM_NS}")
        if not passed:
            raise Failure(f"idle run on the netlist failed, see {work}/idle.log")
    return window, workload_activity, idle_activity


# POWER ANALYSIS
def check_variables(activity):
    # OpenSTA parses only bit values, so any other kind of variable breaks the time line.
    with open(activity) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "$var" and words[1] in ("real", "realtime", "string"):
                raise Failure(f"{activity} holds the {words[1]} variable {words[4]}")
            if words and words[0] == "$enddefinitions":
                return
    raise Failure(f"{activity} has no end of definitions")


def analyse(level, database, activity, scopes, report, parasitics, part_views):
    if not Path(activity).is_file() or Path(activity).stat().st_size == 0:
        raise Failure(f"no activity in {activity}")
    check_variables(activity)
    settings = LEVELS[level]
    views = f"{report}.views"
    Path(views).mkdir(exist_ok=True)
    env = {"LEVEL_CONFIG": "tests/power/macro_views.tcl", "DESIGN_CONFIG": settings["config"], "MACRO_VIEWS": views,
           "SDC_FILE": settings["sdc"], "MACROS": settings["macros"], "CORNERS": "typical", "INPUT": database,
           "ACTIVITY": activity, "SCOPES": " ".join(scopes), "REPORT": report, "PARASITICS": parasitics,
           "PART_VIEWS": part_views, "THREADS": "4"}
    run(["openroad", "-no_init", "-no_splash", "-exit", "tests/power/power.tcl"], f"{report}.log", env)
    results = []
    for block in Path(report).read_text().split("scope ")[1:]:
        fields = {"clocks": [], "power": {}, "masters": {}}
        for line in block.splitlines():
            words = line.split()
            if words[0] in ("pins", "annotated_pins", "clock_pins", "duty_outside"):
                fields[words[0]] = int(words[1])
            elif words[0] == "clock":
                fields["clocks"].append((words[1], float(words[2]), words[3]))
            elif words[0] == "power":
                fields["power"][words[1]] = [float(value) * 1e3 for value in words[2:6]]
            elif words[0] == "master":
                fields["masters"][words[1]] = [float(value) * 1e3 for value in words[2:6]]
        fields["scope"] = block.splitlines()[0].strip()
        results.append(fields)
    return results


def clock_periods(activity, ports):
    scope = []
    ids = {}
    scale_ns = None
    with open(activity) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(handle)
                number, unit = re.match(r"\s*(\d+)\s*(\w+)", text).groups()
                scale_ns = int(number) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and "/".join(scope + [words[4]]) in ports:
                ids.setdefault(words[3], set()).add("/".join(scope + [words[4]]))
            elif words[0] == "$enddefinitions":
                break
        # One code can stand for several ports that carry the same clock.
        toggles = dict.fromkeys(ids, 0)
        first = last = None
        for line in handle:
            if line[0] == "#":
                last = int(line[1:])
                first = last if first is None else first
            elif line[0] in "01" and line[1:].rstrip("\n") in toggles:
                toggles[line[1:].rstrip("\n")] += 1
    counts = {path: toggles[code] for code, paths in ids.items() for path in paths}
    periods = {}
    for port in ports:
        count = counts.get(port, 0) - 1
        periods[port] = 2.0 * (last - first) * scale_ns / count if count > 0 and scale_ns else 0.0
    return periods


def standard_cells(result):
    design = result["power"]["design"]
    macro = result["power"]["macro"]
    pad = result["power"]["pad"]
    return [design[k] - macro[k] - pad[k] for k in range(4)]


def check_result(result, what, periods, problems):
    share = (result["annotated_pins"] + result["clock_pins"]) / max(result["pins"], 1)
    if share < ANNOTATION_LIMIT:
        problems.append(f"{what} {result['scope']}: {100 * share:.1f}% of pins annotated")
    if result["duty_outside"]:
        problems.append(f"{what} {result['scope']}: {result['duty_outside']} pins take a duty outside 0 to 1 "
                        f"from the activity")
    for name, period, source in result["clocks"]:
        simulated = periods.get(f"{result['scope']}/{source}", 0.0)
        result.setdefault("simulated_ns", {})[name] = simulated
        if simulated == 0.0 or abs(simulated - period) > CLOCK_TOLERANCE * period:
            problems.append(f"{what} {result['scope']}: clock {name} simulated at {simulated:.4f} ns, "
                            f"SDC {period:.4f} ns")
    return share


def add(rows):
    return [sum(row[k] for row in rows) for k in range(4)]


def measure(level, args, work):
    settings = LEVELS[level]
    scope = f"{Path(settings['wrapper']).stem}/u_bench/dut"
    database = args.database.get(level)
    part_database = args.database["fxm_part"]
    binary = None
    if args.workload_activity is None or args.idle_activity is None:
        netlists = [netlist(database, f"{work}/{level}.v")]
        if settings["partitions"]:
            netlists.append(netlist(part_database, f"{work}/fxm_part.v"))
        binary = build_simulation(level, netlists, work)
    window, workload_activity, idle_activity = activities(binary, work, args.workload_activity,
                                                          args.idle_activity)

    # Partitions are measured on their own database, each with its own part of the top's activity.
    summary = {"level": level, "database": database, "window_ns": window, "idle_from_ns": IDLE_FROM_NS,
               "parasitics": args.parasitics, "problems": [],
               "activity": {"full": workload_activity, "idle": idle_activity}}
    for run_name, activity in (("full", workload_activity), ("idle", idle_activity)):
        results = analyse(level, database, activity, [scope], f"{work}/{run_name}.{level}.figures",
                          args.parasitics, args.part_views)
        if settings["partitions"]:
            scopes = [f"{scope}/u_part{index}" for index in range(settings["partitions"])]
            results += analyse("fxm_part", part_database, activity, scopes, f"{work}/{run_name}.fxm_part.figures",
                               args.parasitics, args.part_views)
        ports = [f"{result['scope']}/{source}" for result in results for _, _, source in result["clocks"]]
        periods = clock_periods(activity, ports)
        shares = [check_result(result, run_name, periods, summary["problems"]) for result in results]
        cell_power = add([standard_cells(result) for result in results])
        macro_power = {}
        for result in results:
            for master, values in result["masters"].items():
                macro_power[master] = add([macro_power.get(master, [0.0] * 4), values])
        summary[run_name] = {"standard_cells_mw": cell_power, "macros_mw": macro_power,
                             "by_scope_mw": {result["scope"]: standard_cells(result)[3] for result in results},
                             "pins": sum(result["pins"] for result in results),
                             "annotated_pins": sum(result["annotated_pins"] for result in results),
                             "clock_pins": sum(result["clock_pins"] for result in results),
                             "lowest_share": min(shares),
                             "clocks_ns": {name: simulated for result in results
                                           for name, simulated in result["simulated_ns"].items()}}
    full = summary["full"]["standard_cells_mw"][3]
    idle = summary["idle"]["standard_cells_mw"][3]
    if full <= 0.0:
        summary["problems"].append("no standard-cell power at full load")
        summary["ratio"] = None
    else:
        summary["ratio"] = idle / full
        if summary["ratio"] > RATIO_LIMIT:
            summary["problems"].append(f"idle is {100 * summary['ratio']:.1f}% of full load, "
                                       f"limit {100 * RATIO_LIMIT:.0f}%")
    return summary


# REPORT
def report(summary, handle):
    level = summary["level"]
    print(f"{level}: {summary['database']}, {summary['parasitics']} parasitics, typical corner, 1.0 ns", file=handle)
    if summary["window_ns"]:
        print(f"  full load window {summary['window_ns'][0]} to {summary['window_ns'][1]} ns", file=handle)
    print(f"  full load activity {summary['activity']['full']}", file=handle)
    print(f"  idle activity {summary['activity']['idle']}, from {summary['idle_from_ns']} ns "
          f"to the end of the run when simulated here", file=handle)
    print(f"  {'mW':<24}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}", file=handle)
    for run_name in ("full", "idle"):
        values = summary[run_name]["standard_cells_mw"]
        print(f"  {run_name + ' standard cells':<24}" + "".join(f"{v:>10.4f} " for v in values), file=handle)
        for master, values in sorted(summary[run_name]["macros_mw"].items()):
            print(f"  {run_name + ' ' + master:<24}" + "".join(f"{v:>10.4f} " for v in values), file=handle)
    if len(summary["full"]["by_scope_mw"]) > 1:
        for scope, full in summary["full"]["by_scope_mw"].items():
            idle = summary["idle"]["by_scope_mw"][scope]
            print(f"  standard cells of {scope}: full {full:.4f} mW, idle {idle:.4f} mW", file=handle)
    for run_name in ("full", "idle"):
        data = summary[run_name]
        print(f"  {run_name} annotation: {data['annotated_pins']} of {data['pins']} pins from the simulation, "
              f"{data['clock_pins']} ungated clock pins, lowest share "
              f"{100 * data['lowest_share']:.1f}%", file=handle)
        clocks = ", ".join(f"{name} {period:.4f} ns" for name, period in sorted(data["clocks_ns"].items()))
        print(f"  {run_name} simulated clocks: {clocks}", file=handle)
    if summary["ratio"] is not None:
        print(f"  idle to full: {100 * summary['ratio']:.2f}% (limit {100 * RATIO_LIMIT:.0f}%)", file=handle)
    for problem in summary["problems"]:
        print(f"  FAIL {problem}", file=handle)
    print(f"  {'PASS' if not summary['problems'] else 'FAIL'}", file=handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", choices=LEVELS, help="default: every level")
    parser.add_argument("--part-database", default="build/fxm_part/scan/scan.odb")
    parser.add_argument("--top-database", default="build/vole_fxm/scan/scan.odb")
    parser.add_argument("--part-views", default="build/fxm_part/abstract")
    parser.add_argument("--parasitics", choices=("placement", "global_routing"), default="placement")
    parser.add_argument("--workload-activity", help="with one --level: VCD to use instead of the workload run's")
    parser.add_argument("--idle-activity", help="with one --level: VCD to use instead of the idle run's")
    args = parser.parse_args()
    args.database = {"fxm_part": args.part_database, "vole_fxm": args.top_database}

    failed = False
    summaries = []
    for level in args.level or list(LEVELS):
        work = f"{args.out}/{level}"
        Path(work).mkdir(parents=True, exist_ok=True)
        try:
            summary = measure(level, args, work)
        except Failure as failure:
            summary = {"level": level, "error": str(failure)}
            print(f"{level}: FAIL {failure}")
            failed = True
        else:
            report(summary, sys.stdout)
            with open(f"{work}/power_ratio.rpt", "w") as handle:
                report(summary, handle)
            failed = failed or bool(summary["problems"])
        summaries.append(summary)
    with open(f"{args.out}/power_ratio.json", "w") as handle:
        json.dump(summaries, handle, indent=2)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
