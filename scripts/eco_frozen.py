#!/usr/bin/env python3
"""Writes the [frozen] exceptions of an ECO configuration from the cells its stage removed.

Words: the stage's list of removed cells (name and master a line) and the
configuration. The list between the configuration's except = [ and its
closing bracket is replaced; with --check the file is only compared, and a
difference fails.
"""
import re
import sys

check = "--check" in sys.argv
removed_file, config_file = [word for word in sys.argv[1:] if word != "--check"]
names = sorted(line.split()[0] for line in open(removed_file) if line.strip())
if not names:
    sys.exit("eco frozen: the stage removed no cells")

text = open(config_file).read()
pattern = re.compile(r"^except = \[[^\]]*\]", re.M)
if len(pattern.findall(text)) != 1:
    sys.exit(f"eco frozen: {config_file} needs exactly one except list")
lines = ["except = ["] + [f'    "{name}",' for name in names] + ["]"]
updated = pattern.sub(lambda match: "\n".join(lines), text)
if check:
    if updated != text:
        sys.exit(f"eco frozen: the {len(names)} removed cells differ from the exceptions in {config_file}; "
                 "run make eco1_frozen and commit the file")
    print(f"eco frozen: {len(names)} removed cells, as {config_file} lists them")
else:
    with open(config_file, "w") as handle:
        handle.write(updated)
    print(f"eco frozen: {len(names)} removed cells written to {config_file}")
