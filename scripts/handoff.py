#!/usr/bin/env python3
# Hand-off views of both levels

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = [("ss", "SS", "slow"), ("tt", "TT", "typical"), ("ff", "FF", "fast")]
MODES = ["func", "mbist", "shift"]
MODEL_MODES = ["func", "shift"]

# Arcs that a shift model must carry on every bit of each scan port, related to clk
SHIFT_ARCS = {"scan_en": ("setup_rising", "hold_rising"), "scan_in": ("setup_rising", "hold_rising"),
              "scan_out": ("rising_edge",)}


def say(text):
    print(f"handoff: {text}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def read_run(folder):
    """Return the sign-off run's record: name, verdict, version and input hashes."""
    report = folder / "report.json"
    if not report.is_file():
        raise FileNotFoundError(f"{report} not found")
    data = json.loads(report.read_text())
    for key in ("name", "verdict", "inputs"):
        if key not in data:
            raise ValueError(f"{report} has no {key}")
    return {"folder": str(folder), "report": str(report), "name": data["name"], "verdict": data["verdict"],
            "version": data.get("version"), "inputs": data["inputs"], "report_sha256": digest(report)}


# Timing model checks
# A model's file is named after its library: LEVEL_VIEW for func and LEVEL_shift_VIEW for shift.
# In shift, scan_en must reach the clock gates' test enable, each scan_in bit its chain's first
# flop and each scan_out bit must leave its chain's last, or a chip-level shift run cannot time
# the scan ports.

def model_name(level, mode, view):
    return f"{level}_{view}" if mode == "func" else f"{level}_{mode}_{view}"


def read_model(path):
    """Return a Liberty model's library name and, for each cell, each pin's direction and arcs."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
    library = None
    cells = {}
    stack = []
    pin = arc = None
    for line in text.splitlines():
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "library":
                library = name
            elif kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {})
            elif kind == "pin" and stack[:2] == ["library", "cell"]:
                pin = cell.setdefault(name, {"direction": None, "arcs": []})
            elif kind == "timing" and pin is not None and stack[-2] == "pin":
                arc = {"timing_type": "combinational", "related_pin": None}
                pin["arcs"].append(arc)
            line = line[opened.end():]
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack:
            key, value = attribute.groups()
            if stack[-1] == "pin" and key == "direction" and pin is not None:
                pin["direction"] = value.strip()
            elif stack[-1] == "timing" and key in ("timing_type", "related_pin") and arc is not None:
                arc[key] = value.strip()
        for _ in range(line.count("}") - line.count("{")):
            if stack:
                closed = stack.pop()
                if closed == "pin":
                    pin = None
                elif closed == "timing":
                    arc = None
    if stack:
        raise ValueError(f"{path} ends inside a {stack[-1]} group")
    return library, cells


def check_model(path, mode, level=None, view=None, reference=None):
    """Return the faults of one timing model: name, cell, clock pin and, in shift, the scan arcs."""
    try:
        library, cells = read_model(path)
    except (OSError, ValueError) as error:
        return [f"cannot read the model: {error}"]
    if level is None and len(cells) == 1:
        level = next(iter(cells))
    faults = []
    names = [model_name(level, mode, view)] if view else [model_name(level, mode, other) for _, _, other in CORNERS]
    if library not in names:
        faults.append(f"library {library} is not the {mode} model's name ({' or '.join(names)})")
    if level not in cells:
        return faults + [f"no cell {level} (cells: {', '.join(cells) or 'none'})"]
    pins = cells[level]
    if pins.get("clk", {}).get("direction") != "input":
        faults.append("no input pin clk")
    if reference is not None:
        _, reference_cells = read_model(reference)
        expected = set(reference_cells.get(level, {}))
        if set(pins) != expected:
            faults.append(f"pins differ from {reference}: {len(set(pins) - expected)} more, "
                          f"{len(expected - set(pins))} fewer")
    if mode == "shift":
        for port, kinds in SHIFT_ARCS.items():
            bits = sorted(name for name in pins if name == port or name.startswith(port + "["))
            if not bits:
                faults.append(f"no pin {port}")
            for bit in bits:
                found = {arc["timing_type"] for arc in pins[bit]["arcs"] if arc["related_pin"] == "clk"}
                missing = [kind for kind in kinds if kind not in found]
                if missing:
                    faults.append(f"{bit} has no {' or '.join(missing)} arc to clk"
                                  f" (it has {', '.join(sorted(found)) or 'none'})")
    return faults


def check_models(models):
    """Check (path, mode, level, view, reference) models, print each fault and return their count."""
    failed = 0
    for path, mode, level, view, reference in models:
        faults = check_model(path, mode, level, view, reference)
        for fault in faults[:12]:
            say(f"FAULT {path}: {fault}")
        if len(faults) > 12:
            say(f"FAULT {path}: {len(faults) - 12} faults more")
        if faults:
            failed += 1
        else:
            say(f"{path}: {mode} model checked")
    return failed


# OpenROAD sessions
# One session per corner for the top's timing models and one per level and mode for the written
# constraints, each with a log of its own.

def session(job, level, environment, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "session.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(ROOT / "scripts/handoff.tcl")]
    started = time.time()
    env = dict(environment, HANDOFF_LEVEL=level, HANDOFF_JOB=job, HANDOFF_OUT=str(folder))
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {timeout} s"
        except OSError as error:
            status = f"cannot run openroad: {error}"
    seconds = time.time() - started
    say(f"{level} {job}: status {status} after {seconds:.0f} s, log {log}")
    return status, log


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of both levels with a manifest.")
    parser.add_argument("--top-build", type=Path, help="top database folder (final.odb, final.gds)")
    parser.add_argument("--lane-build", type=Path, help="lane database folder (final.odb, final.gds, views)")
    parser.add_argument("--top-run", type=Path, help="the top's sign-off run folder")
    parser.add_argument("--lane-run", type=Path, help="the lane's sign-off run folder")
    parser.add_argument("--maps", type=Path, action="append", default=[], help="map output to include")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--check-model", nargs=2, action="append", metavar=("MODE", "LIB"),
                        help="only check a written timing model of mode func or shift")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each OpenROAD session")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    args = parser.parse_args()
    started = time.time()

    # Check given models only
    if args.check_model:
        try:
            models = []
            for mode, path in args.check_model:
                if mode not in MODEL_MODES:
                    raise ValueError(f"unknown model mode {mode}")
                if not Path(path).is_file():
                    raise FileNotFoundError(f"{path} not found")
                models.append((path, mode, None, None, None))
            failed = check_models(models)
            if failed:
                raise ValueError(f"{failed} of {len(models)} timing models failed their checks")
        except (OSError, ValueError) as error:
            print(f"HANDOFF FAIL: {error}", flush=True)
            return 1
        print(f"HANDOFF PASS: {len(models)} timing models checked", flush=True)
        return 0
    needed = ["top_build", "lane_build", "top_run", "lane_run", "out", "work"]
    absent = [f"--{name.replace('_', '-')}" for name in needed if getattr(args, name) is None]
    if absent:
        parser.error(f"the hand-off needs {', '.join(absent)}")

    try:
        lane_views = args.lane_build / "views"
        sources = {
            "cmd_lane": {
                "odb": args.lane_build / "final.odb", "gds": args.lane_build / "final.gds",
                "lef": lane_views / "cmd_lane.lef", "netlist": args.lane_run / "layout/final.v",
                "run_odb": args.lane_run / "layout/final.odb",
            },
            "cmd_top": {
                "odb": args.top_build / "final.odb", "gds": args.top_build / "final.gds",
                "netlist": args.top_run / "layout/final.v", "run_odb": args.top_run / "layout/final.odb",
            },
        }
        for corner, tag, view in CORNERS:
            sources["cmd_lane"][f"lib_{corner}"] = lane_views / f"cmd_lane_{view}.lib"
            for level, run in (("cmd_lane", args.lane_run), ("cmd_top", args.top_run)):
                sources[level][f"spef_{corner}"] = run / f"parasitics/{tag}.spef"
        for level in sources:
            for mode in MODES:
                sources[level][f"constraints_{mode}"] = ROOT / f"constraints/{level}_{mode}.sdc"
            sources[level][f"constraints_common"] = ROOT / f"constraints/{level}_common.sdc"

        # Check every input
        missing = [str(path) for level in sources.values() for path in level.values() if not path.is_file()]
        missing += [str(path) for path in args.maps if not path.is_file()]
        missing += [str(ROOT / "scripts/handoff.tcl")] if not (ROOT / "scripts/handoff.tcl").is_file() else []
        for path in missing:
            say(f"missing input {path}")
        if missing:
            raise FileNotFoundError(f"{len(missing)} inputs missing, first {missing[0]}")
        say(f"every input present: {sum(len(level) for level in sources.values())} sources, {len(args.maps)} maps")

        # Hash the sources and tie them to the sign-off runs
        # The run's report lists the hash of each database, layout and view that it judged, and its
        # own netlist and parasitics come from its copy of the database. A source that the run did
        # not see is no sign-off view, so the hand-off stops.
        runs = {"cmd_lane": read_run(args.lane_run), "cmd_top": read_run(args.top_run)}
        for level, run in runs.items():
            if run["name"] != level:
                raise ValueError(f"{run['report']} is the run of {run['name']}, not {level}")
            say(f"{level}: sign-off run {run['folder']}, verdict {run['verdict']}")
        hashes = {}
        for level in sources.values():
            for path in level.values():
                if path not in hashes:
                    hashes[path] = digest(path)
        say(f"hashed {len(hashes)} sources")
        seen_by = {"cmd_lane": ["odb", "gds"], "cmd_top": ["odb", "gds"]}
        faults = []
        for level, keys in seen_by.items():
            for key in keys:
                path = sources[level][key]
                if hashes[path] not in runs[level]["inputs"].values():
                    faults.append(f"{path} is not among the inputs of {runs[level]['report']}")
            if hashes[sources[level]["run_odb"]] != hashes[sources[level]["odb"]]:
                faults.append(f"{sources[level]['run_odb']} differs from {sources[level]['odb']}")
        for key in ["lef"] + [f"lib_{corner}" for corner, _, _ in CORNERS]:
            path = sources["cmd_lane"][key]
            if hashes[path] not in runs["cmd_top"]["inputs"].values():
                faults.append(f"{path} is not among the inputs of {runs['cmd_top']['report']}")
        for fault in faults:
            say(f"FAULT {fault}")
        if faults:
            raise ValueError(f"{len(faults)} sources were not judged by the sign-off runs")
        say("every database, layout and lane view is the one that its sign-off run judged")

        # Write the top's abstract, both levels' timing models and constraints
        # The lane's func models are its views, which the top's sign-off judged. Its shift models
        # are written here, and the top's shift models are written over them, so that the lane's
        # scan_en arcs reach the top's model. Those sessions therefore run second.
        environment = dict(os.environ, FLOW_HOME=args.flow_home)
        lane_models = {
            "func": {corner: sources["cmd_lane"][f"lib_{corner}"] for corner, _, _ in CORNERS},
            "shift": {corner: args.work / f"cmd_lane_views_shift_{corner}" / f"{model_name('cmd_lane', 'shift', view)}.lib"
                      for corner, _, view in CORNERS},
        }

        def job_environment(level, spef, lane_mode):
            env = dict(environment, HANDOFF_ODB=str(sources[level]["odb"]), HANDOFF_SPEF=str(spef))
            for lane_corner, _, _ in CORNERS:
                env[f"HANDOFF_LANE_LIB_{lane_corner.upper()}"] = str(lane_models[lane_mode][lane_corner])
            return env

        first, second = [], []
        for level in sources:
            for corner, tag, view in CORNERS:
                spef = sources[level][f"spef_{corner}"]
                if level == "cmd_top":
                    first.append(("views_func_" + corner, level, job_environment(level, spef, "func")))
                    second.append(("views_shift_" + corner, level, job_environment(level, spef, "shift")))
                else:
                    first.append(("views_shift_" + corner, level, job_environment(level, spef, "func")))
            for mode in MODES:
                first.append((f"sdc_{mode}", level, job_environment(level, sources[level]["spef_ss"], "func")))
        jobs = first + second
        if args.work.exists():
            shutil.rmtree(args.work)

        def run_sessions(batch, what):
            say(f"running {len(batch)} OpenROAD sessions ({what}), {args.jobs} at a time")
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                results = list(pool.map(lambda job: (job, session(job[0], job[1], job[2],
                                                                    args.work / f"{job[1]}_{job[0]}", args.timeout)),
                                        batch))
            failed = [(job, log) for job, (status, log) in results if status != 0]
            for (job, level, _), log in failed:
                lines = log.read_text(errors="replace").splitlines()
                say(f"FAULT {level} {job} failed, last lines of {log}:")
                for line in lines[-8:]:
                    print(f"  {line}", flush=True)
            if failed:
                raise ValueError(f"{len(failed)} of {len(batch)} OpenROAD sessions ({what}) failed")

        run_sessions(first, "the lane's shift models, the top's func models, constraints")
        failed = check_models([(lane_models["shift"][corner], "shift", "cmd_lane", view, lane_models["func"][corner])
                               for corner, _, view in CORNERS])
        if failed:
            raise ValueError(f"{failed} of the lane's shift models failed their checks, so the top's are not written")
        run_sessions(second, "the top's shift models")

        # Assemble the hand-off
        # Each entry: output path, level, kind, corner or mode, source file, how the source was used.
        for level in sources:
            if (args.out / level).exists():
                shutil.rmtree(args.out / level)
        entries = []

        def place(target, level, kind, condition, source, how, mode=None):
            path = args.out / target
            path.parent.mkdir(parents=True, exist_ok=True)
            if not Path(source).is_file():
                raise FileNotFoundError(f"{source} was not written")
            shutil.copyfile(source, path)
            entries.append({"file": target, "level": level, "kind": kind, "condition": condition,
                            "source": str(source), "how": how, **({"mode": mode} if mode else {})})

        for level in sources:
            given = sources[level]
            work = {job: args.work / f"{level}_{job}" for job, job_level, _ in jobs if job_level == level}
            place(f"{level}/gds/{level}.gds", level, "GDS", "", given["gds"], "copied")
            if level == "cmd_lane":
                place(f"{level}/lef/{level}.lef", level, "LEF", "", given["lef"], "copied from the lane views")
            else:
                place(f"{level}/lef/{level}.lef", level, "LEF", "", work["views_func_ss"] / f"{level}.lef",
                      f"write_abstract_lef from {given['odb']}")
            for corner, tag, view in CORNERS:
                for mode in MODEL_MODES:
                    name = model_name(level, mode, view)
                    if level == "cmd_lane" and mode == "func":
                        place(f"{level}/lib/{name}.lib", level, "Liberty", tag, given[f"lib_{corner}"],
                              "copied from the lane views", mode)
                    else:
                        under = f", over {lane_models[mode][corner]}" if level == "cmd_top" else ""
                        place(f"{level}/lib/{name}.lib", level, "Liberty", tag,
                              work[f"views_{mode}_{corner}"] / f"{name}.lib",
                              f"write_timing_model after reading constraints/{level}_{mode}.sdc on {given['odb']} "
                              f"with {given[f'spef_{corner}']}{under}", mode)
                place(f"{level}/spef/{level}_{tag}.spef", level, "SPEF", tag, given[f"spef_{corner}"],
                      "copied from the sign-off run")
            place(f"{level}/netlist/{level}.v", level, "netlist", "", given["netlist"], "copied from the sign-off run")
            for mode in MODES:
                place(f"{level}/sdc/{level}_{mode}.sdc", level, "SDC", mode,
                      work[f"sdc_{mode}"] / f"{level}_{mode}.sdc",
                      f"write_sdc after reading constraints/{level}_{mode}.sdc on {given['odb']}")
                place(f"{level}/sdc/source/{level}_{mode}.sdc", level, "SDC source", mode,
                      given[f"constraints_{mode}"], "copied")
            place(f"{level}/sdc/source/{level}_common.sdc", level, "SDC source", "", given["constraints_common"],
                  "copied")

        # Check every delivered timing model
        models = []
        for level in sources:
            for corner, _, view in CORNERS:
                func = args.out / f"{level}/lib/{model_name(level, 'func', view)}.lib"
                models.append((func, "func", level, view, None))
                models.append((args.out / f"{level}/lib/{model_name(level, 'shift', view)}.lib", "shift", level, view,
                               func))
        failed = check_models(models)
        if failed:
            raise ValueError(f"{failed} of {len(models)} timing models failed their checks")
        say(f"every timing model checked: {len(models)}, the shift ones with arcs on every scan pin")

        for path in args.maps:
            target = f"maps/{path.name}"
            if path.resolve() != (args.out / target).resolve():
                place(target, "cmd_top", "map", "", path, "copied")
            else:
                entries.append({"file": target, "level": "cmd_top", "kind": "map", "condition": "",
                                "source": str(path), "how": "written by its map script"})

        # Hash the outputs and name their runs
        for entry in entries:
            path = args.out / entry["file"]
            entry["bytes"] = path.stat().st_size
            entry["sha256"] = digest(path)
            source = Path(entry["source"])
            entry["source_sha256"] = hashes.get(source) or digest(source)
            run = runs[entry["level"]]
            entry["run"] = run["folder"]
            entry["run_verdict"] = run["verdict"]
            entry["judged_by"] = [other["folder"] for other in runs.values()
                                  if entry["source_sha256"] in other["inputs"].values()
                                  or source.resolve().is_relative_to(Path(other["folder"]).resolve())]
        spef_groups = {}
        for entry in entries:
            if entry["kind"] == "SPEF":
                spef_groups.setdefault((entry["level"], entry["sha256"]), []).append(entry["condition"])
        notes = [f"{level}: the SPEF files of {', '.join(corners)} are one extraction (the same sha256), "
                 "since the kit has one RC deck" for (level, _), corners in spef_groups.items() if len(corners) > 1]
        notes.append("The SRAM macros are black boxes in both GDS files, since the kit's fakeram has no layout.")
        notes.append("The shift timing models (LEVEL_shift_VIEW.lib) were written here from the signed-off "
                     "databases and parasitics with the shift constraints, and the top's over the lane's shift "
                     "models. No sign-off run judged them: the top's sign-off times shift over the lane's func views.")
        notes += [f"{level}: its sign-off run ended {run['verdict']}, so this level is not signed off."
                  for level, run in runs.items() if run["verdict"] != "PASS"]

        # Name the constraints changed since their level's sign-off run
        # The runs record the hashes of the mode files only, not of the common file that they source.
        for level, run in runs.items():
            since = Path(run["report"]).stat().st_mtime
            for key in ["constraints_common"] + [f"constraints_{mode}" for mode in MODES]:
                path = sources[level][key].relative_to(ROOT)
                commits = git("log", "--format=%h", f"--since=@{int(since)}", "--", str(path)).split()
                edited = bool(git("status", "--porcelain", "--", str(path)))
                if commits or edited:
                    notes.append(f"{level}: {path} changed after the sign-off run "
                                 f"({', '.join(commits + (['uncommitted edit'] if edited else []))}), so the "
                                 "constraints of this hand-off are not those that the run judged")
        changed = git("status", "--porcelain", "--", "constraints", "scripts/handoff.py", "scripts/handoff.tcl")
        manifest = {
            "generated_by": "scripts/handoff.py (make handoff)",
            "command": " ".join(sys.argv),
            "commit": git("rev-parse", "HEAD"),
            "uncommitted_changes": changed.splitlines(),
            "openroad": subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip(),
            "runs": {level: {key: value for key, value in run.items() if key != "inputs"}
                     for level, run in runs.items()},
            "databases": {level: {"path": str(sources[level]["odb"]), "sha256": hashes[sources[level]["odb"]]}
                          for level in sources},
            "notes": notes,
            "files": entries,
        }
        (args.out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
        with open(args.out / "SHA256SUMS", "w") as stream:
            for entry in entries:
                stream.write(f"{entry['sha256']}  {entry['file']}\n")
        for note in notes:
            say(f"note: {note}")
        total = sum(entry["bytes"] for entry in entries)
        say(f"wrote {len(entries)} files, {total / 1e6:.1f} MB, with {args.out / 'manifest.json'} "
            f"and {args.out / 'SHA256SUMS'} in {time.time() - started:.0f} s")
    except (OSError, ValueError, KeyError) as error:
        print(f"HANDOFF FAIL: {error}", flush=True)
        return 1
    print(f"HANDOFF PASS: both levels in {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
