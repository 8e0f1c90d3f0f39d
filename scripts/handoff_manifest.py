#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys

folder, levels = sys.argv[1], sys.argv[2:]


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF STATE
# A level counts as signed off only when its last sign-off run passed and
# judged the same final database and GDS as the ones built here.
def signoff_state(level):
    report = f"build/signoff/{level}/report.json"
    if not os.path.exists(report):
        return False, f"no sign-off run in build/signoff/{level}"
    with open(report) as stream:
        result = json.load(stream)
    judged = result.get("inputs", {})
    for name in ("final.odb", "final.gds"):
        path = f"build/{level}/{name}"
        if path not in judged:
            return False, f"sign-off {result.get('verdict')}, but its run did not read {path}"
        if judged[path] != sha256(path):
            return False, f"sign-off {result.get('verdict')} on another {path} than this one"
    verdict = result.get("verdict")
    return verdict == "PASS", f"sign-off {verdict} on these files ({report})"


commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain", "--untracked-files=no")
states = {level: signoff_state(level) for level in levels}
signed = all(passed for passed, _ in states.values())

print("Dolerite-FLA hand-off: " + ("SIGNED OFF" if signed else "NOT SIGNED OFF"))
print(f"commit {commit}, working tree " + ("clean" if not changes else "with local changes"))
source = os.environ.get("HANDOFF_SOURCE", "").strip()
if source:
    print(f"databases: {source}")
for level in levels:
    print(f"{level}: {states[level][1]}")
print()

# FILES
# Paths count from the hand-off folder.
print(f"{'bytes':>12}  {'sha256':64}  file")
count = 0
for level in levels:
    directory = os.path.join(folder, level)
    names = sorted(name for name in os.listdir(directory) if not name.endswith(".log"))
    if not names:
        sys.exit(f"handoff_manifest: {directory} is empty")
    for name in names:
        path = os.path.join(directory, name)
        print(f"{os.path.getsize(path):12d}  {sha256(path)}  {level}/{name}")
        count += 1
print(f"{count} files")
