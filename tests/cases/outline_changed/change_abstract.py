#!/usr/bin/env python3
"""Bad case of the outline check: a copy of an abstract with the macro 0.46 um wider, the pin
enc_out_valid renamed, det_in_valid's shape moved by one met3 track (0.68 um) and scan_en's
shape put on met3 in place of its own layer."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
changes = 0


def change(pattern, replacement, text):
    global changes
    new, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"change_abstract: FAIL {pattern!r} not found in {source}")
    changes += 1
    return new


text = change(r"SIZE ([0-9.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.46:.2f} BY", text)
text = change(r"PIN enc_out_valid\n(.*?)END enc_out_valid\n",
              lambda m: f"PIN enc_out_valid_x\n{m.group(1)}END enc_out_valid_x\n", text)


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1:g} {y1 + 0.68:g} {x2:g} {y2 + 0.68:g}"


text = change(r"(PIN det_in_valid\n.*?RECT\s+)([0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+)", move, text)
text = change(r"(PIN scan_en\n.*?PORT\s+LAYER )met\d", r"\g<1>met3", text)
open(target, "w").write(text)
print(f"change_abstract: {changes} changes written to {target}")
