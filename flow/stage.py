import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def source_commit():
    """The commit whose files ran the stage, marked when the tree differs from it."""
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("-dirty" if dirty.stdout.strip() else "")


def append_record(out, name, state, seconds, commit=None):
    """One line per stage and make call, so that a run that spans stops shows where each stage ran.

    A kept stage names the commit that built it; a stage that runs or fails
    names the commit that runs it, since the file of an earlier run is stale."""
    if commit is None:
        commit_path = os.path.join(out, f"{name}.commit")
        commit = open(commit_path).read().strip() if os.path.exists(commit_path) else "unrecorded"
    when = time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime())
    with open(os.path.join(out, "stages.log"), "a") as handle:
        handle.write(f"{when} {name} {state} commit={commit} seconds={seconds}\n")

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--design", help="design.json, whose RTL files count as inputs")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("--env", nargs="*", default=[], help="variables that change the result")
separator = sys.argv.index("--")
arguments = parser.parse_args(sys.argv[1:separator])
command = sys.argv[separator + 1:]
out = os.environ["FLOW_OUT"]

# inputs by content
inputs = list(arguments.inputs)
if arguments.design:
    inputs.append(arguments.design)
    with open(arguments.design) as handle:
        inputs.extend(json.load(handle)["files"])

digest = hashlib.sha256()
for path in inputs:
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        digest.update(hashlib.sha256(handle.read()).digest())
for name in arguments.env:
    digest.update(f"{name}={os.environ.get(name, '')}".encode() + b"\0")
digest.update(" ".join(command).encode())
stamp = digest.hexdigest()

# skip a stage whose inputs are unchanged since its last good run
stamp_path = os.path.join(out, f"{arguments.name}.hash")
outputs_present = all(os.path.exists(path) for path in arguments.outputs)
if outputs_present and os.path.exists(stamp_path):
    with open(stamp_path) as handle:
        if handle.read().strip() == stamp:
            print(f"STAGE {arguments.name}: inputs unchanged, kept")
            if os.environ.get("STAGE_CHECK") == "1":
                sys.exit(0)
            seconds_path = os.path.join(out, f"{arguments.name}.seconds")
            seconds = open(seconds_path).read().strip() if os.path.exists(seconds_path) else "unrecorded"
            append_record(out, arguments.name, "kept", seconds)
            sys.exit(0)

# STAGE_CHECK=1: say whether the stage would run, and run nothing; a stage
# that would run ends make there, so that no later stage is judged on
# outputs that are out of date
if os.environ.get("STAGE_CHECK") == "1":
    reason = "outputs missing" if not outputs_present else "inputs changed"
    print(f"STAGE {arguments.name}: would run ({reason})")
    sys.exit(1)

# run
os.makedirs(os.path.join(out, "logs"), exist_ok=True)
log_path = os.path.join(out, "logs", f"{arguments.name}.log")
if os.path.exists(stamp_path):
    os.remove(stamp_path)
print(f"STAGE {arguments.name}: {' '.join(command)} > {log_path}", flush=True)
start = time.time()
running_commit = source_commit()
with open(log_path, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
seconds = time.time() - start

missing = [path for path in arguments.outputs if not os.path.exists(path)]
if result.returncode != 0 or missing:
    with open(log_path) as handle:
        tail = handle.readlines()[-25:]
    sys.stdout.write("".join(tail))
    print(f"STAGE {arguments.name}: FAILED (exit {result.returncode}, missing {missing}) after {seconds:.0f} s")
    append_record(out, arguments.name, "failed", f"{seconds:.1f}", running_commit)
    sys.exit(1)

with open(stamp_path, "w") as handle:
    handle.write(stamp + "\n")
with open(os.path.join(out, f"{arguments.name}.seconds"), "w") as handle:
    handle.write(f"{seconds:.1f}\n")
with open(os.path.join(out, f"{arguments.name}.commit"), "w") as handle:
    handle.write(running_commit + "\n")
append_record(out, arguments.name, "ran", f"{seconds:.1f}", running_commit)
print(f"STAGE {arguments.name}: done in {seconds:.0f} s")
