#!/usr/bin/env python3
"""Write derated setup and hold checks into a partition's Liberty view.

write_timing_model leaves the SDC's derates out of the checks at input pins,
so flow/views.tcl times each check again and writes a table of them: one line
a pin and clock, then the rise hold, rise setup, fall hold and fall setup in
ps, or '-' where no path is constrained. This script writes those values over the
scalar constraints of the pin's hold_rising and setup_rising groups related
to that clock, in place.

Usage: view_checks.py LIBERTY TABLE

It fails, and leaves the view alone, when a pin of the view has a check that
the table does not give, when the table gives a check that the view lacks,
when a constraint is a table rather than a scalar, or when a line cannot be
read.
"""
import re
import sys

CHECKS = {"hold_rising": (0, 2), "setup_rising": (1, 3)}


def fail(message):
    sys.exit(f"view_checks: {message}")


def read_table(path):
    values = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected a pin, a clock and four values, read {line.strip()!r}")
        pin, clock, *checks = fields
        parsed = []
        for value in checks:
            if value == "-":
                parsed.append(None)
                continue
            try:
                parsed.append(float(value))
            except ValueError:
                fail(f"{path}:{number}: {value!r} is not a number")
        if (pin, clock) in values:
            fail(f"{path}:{number}: pin {pin} given twice for {clock}")
        values[(pin, clock)] = parsed
    if not values:
        fail(f"{path}: no pins")
    return values


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def main():
    if len(sys.argv) != 3:
        fail("usage: view_checks.py LIBERTY TABLE")
    library, table = sys.argv[1:]
    values = read_table(table)
    text = open(library).read()
    pieces = []
    position = 0
    written = 0
    shifts = []
    seen = set()
    for match in re.finditer(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        start = match.end() - 1
        if start < position:
            continue
        pin = match.group(1)
        end = group_end(text, start)
        body = text[start:end]
        if not re.search(r"direction\s*:\s*input\s*;", body):
            continue
        new_body = body
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.end() - 1:group_end(body, timing.end() - 1)]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', group)
            if not kind or kind.group(1) not in CHECKS or not related:
                continue
            key = (pin, related.group(1))
            if key not in values:
                fail(f"{library}: pin {pin} has a {kind.group(1)} check on {key[1]} that the table does not give")
            rise_index, fall_index = CHECKS[kind.group(1)]
            new_group = group
            for name, index in (("rise_constraint", rise_index), ("fall_constraint", fall_index)):
                value = values[key][index]
                constraint = re.search(name + r'\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"\s*\)\s*;\s*\}',
                                       new_group)
                if not constraint:
                    fail(f"{library}: pin {pin}: no scalar {name} in its {kind.group(1)} check")
                if constraint.group(1) != "scalar":
                    fail(f"{library}: pin {pin}: {name} of {kind.group(1)} is a table ({constraint.group(1)})")
                if value is None:
                    fail(f"{library}: pin {pin} has a {kind.group(1)} {name} that the table does not give")
                shifts.append(value - float(constraint.group(2)))
                new_group = (new_group[:constraint.start(2)] + f"{value:.5f}" + new_group[constraint.end(2):])
                seen.add((key, index))
                written += 1
            new_body = new_body.replace(group, new_group, 1)
        pieces.append(text[position:start])
        pieces.append(new_body)
        position = end
    pieces.append(text[position:])
    for key, checks in values.items():
        for index, value in enumerate(checks):
            if value is not None and (key, index) not in seen:
                fail(f"{library}: the table gives pin {key[0]} a check on {key[1]} that the view lacks")
    if written == 0:
        fail(f"{library}: no setup or hold check found")
    open(library, "w").write("".join(pieces))
    print(f"view_checks: {library}: {written} constraints written, shift from the model's "
          f"{min(shifts):+.1f} to {max(shifts):+.1f} ps, mean {sum(shifts) / len(shifts):+.1f} ps")


if __name__ == "__main__":
    main()
