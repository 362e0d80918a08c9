import re
import sys

TRIPLE = re.compile(r"\(([-\d.]+)::([-\d.]+)\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) ((?:\([-\d.]+::[-\d.]+\) ?){1,2})\)")
HEADER = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(VERSION", "(DIVIDER", "(VOLTAGE", "(PROCESS",
          "(TEMPERATURE", "(TIMESCALE")
TOP_BLOCK = ("(CELLTYPE", "(INSTANCE)", "(DELAY", "(ABSOLUTE", "(INTERCONNECT", ")")
CELL_BLOCK = ("(CELLTYPE", "(INSTANCE", "(DELAY", "(ABSOLUTE", "(IOPATH", "(COND", "(TIMINGCHECK", "(SETUP", "(HOLD",
              "(WIDTH", "(RECOVERY", "(REMOVAL", ")")


def fail(message):
    print(f"FAIL rate-switch-top: {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: top_lane_sdf.py TOP_SDF WORK LANE...")
top_sdf, work, lanes = sys.argv[1], sys.argv[2], sys.argv[3:]


# write_sdf escapes a divider, bracket, dot or dollar inside a name with a backslash, and get_full_name, which names
# the pins in ports.txt, does not
def plain(name):
    return name.replace("\\", "")


def owner(name):
    for lane in lanes:
        if name.startswith(lane + "/"):
            return lane, name[len(lane) + 1:]
    return None, name


# cell pins on each pin's net inside the lane
feeds = {lane: {} for lane in lanes}
drives = {lane: {} for lane in lanes}
for lane in lanes:
    try:
        entries = [line.split() for line in open(f"{work}/{lane}/ports.txt")]
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    for entry in entries:
        if len(entry) != 3 or entry[0] not in ("input", "output") or not entry[2].startswith(lane + "/"):
            fail(f"{work}/{lane}/ports.txt: cannot read {' '.join(entry)}")
        direction, port, pin = entry
        if direction == "output":
            drives[lane].setdefault(pin, []).append(port)
        elif feeds[lane].setdefault(pin, port) != port:
            fail(f"{pin} is on the nets of two pins of {lane}, {feeds[lane][pin]} and {port}")
    if not feeds[lane] or not drives[lane]:
        fail(f"{work}/{lane}/ports.txt names no cell pin on the lane's inputs or outputs")

try:
    source = open(top_sdf)
except OSError as error:
    fail(f"cannot read {error.filename}: {error.strerror}")
outputs = {lane: open(f"{work}/{lane}/lane.sdf", "w") for lane in lanes}


def check(line, known, number, where):
    head = line.split()[0] if line.split() else ""
    if head not in known:
        fail(f"{top_sdf} line {number}: {where} holds a line the filter does not read: {line.strip()}")


# header, with the lane as the design
header = []
number = 0
for line in source:
    number += 1
    if line.rstrip("\n") == " (CELL":
        break
    check(line, HEADER, number, "the header")
    if line.startswith(" (DESIGN"):
        line = ' (DESIGN "rxeq_lane")\n'
    header.append(line)
else:
    fail(f"{top_sdf} holds no CELL")
heading = "".join(header)
if "(DIVIDER /)" not in heading or "(TIMESCALE 1ps)" not in heading:
    fail(f"{top_sdf} has no DIVIDER of / and TIMESCALE of 1ps")


def block(first):
    lines = [first]
    global number
    for line in source:
        number += 1
        lines.append(line)
        if line.rstrip("\n") == " )":
            return lines
    fail(f"{top_sdf} ends inside a CELL")


# the top's wires: those inside a lane keep their pins, a wire into a lane starts at the lane's pin that its net
# crosses, and the wires out of a lane's output pin become one wire to that pin, with the earliest and latest values
# of its loads
cell = block(line)
start = number - len(cell) + 1
if cell[2].strip() != "(INSTANCE)":
    fail(f"{top_sdf} does not begin with the design's own wires")
wires = {lane: [] for lane in lanes}
leaving = {lane: {} for lane in lanes}
reached = {lane: set() for lane in lanes}
for offset, line in enumerate(cell[1:-1], start + 1):
    check(line, TOP_BLOCK, offset, "the design's wires")
    if not line.strip().startswith("(INTERCONNECT"):
        continue
    match = INTERCONNECT.fullmatch(line.strip())
    if not match:
        fail(f"{top_sdf} line {offset}: cannot read {line.strip()}")
    driver, load, delays = match.groups()
    driver_lane, driver_pin = owner(driver)
    load_lane, load_pin = owner(load)
    if load_lane and driver_lane == load_lane:
        if plain(load) in feeds[load_lane]:
            fail(f"{driver} reaches {load}, on a net of the lane's pins, through the top")
        wires[load_lane].append(f"(INTERCONNECT {driver_pin} {load_pin} {delays.strip()})")
        continue
    if load_lane:
        port = feeds[load_lane].get(plain(load))
        if port is None:
            fail(f"{top_sdf} line {offset}: {load} is reached from {driver} through no pin of {load_lane}")
        wires[load_lane].append(f"(INTERCONNECT {port} {load_pin} {delays.strip()})")
        reached[load_lane].add(plain(load))
    if driver_lane:
        ports = drives[driver_lane].get(plain(driver))
        if ports is None:
            fail(f"{top_sdf} line {offset}: {driver} reaches {load} through no pin of {driver_lane}")
        values = [tuple(map(float, triple)) for triple in TRIPLE.findall(delays)]
        rise, fall = values[0], values[-1]
        for port in ports:
            known = leaving[driver_lane].setdefault((driver_pin, port), [rise, fall])
            known[:] = [(min(old[0], new[0]), max(old[1], new[1])) for old, new in zip(known, (rise, fall))]

for lane in lanes:
    missed = sorted(set(feeds[lane]) - reached[lane])
    if missed:
        fail(f"no wire in {top_sdf} reaches {len(missed)} cell pins of {lane} from its pins, {', '.join(missed[:5])}")
    for (driver_pin, port), values in leaving[lane].items():
        wires[lane].append(f"(INTERCONNECT {driver_pin} {port} " +
                           " ".join(f"({low:.3f}::{high:.3f})" for low, high in values) + ")")
    outputs[lane].write(heading)
    outputs[lane].write(' (CELL\n  (CELLTYPE "rxeq_lane")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
    outputs[lane].write("".join(f"    {wire}\n" for wire in wires[lane]))
    outputs[lane].write("   )\n  )\n )\n")

# each lane's cells under their names in the lane
cells = {lane: 0 for lane in lanes}
closed = False
for line in source:
    number += 1
    if line.rstrip("\n") == ")":
        closed = True
        continue
    if closed or line.rstrip("\n") != " (CELL":
        fail(f"{top_sdf} line {number}: expected a CELL, found {line.strip()}")
    cell = block(line)
    start = number - len(cell) + 1
    words = cell[2].split()
    if words[0] != "(INSTANCE" or len(words) != 2:
        fail(f"{top_sdf} line {start + 2}: expected an instance, found {cell[2].strip()}")
    instance = words[1].rstrip(")")
    lane, name = owner(instance)
    if not lane:
        continue
    if re.search(r"(?<!\\)/", name):
        fail(f"{top_sdf} line {start + 2}: {instance} lies below a hierarchy inside {lane}")
    for offset, line in enumerate(cell[1:-1], start + 1):
        check(line, CELL_BLOCK, offset, f"cell {instance}")
    cell[2] = f"  (INSTANCE {name})\n"
    outputs[lane].write("".join(cell))
    cells[lane] += 1
if not closed:
    fail(f"{top_sdf} has no closing parenthesis")
for lane in lanes:
    outputs[lane].write(")\n")
    outputs[lane].close()
    print(f"{lane}: {cells[lane]} cells, {len(wires[lane])} wires, {len(reached[lane])} from the lane's inputs and "
          f"{len(leaving[lane])} to its outputs")
if len(set(cells.values())) != 1:
    fail(f"the lanes have different numbers of cells in {top_sdf}")
