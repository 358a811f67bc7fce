#!/usr/bin/env python3
# ==========================================================================
# stage.py : content hashes of flow stage inputs
# ==========================================================================

import argparse
import hashlib
import json
import os
import sys
import time

STAGE_PREFIX = {
    "synth": ("1_", "synth_", "clock_period.txt", "mem"),
    "floorplan": ("2_",),
    "place": ("3_",),
    "cts": ("4_",),
    "route": ("5_",),
    "grt": ("5_1_",),
    "drt": ("5_2_route.log", "5_2_route.json", "5_2_drt", "5_route_drc", "drt_antennas"),
    "eco": ("5_2_route.odb", "5_2_eco", "5_3_", "5_route.", "5_route_eco"),
    "finish": ("6_",),
}


def stage_dirs(work, design):
    base = ("asap7", design, "base")
    return [os.path.join(work, kind, *base) for kind in ("results", "logs", "reports")]


def stage_outputs(work, design, stage):
    found = []
    for folder in stage_dirs(work, design):
        if not os.path.isdir(folder):
            continue
        for name in os.listdir(folder):
            path = os.path.join(folder, name)
            if os.path.isfile(path) and name.startswith(STAGE_PREFIX[stage]):
                found.append(path)
    return sorted(found, key=lambda path: os.stat(path).st_mtime_ns)


def input_hash(args):
    digest = hashlib.sha256()
    digest.update(args.stage.encode())
    digest.update(args.salt.encode())
    if args.previous:
        stamp = stamp_path(args.work, args.previous)
        if not os.path.exists(stamp):
            sys.exit(f"stage.py: {args.previous} has no stamp; run it first")
        with open(stamp) as handle:
            digest.update(json.load(handle)["hash"].encode())
    for path in sorted(args.inputs):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    return digest.hexdigest()


def stamp_path(work, stage):
    return os.path.join(work, "stamps", stage + ".json")


# Unchanged inputs: the outputs are touched in their recorded order, so that
# ORFS finds them newer than a freshly laid checkout, and the exit code is 0.
# Changed inputs: the outputs are removed and the exit code is 3, so that
# the caller runs the stage. The hash is kept as taken here, because the
# sources can change while the stage runs.
def begin(args):
    current = input_hash(args)
    path = stamp_path(args.work, args.stage)
    recorded = None
    if os.path.exists(path):
        with open(path) as handle:
            recorded = json.load(handle)
    outputs = recorded["outputs"] if recorded else []
    if recorded and recorded["hash"] == current and outputs and all(os.path.exists(p) for p in outputs):
        now = time.time_ns()
        for index, output in enumerate(outputs):
            stamp = now + index * 1_000_000
            os.utime(output, ns=(stamp, stamp))
        print(f"stage.py: {args.stage} inputs unchanged, {len(outputs)} outputs kept")
        return 0
    for output in stage_outputs(args.work, args.design, args.stage):
        os.remove(output)
    if os.path.exists(path):
        os.remove(path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".pending", "w") as handle:
        handle.write(current)
    print(f"stage.py: {args.stage} inputs changed, stage will run")
    return 3


def end(args):
    pending = stamp_path(args.work, args.stage) + ".pending"
    if not os.path.exists(pending):
        sys.exit(f"stage.py: {args.stage} was not begun")
    with open(pending) as handle:
        current = handle.read().strip()
    outputs = stage_outputs(args.work, args.design, args.stage)
    if not outputs:
        sys.exit(f"stage.py: {args.stage} left no outputs")
    with open(stamp_path(args.work, args.stage), "w") as handle:
        json.dump({"hash": current, "outputs": outputs}, handle, indent=1)
    os.remove(pending)
    print(f"stage.py: {args.stage} recorded with {len(outputs)} outputs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("begin", "end"))
    parser.add_argument("stage", choices=sorted(STAGE_PREFIX))
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--previous", default="")
    parser.add_argument("--salt", default="")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()
    sys.exit(begin(args) if args.action == "begin" else end(args))


if __name__ == "__main__":
    main()
