#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys


def tool_versions():
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"stamp: cannot run {command[0]}: {error}")
        lines.append(result.stdout.strip())
    return "\n".join(lines)


def flow_files(flow_home):
    # The flow scripts and the platform settings steer every stage.
    found = []
    for folder in ("scripts", os.path.join("platforms", "asap7")):
        root = os.path.join(flow_home, folder)
        for name in sorted(os.listdir(root)):
            path = os.path.join(root, name)
            if os.path.isfile(path) and name.endswith((".tcl", ".mk", ".py", ".sh")):
                found.append(path)
    return found


# A stage is current when its result exists and this digest equals the one
# stored beside it. Dates play no part, because the checkout is laid anew in
# every session while build/ stays.
def digest(args):
    hasher = hashlib.sha256()
    hasher.update(f"stage {args.stage}\n".encode())

    if args.after:
        previous = os.path.join(args.dir, args.after + ".sha256")
        if not os.path.exists(previous):
            sys.exit(f"stamp: {args.stage} needs the stamp of {args.after}")
        hasher.update(open(previous, "rb").read())

    for setting in sorted(args.setting):
        hasher.update(f"setting {setting}\n".encode())

    hasher.update(tool_versions().encode())

    files = list(args.files)
    if args.flow_home:
        files += flow_files(args.flow_home)
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} of {args.stage} is missing")
        content = hashlib.sha256(open(path, "rb").read()).hexdigest()
        hasher.update(f"file {os.path.basename(path)} {content}\n".encode())
    return hasher.hexdigest() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--after", default="")
    parser.add_argument("--later", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--flow-home", default="")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    stamp = os.path.join(args.dir, args.stage + ".sha256")
    pending = stamp + ".pending"

    # The digest is taken before the stage runs and stored only after it
    # succeeds, so that an input edited during the run makes it run again.
    if args.action == "check":
        current = digest(args)
        if os.path.exists(args.output) and os.path.exists(stamp) and open(stamp).read() == current:
            if os.path.exists(pending):
                os.remove(pending)
            print(f"{args.stage}: current")
            return 0
        print(f"{args.stage}: {'inputs changed' if os.path.exists(stamp) else 'no result yet'}")
        os.makedirs(args.dir, exist_ok=True)
        with open(pending, "w") as handle:
            handle.write(current)
        return 1

    # Only a check that found the stage out of date leaves a pending digest,
    # so a stage that was current is left as it is.
    if not os.path.exists(pending):
        return 0

    # A stage that ran again invalidates every later one, even when its own
    # inputs are unchanged.
    if not os.path.exists(args.output):
        sys.exit(f"stamp: {args.stage} left no {args.output}")
    for stage in args.later:
        later = os.path.join(args.dir, stage + ".sha256")
        if os.path.exists(later):
            os.remove(later)
    os.replace(pending, stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
