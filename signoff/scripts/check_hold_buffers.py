"""Share of standard-cell area taken by hold-repair buffers in a database."""
import argparse
import re
from collections import Counter

from checklib import fail, finish, guarded, need_file, physical_text, read_block, split_instances

NAME = "hold_buffers"

# the flow's hold cells: repair_timing -hold names its buffers hold<N> (OpenROAD 26Q2), and the
# route patch names its delay cells hold_patch
HOLD_NAME = re.compile(r"^hold(\d+|_patch\w*)$")


def read_names(path):
    need_file(NAME, path, "hold buffer list")
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                fail(NAME, f"{path}:{number} holds more than one instance name")
            names.add(text)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--names", help="file of further hold buffer instances, one name a line")
    parser.add_argument("--limit-pct", type=float, default=8.0)
    args = parser.parse_args()

    listed = read_names(args.names) if args.names else set()
    db, block = read_block(NAME, args.database)
    cells, _, physical = split_instances(block)
    if not cells:
        fail(NAME, f"no standard cells in {args.database}")

    known = {inst.getName() for inst in cells}
    missing = sorted(listed - known)
    if missing:
        fail(NAME, f"{len(missing)} listed names are not standard cells of the database, first {missing[0]}")

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight()

    hold = [inst for inst in cells if HOLD_NAME.match(inst.getName()) or inst.getName() in listed]
    total_area = sum(area(inst) for inst in cells)
    hold_area = sum(area(inst) for inst in hold)
    share = 100.0 * hold_area / total_area
    um2 = db.getTech().getDbUnitsPerMicron() ** 2

    rule = "instance name hold<N> or hold_patch" + (f" or listed in {args.names}" if args.names else "")
    print(f"{NAME}: rule {rule}; {physical_text(physical)}")
    patch = sum(1 for inst in hold if inst.getName().startswith("hold_patch"))
    print(f"{NAME}: {len(hold) - patch} from hold repair, {patch} from the route patch")
    for master, number in sorted(Counter(inst.getMaster().getName() for inst in hold).items()):
        print(f"{NAME}: {master} {number}")
    finish(NAME, share < args.limit_pct,
           f"{len(hold)} hold buffers, {hold_area / um2:.1f} of {total_area / um2:.1f} um2 "
           f"standard-cell area ({share:.2f}%, limit below {args.limit_pct}%)")


guarded(NAME, main)
