#!/usr/bin/env python3
"""Fail on warnings in a stage's log that mean a constraint or a step went wrong."""
import re
import sys

kind, path = sys.argv[1:3]
patterns = {
    "sta": [r"\[WARNING STA-\d+\].*(not found|no .* match|matches nothing|no valid objects)", r"\[ERROR"],
    "synth": [r"^ERROR", r"Warning: .*(multiple drivers|driver conflict|is used but has no driver)"],
}[kind]
lines = open(path, errors="replace").read().splitlines()

# The router's stop on a pin without an access point is caught by the flow, which unroutes the
# pin's net and routes again; such a line counts only when no retry follows it.
RETRY = "detailed route stopped on pin access, attempt"


def recovered(number, line):
    return "[ERROR DRT-1231]" in line and any(later.startswith(RETRY) for later in lines[number + 1:])


bad = [line.rstrip() for number, line in enumerate(lines)
       if any(re.search(pattern, line) for pattern in patterns) and not recovered(number, line)]
for line in bad[:50]:
    print(f"{path}: {line}")
if bad:
    print(f"check_log: {len(bad)} bad lines in {path}")
    sys.exit(1)
print(f"check_log: {path} clean")
