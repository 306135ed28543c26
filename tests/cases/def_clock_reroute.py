#!/usr/bin/env python3
"""Fault case of the wire difference: a routed DEF whose first clock net has one wire moved by one track."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nNETS ")
for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:], re.S):
    body = match.group(2)
    if "+ USE CLOCK" not in " ".join(body.split()):
        continue
    point = re.search(r"\( (-?\d+) (-?\d+) \)", body)
    if not point:
        continue
    begin = start + match.start(2) + point.start(1)
    end = start + match.start(2) + point.end(1)
    text = text[:begin] + str(int(point.group(1)) + 144) + text[end:]
    open(target, "w").write(text)
    print(f"clock reroute: {match.group(1)} has one wire point moved")
    break
else:
    sys.exit("clock reroute: no routed clock net")
