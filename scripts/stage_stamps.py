#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_stamps.py  Flow stages kept or redone by input content
# ----------------------------------------------------------------------------

# The flow's own make rules compare file dates, so a new checkout would redo
# every stage and an edit restored by hand would redo none. Before each flow
# call this script hashes the inputs of each stage. From the first stage whose
# hash changed, the stage outputs are removed. The outputs of the stages before
# it are given new dates in stage order, so that the flow keeps them.

import argparse
import hashlib
import json
import os
import shutil
import sys
import time
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "route", "finish", "views"]


def digest(paths, texts):
    value = hashlib.sha256()
    for text in texts:
        value.update(text.encode())
        value.update(b"\0")
    for path in paths:
        file = Path(path)
        if not file.is_file():
            raise SystemExit(f"stage_stamps: input {path} does not exist")
        value.update(path.encode())
        value.update(b"\0")
        value.update(file.read_bytes())
    return value.hexdigest()


def stage_of(name):
    if name[:1].isdigit():
        return int(name[0]) - 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path, help="the level's WORK_HOME")
    parser.add_argument("--stamp", required=True, type=Path)
    parser.add_argument("--view-files", nargs="*", default=[], help="files written by the views stage")
    for stage in STAGES:
        parser.add_argument(f"--{stage}", nargs="*", default=[], help="input files of the stage")
    parser.add_argument("--setting", action="append", default=[], help="make setting that enters synthesis")
    parser.add_argument("--record", action="store_true", help="write the hashes and touch nothing")
    arguments = parser.parse_args()

    hashes = {}
    for stage in STAGES:
        texts = arguments.setting if stage == "synth" else []
        hashes[stage] = digest(getattr(arguments, stage), texts)

    if arguments.record:
        arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
        arguments.stamp.write_text(json.dumps(hashes, indent=2) + "\n")
        print(f"stage_stamps: {arguments.stamp} recorded")
        return 0

    old = {}
    if arguments.stamp.is_file():
        old = json.loads(arguments.stamp.read_text())
    changed = next((index for index, stage in enumerate(STAGES) if old.get(stage) != hashes[stage]),
                   len(STAGES))

    # Outputs of the changed stage and of every later one
    folders = [arguments.work / kind for kind in ("results", "logs", "reports", "objects")]
    removed = 0
    if changed == 0:
        for folder in folders:
            if folder.exists():
                shutil.rmtree(folder)
                removed += 1
    else:
        for folder in folders:
            for file in sorted(folder.rglob("*")) if folder.exists() else []:
                stage = stage_of(file.name)
                if file.is_file() and stage is not None and stage >= changed:
                    file.unlink()
                    removed += 1
        if changed <= STAGES.index("views"):
            for view in arguments.view_files:
                if Path(view).is_file():
                    Path(view).unlink()
                    removed += 1

    # New dates for what is kept, earliest stage first. Files without a stage
    # number (copies of the kit, synthesis reports) go first, the views last.
    views = {Path(view) for view in arguments.view_files}
    kept = set(view for view in views if view.is_file())
    for folder in folders:
        if folder.exists():
            kept |= {file for file in folder.rglob("*") if file.is_file()}

    def order(file):
        if file in views:
            return (len(STAGES), file.name)
        stage = stage_of(file.name)
        return (-1 if stage is None else stage, file.name)

    now = time.time_ns()
    for step, file in enumerate(sorted(kept, key=order)):
        os.utime(file, ns=(now + step * 1000, now + step * 1000))

    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(json.dumps(hashes, indent=2) + "\n")
    first = STAGES[changed] if changed < len(STAGES) else "none"
    print(f"stage_stamps: {arguments.work}: first changed stage {first}, "
          f"{removed} outputs removed, {len(kept)} kept")


if __name__ == "__main__":
    sys.exit(main())
