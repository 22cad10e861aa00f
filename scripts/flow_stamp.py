#!/usr/bin/env python3
"""Content check in front of the flow's date-based make.

A stage's stamp hashes its input files and the stamp of the stage before it. Results of a stage
whose stamp changed are removed with every later stage's, and results that still match are
touched in stage order, so that make redoes exactly what changed, whatever a checkout's dates are.
"""

import argparse
import hashlib
import os
import sys
import time
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]
RESULT_PREFIX = {"synth": "1_", "floorplan": "2_", "place": "3_", "cts": "4_",
                 "grt": "5_1", "route": "5_", "finish": "6_"}
SYNTH_EXTRA = ["clock_period.txt", "mem.json"]


def input_files(paths):
    files = []
    for path in paths:
        path = Path(path)
        if path.is_dir():
            files.extend(sorted(p for p in path.rglob("*") if p.is_file()))
        elif path.is_file():
            files.append(path)
        else:
            sys.exit(f"flow_stamp: input {path} does not exist")
    return files


def stage_digests(inputs, upto):
    """Per stage: its chained digest and the digest of each input file."""
    digests = {}
    previous = ""
    for stage in STAGES[:STAGES.index(upto) + 1]:
        files = {str(path): hashlib.sha256(path.read_bytes()).hexdigest()
                 for path in input_files(inputs.get(stage, []))}
        chained = hashlib.sha256(previous.encode())
        for path, digest in files.items():
            chained.update(f"{path} {digest}\n".encode())
        previous = chained.hexdigest()
        digests[stage] = (previous, files)
    return digests


def read_stamp(path):
    if not path.exists():
        return None, {}
    lines = path.read_text().splitlines()
    files = dict(line.split(" ", 1)[::-1] for line in lines[1:] if " " in line)
    return (lines[0] if lines else None), files


def prefixed(folder, stage):
    """Files of a folder that carry the stage's prefix."""
    if not folder.is_dir():
        return []
    prefix = RESULT_PREFIX[stage]
    found = [p for p in folder.iterdir() if p.is_file() and p.name.startswith(prefix)]
    if stage == "route":
        found = [p for p in found if not p.name.startswith("5_1")]
    return found


def stage_results(results, stage):
    found = prefixed(results, stage)
    if stage == "synth" and results.is_dir():
        found += [results / name for name in SYNTH_EXTRA if (results / name).exists()]
    return sorted(found, key=lambda p: p.stat().st_mtime)


def stage_logs(results, stage):
    """The stage's logs, in the flow's log folder beside its results folder."""
    parts = list(results.parts)
    if "results" not in parts:
        return []
    parts[parts.index("results")] = "logs"
    return [p for p in prefixed(Path(*parts), stage) if p.suffix == ".log"]


def stamp_path(results, stage):
    return results / f".stamp_{stage}"


def check(results, digests):
    now = time.time()
    step = 0
    stale = False
    for stage, (digest, files) in digests.items():
        stamp = stamp_path(results, stage)
        saved, saved_files = read_stamp(stamp)
        outputs = stage_results(results, stage)
        if not stale and saved == digest and outputs:
            # The flow's make also takes some logs as targets (the final report is its log), so
            # a stage's logs are touched with its results, in the order that they were written.
            for output in sorted(outputs + stage_logs(results, stage), key=lambda p: p.stat().st_mtime):
                step += 1
                os.utime(output, (now + step * 0.01, now + step * 0.01))
            continue
        if not stale and outputs:
            changed = sorted(path for path in set(files) | set(saved_files)
                             if files.get(path) != saved_files.get(path))
            reason = ", ".join(changed[:5]) or "the stage before it"
            print(f"flow_stamp: {stage} and every later stage run again ({reason} changed)")
        stale = True
        for later in STAGES[STAGES.index(stage):]:
            for output in stage_results(results, later):
                output.unlink()
            stamp_path(results, later).unlink(missing_ok=True)


def save(results, digests):
    results.mkdir(parents=True, exist_ok=True)
    for stage, (digest, files) in digests.items():
        lines = [digest] + [f"{file_digest} {path}" for path, file_digest in files.items()]
        stamp_path(results, stage).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "save"])
    parser.add_argument("results", type=Path, help="the level's ORFS results folder")
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("inputs", nargs="*", help="STAGE=PATH ... (files or folders)")
    args = parser.parse_args()

    inputs = {}
    for item in args.inputs:
        stage, _, paths = item.partition("=")
        if stage not in STAGES:
            sys.exit(f"flow_stamp: unknown stage in {item}")
        inputs[stage] = paths.split()

    digests = stage_digests(inputs, args.stage)
    if args.action == "check":
        check(args.results, digests)
    else:
        save(args.results, digests)


if __name__ == "__main__":
    main()
