"""Swap every flop for its scan twin, with SCE on scan_en; the chains are stitched after placement."""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from openroad import Design, Tech

from flow_settings import fail, load

settings = load()
build = settings["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/floorplan_base.odb")
block = design.getBlock()
db = tech.getDB()

flop = re.compile(r"^(sky130_fd_sc_hd__)(e?df\w+_\d+)$")
scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    fail("scan: no scan_en port")
enable_net = scan_enable.getNet() or odb.dbNet_create(block, "scan_en")
if scan_enable.getNet() is None:
    scan_enable.connect(enable_net)

swapped = collections.Counter()
missing = set()
for inst in list(block.getInsts()):
    match = flop.match(inst.getMaster().getName())
    if not match:
        continue
    scan_master = db.findMaster(f"{match.group(1)}s{match.group(2)}")
    if scan_master is None:
        missing.add(inst.getMaster().getName())
        continue

    # a new instance in the old one's place and name, pins joined by name
    name = inst.getName()
    connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms()]
    twin = odb.dbInst_create(block, scan_master, f"{name}__scan")
    for pin, net in connections:
        if net is not None:
            target = twin.findITerm(pin)
            if target is None:
                fail(f"scan: {scan_master.getName()} has no pin {pin}")
            target.connect(net)
    twin.findITerm("SCE").connect(enable_net)
    odb.dbInst_destroy(inst)
    twin.rename(name)
    swapped[scan_master.getName()] += 1

if missing:
    fail(f"scan: no scan twin for {' '.join(sorted(missing))}")
for master, count in sorted(swapped.items()):
    print(f"scan: {count:6d} {master}")
print(f"scan: {sum(swapped.values())} flops swapped")
design.writeDb(f"{build}/floorplan.odb")
