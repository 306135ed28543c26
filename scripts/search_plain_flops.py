#!/usr/bin/env python3
"""The released netlist with S9's edit, as the patch search reads it.

S9's edit leaves the core reset synchronizer's two flops on their cells,
with clear and set tied inactive. The search pairs registers by name and
kind, and the patched netlist has plain flops there, under names of their
own. This copy writes the two flops as plain flops under the patched names;
the layout keeps its cells, and the equivalence proofs of the final netlist
show both forms equal.
"""
import re
import sys

PATTERN = r"u_core_reset_sync\.release_stage\[{}\]\$\S*"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: search_plain_flops.py RELEASED_S9.v PATCHED.v OUTPUT.v")
    released, patched, output = sys.argv[1:]
    text = open(released).read()
    patched_text = open(patched).read()
    for index in (0, 1):
        pattern = PATTERN.format(index)
        names = re.findall(r"\\(" + pattern + r")\s", patched_text)
        if len(names) != 1:
            sys.exit(f"search flops: {len(names)} cells of stage {index} in {patched}")
        cell = re.search(r"(\w+)\s+\\(" + pattern + r")\s+\((.*?)\);", text, re.S)
        if not cell or not cell.group(1).startswith("DFFASRHQN"):
            sys.exit(f"search flops: no flop with clear and set for stage {index} in {released}")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
        if set(pins) != {"CLK", "D", "QN", "RESETN", "SETN"} or pins["RESETN"] != pins["SETN"]:
            sys.exit(f"search flops: stage {index} is not S9's edit (clear and set on one tie net)")
        plain = (f"DFFHQNx1_ASAP7_75t_L \\{names[0]}  (.CLK({pins['CLK']}),\n    .D({pins['D']}),\n"
                 f"    .QN({pins['QN']}))")
        text = text[: cell.start()] + plain + text[cell.end() - 1 :]
    open(output, "w").write(text)
    print(f"search flops: the two synchronizer stages written as plain flops in {output}")


if __name__ == "__main__":
    main()
