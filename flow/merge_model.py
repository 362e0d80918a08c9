# usage: merge_model.py FUNCTIONAL SHIFT CLOCK OUTPUT
import re
import sys


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def pin_blocks(text):
    blocks = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        blocks[match.group(1)] = (match.end() - 1, closing(text, match.end() - 1))
    return blocks


functional_path, shift_path, clock, output_path = sys.argv[1:]
functional = open(functional_path).read()
shift = open(shift_path).read()

additions = {}
for name, (start, end) in pin_blocks(shift).items():
    body = shift[start:end]
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        group_end = closing(body, match.end() - 1)
        group = body[match.start():group_end + 1]
        if f'related_pin : "{clock}";' in group:
            groups.append(group)
    if groups:
        additions[name] = groups

merged = functional
for name, (start, end) in sorted(pin_blocks(functional).items(), key=lambda item: -item[1][1]):
    if name in additions:
        merged = merged[:end] + "".join(f"  {group}\n    " for group in additions.pop(name)) + merged[end:]
if additions:
    raise SystemExit(f"pins missing from the functional model: {sorted(additions)}")
open(output_path, "w").write(merged)
