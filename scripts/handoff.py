#!/usr/bin/env python3
# Hand-off views of both levels

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = [("ss", "SS", "slow"), ("tt", "TT", "typical"), ("ff", "FF", "fast")]
MODES = ["func", "mbist", "shift"]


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
    parser.add_argument("--top-build", type=Path, required=True, help="top database folder (final.odb, final.gds)")
    parser.add_argument("--lane-build", type=Path, required=True,
                        help="lane database folder (final.odb, final.gds, views)")
    parser.add_argument("--top-run", type=Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--lane-run", type=Path, required=True, help="the lane's sign-off run folder")
    parser.add_argument("--maps", type=Path, action="append", default=[], help="map output to include")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each OpenROAD session")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    args = parser.parse_args()
    started = time.time()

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

        # Write the top's abstract, timing models and both levels' constraints
        environment = dict(os.environ, FLOW_HOME=args.flow_home)
        jobs = []
        for level in sources:
            odb = sources[level]["odb"]
            for corner, tag, view in CORNERS:
                if level == "cmd_top":
                    env = dict(environment, HANDOFF_ODB=str(odb), HANDOFF_SPEF=str(sources[level][f"spef_{corner}"]))
                    for lane_corner, _, _ in CORNERS:
                        env[f"HANDOFF_LANE_LIB_{lane_corner.upper()}"] = str(sources["cmd_lane"][f"lib_{lane_corner}"])
                    jobs.append((f"views_{corner}", level, env))
            for mode in MODES:
                env = dict(environment, HANDOFF_ODB=str(odb), HANDOFF_SPEF=str(sources[level]["spef_ss"]))
                for lane_corner, _, _ in CORNERS:
                    env[f"HANDOFF_LANE_LIB_{lane_corner.upper()}"] = str(sources["cmd_lane"][f"lib_{lane_corner}"])
                jobs.append((f"sdc_{mode}", level, env))
        if args.work.exists():
            shutil.rmtree(args.work)
        say(f"running {len(jobs)} OpenROAD sessions, {args.jobs} at a time")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda job: (job, session(job[0], job[1], job[2], args.work / f"{job[1]}_{job[0]}",
                                                                args.timeout)), jobs))
        failed = [(job, log) for job, (status, log) in results if status != 0]
        for (job, level, _), log in failed:
            lines = log.read_text(errors="replace").splitlines()
            say(f"FAULT {level} {job} failed, last lines of {log}:")
            for line in lines[-8:]:
                print(f"  {line}", flush=True)
        if failed:
            raise ValueError(f"{len(failed)} of {len(jobs)} OpenROAD sessions failed")

        # Assemble the hand-off
        # Each entry: output path, level, kind, corner or mode, source file, how the source was used.
        for level in sources:
            if (args.out / level).exists():
                shutil.rmtree(args.out / level)
        entries = []

        def place(target, level, kind, condition, source, how):
            path = args.out / target
            path.parent.mkdir(parents=True, exist_ok=True)
            if not Path(source).is_file():
                raise FileNotFoundError(f"{source} was not written")
            shutil.copyfile(source, path)
            entries.append({"file": target, "level": level, "kind": kind, "condition": condition,
                            "source": str(source), "how": how})

        for level in sources:
            given = sources[level]
            work = {job: args.work / f"{level}_{job}" for job, job_level, _ in jobs if job_level == level}
            place(f"{level}/gds/{level}.gds", level, "GDS", "", given["gds"], "copied")
            if level == "cmd_lane":
                place(f"{level}/lef/{level}.lef", level, "LEF", "", given["lef"], "copied from the lane views")
            else:
                place(f"{level}/lef/{level}.lef", level, "LEF", "", work["views_ss"] / f"{level}.lef",
                      f"write_abstract_lef from {given['odb']}")
            for corner, tag, view in CORNERS:
                if level == "cmd_lane":
                    place(f"{level}/lib/{level}_{view}.lib", level, "Liberty", tag, given[f"lib_{corner}"],
                          "copied from the lane views")
                else:
                    place(f"{level}/lib/{level}_{view}.lib", level, "Liberty", tag,
                          work[f"views_{corner}"] / f"{level}_{view}.lib",
                          f"write_timing_model from {given['odb']} with {given[f'spef_{corner}']}")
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
