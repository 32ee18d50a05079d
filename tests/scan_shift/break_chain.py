#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_chain.py  Netlist copy with one scan chain fault
# ------------------------------------------------------------------------------

import os
import re
import sys

FLOP = re.compile(r"\bsg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)


def pin(body, name):
    return re.search(r"\." + name + r"\s*\(\s*(.*?)\s*\)\s*(,|$)", body, re.S)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("cut", "swap", "enable"):
        raise SystemExit("usage: break_chain.py NETLIST COPY cut|swap|enable")
    text = open(sys.argv[1]).read()
    flops = list(FLOP.finditer(text))
    if len(flops) < 2:
        raise SystemExit("fewer than two scan flops in the netlist")

    # two neighbours in the middle of the list
    first = flops[len(flops) // 2]
    second = flops[len(flops) // 2 + 1]
    edits = []

    if sys.argv[3] == "cut":
        edits.append((first, "SCD", "1'b0"))
    elif sys.argv[3] == "swap":
        edits.append((first, "SCD", pin(second.group(2), "SCD").group(1)))
        edits.append((second, "SCD", pin(first.group(2), "SCD").group(1)))
    else:
        # The flop then loads its functional input while the others shift
        edits.append((first, "SCE", "1'b0"))

    # Edits are applied from the end of the file, so earlier offsets hold.
    # An escaped name keeps the space that ends it.
    for flop, name, value in sorted(edits, key=lambda edit: -edit[0].start()):
        connection = pin(flop.group(2), name)
        start = flop.start(2) + connection.start(1)
        end = flop.start(2) + connection.end(1)
        text = text[:start] + value + (" " if value.startswith("\\") else "") + text[end:]
        print(f"{sys.argv[3]}: {flop.group(1)} .{name} {connection.group(1)} -> {value}")

    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
