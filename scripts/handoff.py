import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SLACK_TOLERANCE = 0.05

LEVELS = {
    "fxm_part": {
        "config": "flow/fxm_part/config.tcl",
        "sdc": "constraints/fxm_part.sdc",
        "macros": "fakeram7_256x34",
    },
    "vole_fxm": {
        "config": "flow/vole_fxm/config.tcl",
        "sdc": "constraints/vole_fxm.sdc",
        "macros": "fakeram_256x64",
    },
}

DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? -add_delay"
    r" -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(\S+)\}\]$"
)
INNER_NAMES = re.compile(r"get_pins|get_nets|get_cells|-reference_pin")
# Views and hand-off constraints take no driving cell, which a timing model counts into every arc.
DRIVING_CELL = re.compile(r"^\s*(set_driving_cell|set_drive)\b")


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_views(build, level):
    final = build / level / "final"
    views = build / level / "views"
    files = [
        ("gds", "-", final / "final.gds", f"{level}.gds"),
        ("lef", "-", views / f"{level}.lef", f"{level}.lef"),
        ("netlist", "-", views / f"{level}.v", f"{level}.v"),
    ]
    for corner, name in CORNERS.items():
        files.append(("liberty", name, views / f"{level}_{corner}.lib", f"{level}_{corner}.lib"))
        files.append(("spef", name, views / f"{level}_{corner}.spef", f"{level}_{corner}.spef"))
    return files


# CONSTRAINT SESSIONS
def run_session(level, mode, corner, role, database, spef, sdc, work, part_views, threads):
    setting = LEVELS[level]
    environment = dict(os.environ)
    environment.update({
        "LEVEL_CONFIG": setting["config"],
        "MACROS": setting["macros"],
        "PART_VIEWS": str(part_views),
        "THREADS": str(threads),
        "CORNER": corner,
        "MODE": mode,
        "ROLE": role,
        "SIGNOFF_MODE": mode,
        "OUTPUT_DIR": str(work),
        "DATABASE": str(database),
        "SPEF": str(spef),
        "SDC_FILE": str(sdc),
    })
    log = work / f"{level}_{mode}_{corner}.{role}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), "scripts/handoff_views.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    messages = [line for line in text.splitlines() if re.match(r"^\[?(ERROR|Error|WARNING|Warning)", line)]
    if status != 0 or messages:
        return f"{log}: exit {status}" + (f", {messages[0]}" if messages else "")
    return None


# HAND-OFF SDC
def resolve_sdc(raw_path, arrival_path, output_path, title):
    arrivals = {row["clock"]: row for row in read_table(arrival_path)}
    groups = {}
    kept = []
    block_at = None
    for line in Path(raw_path).read_text().splitlines():
        if "Created by write_sdc" in line:
            kept.append(title)
            continue
        if "-reference_pin" not in line:
            kept.append(line)
            continue
        match = DELAY.match(line)
        if not match:
            fail(f"{raw_path}: cannot resolve '{line}'")
        command, value, clock, side, reference, port = match.groups()
        if clock not in arrivals:
            fail(f"{raw_path}: no arrival of {clock} in {arrival_path}")
        if reference != arrivals[clock]["reference"]:
            fail(f"{raw_path}: {port} refers to {reference}, not to {arrivals[clock]['reference']}")
        if block_at is None:
            block_at = len(kept)
        for bound in ([side.strip()] if side else ["-max", "-min"]):
            groups.setdefault((command, clock, bound, float(value)), []).append(port)

    lines = []
    for (command, clock, bound, budget), ports in groups.items():
        row = arrivals[clock]
        arrival = float(row["late" if bound == "-max" else "early"])
        sign = 1 if command == "set_input_delay" else -1
        delay = budget + sign * arrival
        relation = "after" if sign > 0 else "before"
        operation = "plus" if sign > 0 else "less"
        taken = "late" if bound == "-max" else "early"
        lines.append(
            f"# Budget {budget:g} ps {relation} the mean {clock} arrival ({float(row['mean']):.2f} ps), here"
            f" {budget:g} ps {operation} the {taken} arrival at {row['reference']} ({arrival:.2f} ps)"
        )
        names = [ports[index:index + 8] for index in range(0, len(ports), 8)]
        listed = " \\\n    ".join(" ".join(chunk) for chunk in names)
        lines.append(f"{command} {delay:.4f} -clock [get_clocks {{{clock}}}] {bound} -add_delay [get_ports {{{listed}}}]")
    if block_at is None:
        fail(f"{raw_path}: no port delay to resolve")
    kept[block_at:block_at] = lines
    Path(output_path).write_text("\n".join(kept) + "\n")


def check_sdc(path):
    found = [line for line in Path(path).read_text().splitlines()
             if INNER_NAMES.search(line) and not line.lstrip().startswith("#")]
    if found:
        fail(f"{path} names objects inside the block: {found[0]}")
    check_drive(path)


def check_drive(path):
    driven = [line for line in Path(path).read_text().splitlines() if DRIVING_CELL.search(line)]
    if driven:
        fail(f"{path} sets a driving cell: {driven[0]}")


def compare_slacks(written_path, replay_path):
    written = {row["port"]: row for row in read_table(written_path)}
    replayed = {row["port"]: row for row in read_table(replay_path)}
    if set(written) != set(replayed):
        return f"{replay_path}: port groups differ from {written_path}"
    for port, row in written.items():
        for check in ("setup", "hold"):
            first, second = row[check], replayed[port][check]
            if (first == "-") != (second == "-"):
                return f"{replay_path}: {port} {check} {second} against {first}"
            if first != "-" and abs(float(first) - float(second)) > SLACK_TOLERANCE:
                return f"{replay_path}: {port} {check} {second} ps against {first} ps"
    return None


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if commit.returncode != 0 or status.returncode != 0:
        fail("git cannot name the commit of the checkout")
    return commit.stdout.strip(), "dirty" if status.stdout.strip() else "clean"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--part-views", type=Path)
    parser.add_argument("--run", default="")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--check-sdc", type=Path,
                        help="only check that an SDC names no object inside the block and sets no driving cell")
    args = parser.parse_args()

    if args.check_sdc:
        check_sdc(args.check_sdc)
        print(f"{args.check_sdc}: ports, clocks and library cells only, no driving cell")
        return
    if not args.run:
        fail("name the run (RUN=...), which the manifest records")
    out = args.out or args.build / "handoff"
    work = args.work or args.build / "handoff_constraints"
    part_views = args.part_views or args.build / "fxm_part" / "views"

    # INPUTS
    missing = []
    inputs = {}
    for level in LEVELS:
        inputs[level] = level_views(args.build, level)
        needed = [source for _, _, source, _ in inputs[level]] + [args.build / level / "final" / "final.odb",
                                                                   args.build / level / "views" / f"{level}.sdc"]
        missing += [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
    missing += [str(part_views / f"fxm_part_{corner}.lib") for corner in CORNERS
                if not (part_views / f"fxm_part_{corner}.lib").is_file()]
    for path in missing:
        print(f"missing {path}")
    if missing:
        fail(f"{len(missing)} hand-off inputs are missing")
    commit, dirty = git_state()

    # VIEW SESSIONS
    # Each level's views write its SDC from the session of the slow Liberty model, the other
    # corners' sessions running the same script.
    for level in LEVELS:
        check_drive(args.build / level / "views" / f"{level}.sdc")

    # CONSTRAINTS PER LEVEL, MODE AND CORNER
    # Each session reads the level's SDC on the final database and its SPEF, writes it out, and
    # the resolved copy is read back in a second session that must time every port group alike.
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    sdc_files = []
    arrival_rows = []
    for level, setting in LEVELS.items():
        database = args.build / level / "final" / "final.odb"
        for mode in MODES:
            for corner, corner_name in CORNERS.items():
                spef = args.build / level / "views" / f"{level}_{corner}.spef"
                stem = work / f"{level}_{mode}_{corner}"
                for suffix in (".raw.sdc", ".arrival.tsv", ".ports.tsv", ".replay.tsv"):
                    Path(f"{stem}{suffix}").unlink(missing_ok=True)
                problem = run_session(level, mode, corner, "write", database, spef, setting["sdc"], work,
                                      part_views, args.threads)
                if problem:
                    problems.append(problem)
                    continue
                sdc = out / f"{level}_{mode}_{corner}.sdc"
                title = (f"# Written by scripts/handoff.py from {setting['sdc']} in {mode} mode at {corner_name},"
                         f" on the final database of run {args.run}")
                resolve_sdc(f"{stem}.raw.sdc", f"{stem}.arrival.tsv", sdc, title)
                check_sdc(sdc)
                problem = run_session(level, mode, corner, "replay", database, spef, sdc, work, part_views,
                                      args.threads)
                problem = problem or compare_slacks(f"{stem}.ports.tsv", f"{stem}.replay.tsv")
                if problem:
                    problems.append(problem)
                sdc_files.append(("sdc", level, corner_name, mode, sdc))
                for row in read_table(f"{stem}.arrival.tsv"):
                    arrival_rows.append([level, mode, corner, row["clock"], row["mean"], row["reference"],
                                         row["early"], row["late"]])
                print(f"{level} {mode} {corner_name}: SDC resolved, port groups replayed"
                      f"{' with a problem' if problem else ' alike'}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        fail(f"{len(problems)} constraint sessions failed")

    # VIEWS
    entries = []
    for level in LEVELS:
        for kind, corner_name, source, name in inputs[level]:
            shutil.copyfile(source, out / name)
            entries.append((kind, level, corner_name, "-", out / name))
    entries += sdc_files

    # CLOCK ARRIVALS
    latency = out / "clock_arrival.tsv"
    with open(latency, "w") as handle:
        handle.write("\t".join(["level", "mode", "corner", "clock", "mean", "reference", "early", "late"]) + "\n")
        for row in arrival_rows:
            handle.write("\t".join(row) + "\n")
    entries.append(("latency", "both", "-", "-", latency))

    # MANIFEST
    manifest = out / "manifest.tsv"
    with open(manifest, "w") as handle:
        handle.write("\t".join(["file", "kind", "level", "corner", "mode", "bytes", "sha256", "commit", "tree",
                                "run"]) + "\n")
        for kind, level, corner_name, mode, path in entries:
            handle.write("\t".join([path.name, kind, level, corner_name, mode, str(path.stat().st_size),
                                    sha256(path), commit, dirty, args.run]) + "\n")
    print(f"{manifest}: {len(entries)} files, commit {commit[:12]} ({dirty}), run {args.run}")


if __name__ == "__main__":
    main()
