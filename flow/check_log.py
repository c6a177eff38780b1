#!/usr/bin/env python3
"""Fail on warnings in a stage's log that mean a constraint or a step went wrong."""
import re
import sys

kind, path = sys.argv[1:3]
patterns = {
    "sta": [r"\[WARNING STA-\d+\].*(not found|no .* match|matches nothing|no valid objects)", r"\[ERROR"],
    "synth": [r"^ERROR", r"Warning: .*(multiple drivers|driver conflict|is used but has no driver)"],
}[kind]
bad = [line.rstrip() for line in open(path, errors="replace")
       if any(re.search(pattern, line) for pattern in patterns)]
for line in bad[:50]:
    print(f"{path}: {line}")
if bad:
    print(f"check_log: {len(bad)} bad lines in {path}")
    sys.exit(1)
print(f"check_log: {path} clean")
