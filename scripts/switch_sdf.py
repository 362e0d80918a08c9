import re
import sys

PREFIX = "u_clock_switch\\/"
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def fail(message):
    print(f"FAIL rate-switch: {message}")
    sys.exit(1)


if len(sys.argv) != 6 or sys.argv[5] not in ("min", "max"):
    fail("usage: switch_sdf.py LANE_SDF TIMING SWITCH_SOURCE SWITCH_SDF min|max")
lane_sdf, timing, switch_source, switch_sdf, kind = sys.argv[1:]
try:
    lines = open(lane_sdf).read().split("\n")
    wires = [line.split() for line in open(timing) if line.startswith("wire ")]
    source = open(switch_source).read()
except OSError as error:
    fail(f"cannot read {error.filename}: {error.strerror}")
if not lines or "(TIMESCALE 1ps)" not in "\n".join(lines[:20]):
    fail(f"{lane_sdf} has no TIMESCALE of 1ps")
masters = {name: master for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(u_\w+)\s*\(", source, flags=re.M)}
instances = set(masters)
if not instances:
    fail(f"no kit cell instances in {switch_source}")


# Icarus reads the values in the module's unit whatever TIMESCALE says, so they are written in ns. one value of each
# triple is kept: the late one at the slow corner and the early one at the fast corner.
def convert(text):
    def value(match):
        low, _, high = match.groups()
        chosen = high if kind == "max" else low
        if chosen == "":
            chosen = low or high
        number = float(chosen) / 1000.0
        return f"({number:.6f}:{number:.6f}:{number:.6f})"
    return TRIPLE.sub(value, text)


def local(pin):
    return pin[len(PREFIX):] if pin.startswith(PREFIX) else None


interconnects = []
cells = {}
cell_type = {}
last_type = ""
index = 0
while index < len(lines):
    line = lines[index].strip()
    words = line.split()
    if line.startswith("(CELLTYPE"):
        last_type = words[1].rstrip(")")
    elif line.startswith("(INTERCONNECT"):
        source_pin, load_pin = local(words[1]), local(words[2])
        if source_pin and load_pin and source_pin.split("/")[0] in instances and load_pin.split("/")[0] in instances:
            interconnects.append(convert(f"(INTERCONNECT {source_pin} {load_pin} {' '.join(words[3:])}"))
    elif line.startswith("(INSTANCE ") and local(words[1].rstrip(")")):
        name = local(words[1].rstrip(")"))
        if "/" not in name and name in instances:
            body = []
            index += 1
            while index < len(lines):
                text = lines[index].strip()
                if text.startswith("(CELL"):
                    break
                if text.startswith("(COND"):
                    index += 2
                    continue
                if text.startswith("(IOPATH"):
                    body.append(convert(text))
                index += 1
            cells[name] = body
            cell_type[name] = last_type
            continue
    index += 1

# the rx clocks and the select from the switch's ports to its pins, as the timing graph gave them
for _, port, pin, rise, fall in wires:
    if pin.split("/")[0] in instances:
        rise_ns = float(rise) / 1000.0
        fall_ns = float(fall) / 1000.0
        interconnects.append(f"(INTERCONNECT {port} {pin} ({rise_ns:.6f}:{rise_ns:.6f}:{rise_ns:.6f}) "
                             f"({fall_ns:.6f}:{fall_ns:.6f}:{fall_ns:.6f}))")
if not wires:
    fail(f"no port wires in {timing}")

missing = sorted(instances - set(cells))
if missing:
    fail(f"no delays in {lane_sdf} for {', '.join(missing)}")

# each cell keeps the source's type, which Icarus checks, and the database's delays
for name in sorted(cells):
    if cell_type[name].strip('"') != masters[name]:
        print(f"note: {name} is {cell_type[name]} in the database and {masters[name]} in {switch_source}")

# conditional arcs are left out: Icarus applies each plain arc to every condition of its path
with open(switch_sdf, "w") as output:
    output.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "rxeq_clock_switch")\n (DIVIDER /)\n (TIMESCALE 1ns)\n')
    output.write(' (CELL\n  (CELLTYPE "rxeq_clock_switch")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
    for entry in interconnects:
        output.write(f"    {entry}\n")
    output.write("   )\n  )\n )\n")
    for name in sorted(cells):
        output.write(f' (CELL\n  (CELLTYPE "{masters[name]}")\n  (INSTANCE {name})\n  (DELAY\n   (ABSOLUTE\n')
        for entry in cells[name]:
            output.write(f"    {entry}\n")
        output.write("   )\n  )\n )\n")
    output.write(")\n")
print(f"switch delays: {len(cells)} cells and {len(interconnects)} wires, {kind} values")
