"""Writes a copy of a placed DEF with the first 256x256 macro turned so that its pins face west, away from the logic.

turn_macro.py PLACED.def TURNED.def
"""

import re
import sys

TURNED = {"FN": "N", "S": "FS"}

with open(sys.argv[1]) as stream:
    text = stream.read()
pattern = re.compile(r"(- \S+ fakeram7_256x256 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(\w+)")
match = pattern.search(text)
if not match or match.group(2) not in TURNED:
    sys.exit("turn_macro: no 256x256 macro with its pins facing east")
text = text[:match.start(2)] + TURNED[match.group(2)] + text[match.end(2):]
with open(sys.argv[2], "w") as stream:
    stream.write(text)
print(f"turn_macro: {match.group(1).split()[1]} turned from {match.group(2)} to {TURNED[match.group(2)]}")
