#!/usr/bin/env python3
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
STATUS = r"\s+(ok|MISS)\s+"
NUMBER = r"(-?[\d.]+)"

PATTERNS = {
    "setup": re.compile(rf"^worst setup slack {NUMBER} ps, total {NUMBER} ps$"),
    "hold": re.compile(rf"^worst hold slack {NUMBER} ps, total {NUMBER} ps$"),
    "path": re.compile(rf"^worst (setup|hold) path {NUMBER} ps: (\S+) -> (\S+)$"),
    "boundary": re.compile(rf"^{STATUS}(\S+)\s+(input|output)\s+(setup|hold)\s+{NUMBER} ps  (\S+) -> (\S+)"
                           r"(?:, (\d+) endpoints under 0, total (-?[\d.]+) ps)?$"),
    "unconstrained": re.compile(rf"^{STATUS}(\S+)\s+(input|output)\s+(setup|hold): no constrained path$"),
    "insertion": re.compile(rf"^{STATUS}(\S+)\s+(\d+) sinks, latest\s+{NUMBER} ps against (\d+) ps \((\S+)\)$"),
    "skew": re.compile(rf"^{STATUS}(\S+)\s+skew\s+{NUMBER} ps \({NUMBER} to {NUMBER} ps\) against (\d+) ps$"),
    "unreached": re.compile(rf"^{STATUS}(\S+)\s+(\d+) sinks without a clock arrival, first (\S+)$"),
    "own": re.compile(rf"^{STATUS}fla_top\s+own\s+{NUMBER} to\s+{NUMBER} ps, window (\d+) to (\d+) ps$"),
    "delivered": re.compile(rf"^{STATUS}(\S+)\s+delivered\s+{NUMBER} ps, window (\d+) to (\d+) ps$"),
    "inside": re.compile(rf"^{STATUS}(\S+)\s+inside\s+{NUMBER} to\s+{NUMBER} ps, window (\d+) to (\d+) ps$"),
    "sram": re.compile(rf"^{STATUS}(\S+)\s+(own|inside)\s+{NUMBER} ps, window (\d+) to (\d+) ps \((\S+)\)$"),
    "verdict": re.compile(r"^FLAT TIMING (\w+) (\w+): (PASS|FAIL, (\d+) misses)$"),
}

# Lines that carry no figure
PLAIN = re.compile(r"^(budgets read from|boundary paths:|clock insertion|clk latency budgets|SRAM clock pins at|"
                   r"paths in |shift mode: scan_en held)")


def fail(message):
    sys.exit(f"flat_timing_table: {message}")


def read_report(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    report = {key: [] for key in PATTERNS}
    started = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("This program comes"):
            started = True
            continue
        if not started or not line.strip() or PLAIN.match(line):
            continue
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                report[key].append(match.groups())
                break
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    for key in ("setup", "hold", "path", "insertion", "skew", "own", "delivered", "inside", "sram", "verdict"):
        if not report[key]:
            fail(f"{path} has no '{key}' line")
    return report


def ps(value):
    return f"{float(value):+.1f} ps" if float(value) else "0.0 ps"


def flag(status, text):
    return f"{text} (miss)" if status == "MISS" else text


def cells(reports, make):
    return [make(reports[(mode, corner)]) for mode in MODES for corner in CORNERS]


def row(label, values):
    lines = [f"   * - {label}"]
    lines += [f"     - {value}" for value in values]
    return lines


# FOLDER is the OUT folder of scripts/flat_timing.sh, and FLAT_SOURCE names the
# run that built its databases. Every line of a report must parse.
folder = sys.argv[1] if len(sys.argv) == 2 else fail("usage: flat_timing_table.py FOLDER")
reports = {(mode, corner): read_report(os.path.join(folder, f"{mode}.{corner}.log"))
           for mode in MODES for corner in CORNERS}
first = reports[(MODES[0], CORNERS[0])]
instances = [groups[1] for groups in first["delivered"]]

# PROVENANCE
sources = os.path.join(folder, "sources")
if not os.path.exists(sources):
    fail(f"{sources} does not exist")
levels = [line.split("\t") for line in open(sources).read().splitlines()]
if not levels or any(len(fields) != 5 for fields in levels):
    fail(f"{sources} is not five tab-separated fields a level")
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                         text=True).stdout.strip()
if not commit:
    fail("git rev-parse found no commit")
source = os.environ.get("FLAT_SOURCE", "").strip()

output = ["Flat timing", "-----------", ""]
origin = f"the databases of {source}" if source else "the databases in build/"
output.append(f"``scripts/flat_timing.sh`` on {origin}, run from a checkout of commit {commit}"
              + (" with local changes." if changes else "."))
output.append("The SRAMs have typical-only Liberty views (derated 10%), so every figure through them is an estimate.")
output.append("")
for level, database, digest, netlist, parasitics in levels:
    output.append(f"- ``{level}``: ``{database}`` (sha256 {digest[:12]}), netlist from {netlist}, "
                  f"parasitics {parasitics}")
output.append("")

# TABLE
output += [".. list-table:: Flat timing" + (f", {source}" if source else ""), "   :header-rows: 1", ""]
output += row("figure", [f"{mode} {corner}" for mode in MODES for corner in CORNERS])
output += row("verdict", cells(reports, lambda r: "pass" if r["verdict"][0][2] == "PASS"
                               else f"{r['verdict'][0][3]} misses"))
output += row("setup WNS (TNS)", cells(reports, lambda r: f"{ps(r['setup'][0][0])} ({ps(r['setup'][0][1])})"))
output += row("hold WNS (TNS)", cells(reports, lambda r: f"{ps(r['hold'][0][0])} ({ps(r['hold'][0][1])})"))


def insertion(report, clock):
    for status, name, sinks, latest, limit, _ in report["insertion"]:
        if name == clock:
            return flag(status, f"{float(latest):.1f} ps of {sinks} sinks (at most {limit})")
    fail(f"no insertion line for {clock}")


def skew(report, clock):
    for status, name, value, low, high, limit in report["skew"]:
        if name == clock:
            return flag(status, f"{float(value):.1f} ps ({float(low):.1f} to {float(high):.1f}, at most {limit})")
    fail(f"no skew line for {clock}")


for clock in ("clk", "ring_clk"):
    output += row(f"{clock} insertion, late derated", cells(reports, lambda r: insertion(r, clock)))
    output += row(f"{clock} skew", cells(reports, lambda r: skew(r, clock)))
output += row("unreached sinks", cells(reports, lambda r: ", ".join(f"{g[1]} {g[2]}" for g in r["unreached"])
                                       or "none"))
output += row("top's own sinks", cells(reports, lambda r: flag(
    r["own"][0][0], f"{float(r['own'][0][1]):.1f} to {float(r['own'][0][2]):.1f} "
                    f"(window {r['own'][0][3]} to {r['own'][0][4]})")))


def latency(report, key, instance):
    for groups in report[key]:
        if groups[1] == instance:
            if key == "delivered":
                return flag(groups[0], f"{float(groups[2]):.1f} (window {groups[3]} to {groups[4]})")
            return flag(groups[0], f"{float(groups[2]):.1f} to {float(groups[3]):.1f} "
                                   f"(window {groups[4]} to {groups[5]})")
    fail(f"no {key} line for {instance}")


for instance in instances:
    output += row(f"``{instance}`` clock pin", cells(reports, lambda r: latency(r, "delivered", instance)))
    output += row(f"``{instance}`` inside", cells(reports, lambda r: latency(r, "inside", instance)))


def srams(report):
    missed = [groups for groups in report["sram"] if groups[0] == "MISS"]
    values = [float(groups[3]) for groups in report["sram"]]
    text = f"{len(report['sram'])} pins, {min(values):.1f} to {max(values):.1f}"
    return f"{text}, {len(missed)} outside their windows" if missed else f"{text}, all in their windows"


output += row("SRAM clock pins", cells(reports, srams))


def boundary(report, instance, direction, check):
    for status, name, way, kind, slack, _, _, count, total in report["boundary"]:
        if name == instance and way == direction and kind == check:
            text = ps(slack)
            if count:
                text += f", {count} endpoints, total {ps(total)}"
            return flag(status, text)
    for status, name, way, kind in report["unconstrained"]:
        if name == instance and way == direction and kind == check:
            return "no constrained path (miss)"
    fail(f"no {direction} {check} line for {instance}")


def boundary_setup(report):
    setups = [groups for groups in report["boundary"] if groups[3] == "setup"]
    missed = [f"{groups[1]} {groups[2]} {ps(groups[4])}" for groups in setups if groups[0] == "MISS"]
    missed += [f"{groups[1]} {groups[2]} unconstrained" for groups in report["unconstrained"] if groups[3] == "setup"]
    if missed:
        return ", ".join(missed) + " (miss)"
    return f"all met, worst {ps(min(float(groups[4]) for groups in setups))}"


output += row("setup across the boundaries", cells(reports, boundary_setup))
for instance in instances:
    output += row(f"hold into ``{instance}``", cells(reports, lambda r: boundary(r, instance, "input", "hold")))
    output += row(f"hold from ``{instance}`` into the top's registers",
                  cells(reports, lambda r: boundary(r, instance, "output", "hold")))
output.append("")

# WORST PATHS
output += ["Worst paths (slack, startpoint and endpoint):", "", ".. code-block:: text", ""]
for mode in MODES:
    for corner in CORNERS:
        for check, slack, start, end in reports[(mode, corner)]["path"]:
            output.append(f"   {mode:5} {corner} {check:5} {float(slack):8.1f} ps  {start} -> {end}")
output.append("")
output.append(f"Full paths: ``{folder}/MODE.CORNER.paths.rpt``.")
print("\n".join(output))
