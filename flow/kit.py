#!/usr/bin/env python3
"""Run-time copies of the SRAM views with the fixes the flow needs."""
import re
import sys
from pathlib import Path

lef_in, lef_out, lib_in, lib_out, gate_area = sys.argv[1:6]

# antenna gate area on every input pin, which the kit's LEF leaves out
text = Path(lef_in).read_text()
count = 0


def add_gate_area(match):
    global count
    count += 1
    return f"{match.group(0)}\n      ANTENNAGATEAREA {gate_area} ;"


text = re.sub(r"DIRECTION INPUT ;", add_gate_area, text)
if count == 0:
    sys.exit(f"kit.py: no input pins found in {lef_in}")
Path(lef_out).parent.mkdir(parents=True, exist_ok=True)
Path(lef_out).write_text(text)

# The address and mask pins carry a 0.04 ns limit that no cell can meet. We drop it here
# and hold those pins to the SDC's set_max_transition instead.
text = Path(lib_in).read_text()
text, removed = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
if removed == 0:
    sys.exit(f"kit.py: no 0.04 ns pin limit found in {lib_in}")
Path(lib_out).write_text(text)
print(f"kit.py: {count} input pins with antenna area, {removed} pin limits removed")
