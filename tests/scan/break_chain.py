#!/usr/bin/env python3
"""Scan chain fault"""

import re
import sys
from pathlib import Path


def main():
    netlist, order, output, chain = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

    # Pick the flop in the middle of the chain
    flops = [line.split(maxsplit=2)[2] for line in Path(order).read_text().splitlines() if int(line.split()[0]) == chain]
    if not flops:
        print(f"fault: chain {chain} is not in {order}")
        return 1
    position = len(flops) // 2
    flop = flops[position]

    # Tie its scan input low in a copy of the netlist
    text = Path(netlist).read_text()
    name = flop if re.fullmatch(r"[A-Za-z_][\w$]*", flop) else "\\" + flop + " "
    start = re.search(r"(?<![\w$\\])" + re.escape(name) + r"\s*\(", text)
    if not start:
        print(f"fault: flop {flop} not found in {netlist}")
        return 1
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.SI\s*\((.*?)\)(?=\s*[,)])", ".SI(1'b0)", statement, count=1)
    if count != 1:
        print(f"fault: flop {flop} has no SI connection")
        return 1
    Path(output).write_text(text[:start.start()] + changed + text[end:])
    print(f"fault: tie SI of {flop} (chain {chain}, position {position} of {len(flops)}) to 0 in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
