#!/usr/bin/env python3
"""Fault case of the ECO's start: a routed DEF with one standard cell moved by one site to the east."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
section = text.index("\nCOMPONENTS ")
match = None
for candidate in re.compile(r"^\s*- (\S+) (\S+) [^;]*?\+ PLACED \( (-?\d+) (-?\d+) \)", re.M).finditer(text, section):
    if not candidate.group(2).startswith(("FILLER", "TAPCELL")):
        match = candidate
        break
if not match:
    sys.exit("def move: no placed component")
moved = int(match.group(3)) + 54
text = text[: match.start(3)] + str(moved) + text[match.end(3) :]
open(target, "w").write(text)
print(f"def move: {match.group(1)} ({match.group(2)}) moved by one site, x {match.group(3)} to {moved}")
