"""Stitch the scan flops into chains by location, one clock domain a chain."""
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from openroad import Design, Tech

from flow_settings import fail, load
from scan_domains import clock_of, clean, sync_groups

settings = load()
build = settings["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/place_global.odb")
block = design.getBlock()
chain_clocks = settings["SCAN_CHAIN_CLOCKS"].split()
ports = {clean(bterm.getName()): bterm for bterm in block.getBTerms()}

# scan flops by clock domain
flops = [inst for inst in block.getInsts() if inst.findITerm("SCE") is not None
         and inst.findITerm("SCD") is not None]
domains = collections.defaultdict(list)
for inst in flops:
    clock = clock_of(inst)
    if clock not in chain_clocks:
        fail(f"scan: {inst.getName()} is clocked by {clock}, which has no chain")
    domains[clock].append(inst)

# Synchroniser stages stay together in their own order, so a first stage feeds only its second.
units = {clock: [] for clock in domains}
grouped = set()
sync_paths = [line.strip() for line in open(f"{build}/sync_instances.txt") if line.strip()]
for group in sync_groups(block, flops, sync_paths):
    units[clock_of(group[0])].append(group)
    grouped.update(group)
for clock, members in domains.items():
    units[clock] += [[inst] for inst in members if inst not in grouped]


def has_reset(inst):
    return inst.findITerm("RESET_B") is not None or inst.findITerm("SET_B") is not None


def position(unit):
    x, y = unit[0].getLocation()
    return x, y


def serpentine(unit_list):
    # up the western half of the chain's area and back down the eastern half
    xs = sorted(position(unit)[0] for unit in unit_list)
    middle = xs[len(xs) // 2] if xs else 0
    west = sorted((u for u in unit_list if position(u)[0] < middle), key=lambda u: (position(u)[1], position(u)[0]))
    east = sorted((u for u in unit_list if position(u)[0] >= middle), key=lambda u: (-position(u)[1], position(u)[0]))
    return west + east


chains = []
for clock in dict.fromkeys(chain_clocks):
    indices = [index for index, name in enumerate(chain_clocks) if name == clock]
    members = sorted(units.get(clock, []), key=position)
    total = sum(len(unit) for unit in members)
    if total < len(indices):
        fail(f"scan: {total} flops on {clock} for {len(indices)} chains")

    # vertical slices of equal flop count, one a chain
    slices, current, count = [], [], 0
    for unit in members:
        current.append(unit)
        count += len(unit)
        if count >= total * (len(slices) + 1) / len(indices) and len(slices) < len(indices) - 1:
            slices.append(current)
            current = []
    slices.append(current)

    for index, part in zip(indices, slices):
        order = serpentine(part)
        # End each chain on a flop that is not a synchroniser stage and has an asynchronous
        # reset, so that scan_out is never a synchroniser input and is known after reset.
        last_plain = max((i for i, unit in enumerate(order) if unit[0] not in grouped and has_reset(unit[0])),
                         default=None)
        if last_plain is None:
            fail(f"scan: chain {index} has no plain flop with a reset to end on")
        order.append(order.pop(last_plain))
        chains.append((index, clock, [inst for unit in order for inst in unit]))


def output_net(inst):
    iterm = inst.findITerm("Q")
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet_create(block, f"{inst.getName()}_scan_q"))
    return iterm.getNet()


def port_net(bterm):
    if bterm.getNet() is None:
        bterm.connect(odb.dbNet_create(block, clean(bterm.getName())))
    return bterm.getNet()


# connect
report = []
for index, clock, members in sorted(chains):
    scan_in = ports.get(f"scan_in[{index}]")
    scan_out = ports.get(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"scan: no scan_in[{index}] or scan_out[{index}] port")
    source = port_net(scan_in)
    for inst in members:
        inst.findITerm("SCD").connect(source)
        source = output_net(inst)

    # the output port leaves its tie cell for the chain's last flop
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        drivers = [iterm for iterm in old.getITerms() if iterm.isOutputSignal()]
        if not any(iterm for iterm in old.getITerms() if iterm.isInputSignal()) and not old.getBTerms():
            for iterm in drivers:
                inst = iterm.getInst()
                if inst.getMaster().getName() == settings["TIE_CELL"] and all(
                        t.getNet() in (None, old) for t in inst.getITerms() if t.isOutputSignal()):
                    odb.dbInst_destroy(inst)
            odb.dbNet_destroy(old)
    scan_out.connect(source)
    report.append({"chain": index, "clock": clock, "length": len(members),
                   "flops": [clean(inst.getName()) for inst in members]})

lengths = collections.defaultdict(list)
for entry in report:
    lengths[entry["clock"]].append(entry["length"])
# chain report: a header line a chain, then its flops in shift order from scan_in
with open(f"{build}/scan_chains.txt", "w") as file:
    for entry in report:
        file.write(f"chain {entry['chain']} {entry['clock']} {entry['length']}\n")
        file.write("".join(f"  {name}\n" for name in entry["flops"]))
with open(f"{build}/scan_chains.json", "w") as file:
    json.dump(report, file, indent=1)
for clock, values in lengths.items():
    print(f"scan: {clock} chains of {values} flops")
design.writeDb(f"{build}/place_stitched.odb")
