#!/usr/bin/env python3
"""Copies a routed DEF with its logic cells on SLVT and its die 20% wider."""

import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()
components = text.index("\nCOMPONENTS ")
head, body = text[:components], text[components:]

match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", head, re.M)
if not match:
    sys.exit(f"{source}: no rectangular DIEAREA")
x0, y0, x1, y1 = map(int, match.groups())
head = head.replace(match.group(0), f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 6 // 5} {y1} ) ;")

body, swapped = re.subn(r"^(\s*-\s+\S+\s+)(?!(?:FILLER|TAPCELL|DECAP))(\w+)_ASAP7_75t_[LR]\b",
                        r"\1\2_ASAP7_75t_SL", body, flags=re.M)
open(output, "w").write(head + body)
print(f"die widened to {(x1 - x0) * 6 // 5} units, {swapped} cells moved to SLVT")
