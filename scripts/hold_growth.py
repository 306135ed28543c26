#!/usr/bin/env python3
"""Hold cells by class at the tree stage and routed, and the routed count that a new tree stage predicts."""
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist as nl  # noqa: E402
from hold_cells import cell_classes, rst_table  # noqa: E402


def count(path):
    return Counter(cell_classes(nl.Netlist(path)).values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference_tree", type=Path, help="tree-stage netlist of the reference layout")
    parser.add_argument("reference_routed", type=Path, help="routed netlist of the reference layout")
    parser.add_argument("tree", type=Path, help="tree-stage netlist of the new layout")
    arguments = parser.parse_args()

    tree, routed, new = count(arguments.reference_tree), count(arguments.reference_routed), count(arguments.tree)
    rows = []
    total = 0
    for name in sorted(set(tree) | set(routed) | set(new), key=lambda key: -routed[key]):
        if tree[name]:
            ratio = routed[name] / tree[name]
            predicted = round(new[name] * ratio)
            ratio_text = f"{ratio:.2f}"
        else:
            predicted = max(routed[name], new[name])
            ratio_text = "n/a"
        total += predicted
        rows.append([name, tree[name], routed[name], ratio_text, new[name], predicted])
    rows.append(["total", sum(tree.values()), sum(routed.values()), "", sum(new.values()), total])
    print(rst_table(["class", "reference tree", "reference routed", "growth", "new tree", "predicted routed"], rows))


if __name__ == "__main__":
    main()
