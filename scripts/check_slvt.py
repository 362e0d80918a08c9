import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)


def fail(message):
    print(f"FAIL slvt: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: check_slvt.py NETLIST TOP LIMIT_PCT")
netlist, top, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
try:
    text = open(netlist).read()
except OSError as error:
    fail(f"cannot read {netlist}: {error.strerror}")

# cells and submodule instances of each module, statement by statement
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
modules = {}
for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
    name = match.group(1).lstrip("\\")
    body = match.group(2)
    header_end = body.find(";")
    children = Counter()
    for statement in body[header_end + 1:].split(";"):
        found = INSTANCE.match(statement)
        if not found:
            continue
        master = found.group(1).lstrip("\\")
        if master in ("input", "output", "inout", "wire", "reg", "assign", "logic", "supply0", "supply1", "tri"):
            continue
        children[master] += 1
    modules[name] = children

if top not in modules:
    fail(f"module {top} not found in {netlist}")

# flatten from the top, so that a module's cells count once for each of its instances
totals = Counter()
others = Counter()


def expand(module, weight, depth):
    if depth > 64:
        fail(f"hierarchy deeper than 64 levels below {top}")
    for master, count in modules[module].items():
        if master in modules:
            expand(master, weight * count, depth + 1)
        elif KIT_CELL.match(master):
            totals[master] += weight * count
        else:
            others[master] += weight * count


expand(top, 1, 0)

counts = Counter()
physical = 0
for master, count in totals.items():
    if PHYSICAL.match(master):
        physical += count
        continue
    counts[KIT_CELL.match(master).group(2)] += count
cells = sum(counts.values())
if cells == 0:
    fail(f"no kit cells found under {top} in {netlist}")

for master, count in sorted(others.items()):
    print(f"not a kit cell, left out: {count} x {master}")
print(f"{top}: {cells} cells ({counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT, {counts['SRAM']} SRAM Vt), "
      f"{physical} tap, fill and decap cells left out")
share = 100.0 * counts["SL"] / cells
if share > limit:
    print(f"FAIL slvt {top}: SLVT share {share:.2f}% of {cells} cells, limit {limit:g}%")
    sys.exit(1)
print(f"PASS slvt {top}: SLVT share {share:.2f}% of {cells} cells, limit {limit:g}%")
