# usage: merge_model.py FUNCTIONAL SHIFT CLOCK FORWARDED OUTPUT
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


functional_path, shift_path, clock, forwarded, output_path = sys.argv[1:]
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

# the forwarded clock is written as a register output, one arc for each edge of each clock, and each arc also
# carries the other output edge, which no clock edge makes. its rises come from the rising edges and its falls from
# the falling edges, joined here into one positive unate arc a clock, so that a generated clock can follow it.
def table(group, name):
    match = re.search(name + r"\(\w+\)\s*\{", group)
    if not match:
        raise SystemExit(f"{forwarded}: no {name} table in an arc")
    return group[match.start():closing(group, match.end() - 1) + 1]


start, end = pin_blocks(merged)[forwarded]
body = merged[start:end]
edges = {}
for match in re.finditer(r"timing\(\)\s*\{", body):
    group = body[match.start():closing(body, match.end() - 1) + 1]
    related = re.search(r'related_pin : "(\w+)";', group).group(1)
    kind = re.search(r"timing_type : (\w+);", group).group(1)
    edges.setdefault(related, {})[kind] = group
arcs = []
for related, kinds in sorted(edges.items()):
    if set(kinds) != {"rising_edge", "falling_edge"}:
        raise SystemExit(f"{forwarded}: arcs from {related} are {sorted(kinds)}, not one for each edge")
    tables = [table(kinds["rising_edge"], "cell_rise"), table(kinds["rising_edge"], "rise_transition"),
              table(kinds["falling_edge"], "cell_fall"), table(kinds["falling_edge"], "fall_transition")]
    arcs.append(f'timing() {{\n        related_pin : "{related}";\n        timing_sense : positive_unate;\n'
                f'        timing_type : combinational;\n        ' + "\n        ".join(tables) + "\n      }")
first = body.find("timing()")
merged = merged[:start + first] + "\n      ".join(arcs) + "\n    " + merged[end:]
open(output_path, "w").write(merged)
