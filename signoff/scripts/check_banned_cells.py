"""Cells that a later kit update bans, counted in a database."""
import argparse
import re
from collections import Counter

from checklib import finish, guarded, physical_text, read_block, split_instances

NAME = "banned_cells"
BANNED = re.compile(r"^sky130_fd_sc_hd__(a2111\w+|o2111\w+|dlymetal6s\w+|clkbuf_1|clkinv_1)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    _, block = read_block(NAME, args.database)
    cells, macros, physical = split_instances(block)
    if not cells:
        finish(NAME, False, f"no standard cells in {args.database}")

    banned = Counter(inst.getMaster().getName() for inst in cells if BANNED.match(inst.getMaster().getName()))
    count = sum(banned.values())
    share = 100.0 * count / len(cells)

    print(f"{NAME}: {len(cells)} standard cells, {len(macros)} macros, {physical_text(physical)}")
    for master, number in sorted(banned.items()):
        print(f"{NAME}: {master} {number}")
    finish(NAME, share <= args.limit_pct,
           f"{count} of {len(cells)} standard cells banned ({share:.2f}%, limit {args.limit_pct}%)")


guarded(NAME, main)
