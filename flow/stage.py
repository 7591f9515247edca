import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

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
            sys.exit(0)

# run
os.makedirs(os.path.join(out, "logs"), exist_ok=True)
log_path = os.path.join(out, "logs", f"{arguments.name}.log")
if os.path.exists(stamp_path):
    os.remove(stamp_path)
print(f"STAGE {arguments.name}: {' '.join(command)} > {log_path}", flush=True)
start = time.time()
with open(log_path, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
seconds = time.time() - start

missing = [path for path in arguments.outputs if not os.path.exists(path)]
if result.returncode != 0 or missing:
    with open(log_path) as handle:
        tail = handle.readlines()[-25:]
    sys.stdout.write("".join(tail))
    print(f"STAGE {arguments.name}: FAILED (exit {result.returncode}, missing {missing}) after {seconds:.0f} s")
    sys.exit(1)

with open(stamp_path, "w") as handle:
    handle.write(stamp + "\n")
with open(os.path.join(out, f"{arguments.name}.seconds"), "w") as handle:
    handle.write(f"{seconds:.1f}\n")
print(f"STAGE {arguments.name}: done in {seconds:.0f} s")
