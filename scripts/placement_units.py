import argparse
import collections
import os
import re
import struct
import sys
import zlib

from openroad import Design, Tech

UNITS = [
    ("ingress", "u_ingress", (255, 140, 0)),
    ("store", "u_store", (170, 110, 40)),
    ("loader", "u_loader", (255, 225, 25)),
    ("lanes", "u_engine.g_lane", (230, 25, 75)),
    ("read crossbar", "u_engine.u_read_crossbar", (240, 50, 230)),
    ("write crossbar", "u_engine.u_write_crossbar", (250, 190, 212)),
    ("banks", "u_engine.u_banks", (67, 99, 216)),
    ("sequencer", "u_engine.", (145, 30, 180)),
    ("peak", "u_peak", (60, 180, 75)),
    ("egress", "u_egress", (66, 212, 244)),
    ("tap", "u_tap", (255, 255, 255)),
    ("bist", "u_bist", (191, 239, 69)),
    ("test control", "u_test_control", (220, 190, 255)),
    ("search control", "u_search_control", (0, 128, 128)),
    ("scan", "scan_", (169, 169, 169)),
]
COLOURS = {name: colour for name, _, colour in UNITS}
UNASSIGNED = (80, 80, 80)
TEST_AND_CLOCK_PINS = {"SCD", "SCE", "SE", "SI", "RESET_B", "CLK", "GATE"}
VOTE_NET_LIMIT = 40


def unit_of(name):
    for unit, prefix, _ in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def plain(name):
    return name.replace("\\", "")


def um(value):
    return value / dbu


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png")
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--top", type=int, default=10)
parser.add_argument("--units", help="file for the unit of every cell")
args = parser.parse_args()

# libraries as the flow reads them
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = um(die.xMax() - die.xMin())
die_height = um(die.yMax() - die.yMin())

# cells
names = []
units = []
boxes = []
centres = []
is_macro = []
is_register = []
index_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in ("CORE", "BLOCK"):
        continue
    box = inst.getBBox()
    name = plain(inst.getName())
    index_of[inst.getName()] = len(names)
    names.append(name)
    units.append(unit_of(name))
    boxes.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
    centres.append((um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2))
    is_macro.append(master.isBlock())
    is_register.append(any(mterm.getName() == "CLK" for mterm in master.getMTerms()))
named = [unit is not None for unit in units]

# nets as pin lists: (cell or None for a port, pin name, drives, x, y)
nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        cell = index_of.get(inst.getName())
        if cell is None:
            continue
        if is_macro[cell]:
            valid, x, y = iterm.getAvgXY()
            point = (um(x), um(y)) if valid else centres[cell]
        else:
            point = centres[cell]
        pins.append((cell, iterm.getMTerm().getName(), iterm.isOutputSignal(), point[0], point[1]))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        pins.append((None, plain(bterm.getName()), bterm.getIoType() == "INPUT",
                     um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2))
    nets[plain(net.getName())] = (net.getSigType(), pins)

# anonymous cells take the unit that most of their neighbours on small nets belong to
neighbours = collections.defaultdict(list)
for net_name, (kind, pins) in nets.items():
    if kind != "SIGNAL" or len(pins) > VOTE_NET_LIMIT:
        continue
    cells = [pin[0] for pin in pins if pin[0] is not None and pin[1] not in TEST_AND_CLOCK_PINS]
    for cell in cells:
        if not named[cell]:
            neighbours[cell].extend(other for other in cells if other != cell)
rounds = 0
while True:
    rounds += 1
    changes = {}
    for cell, others in neighbours.items():
        if units[cell] is not None:
            continue
        votes = collections.Counter(units[other] for other in others if units[other] is not None)
        if votes:
            changes[cell] = votes.most_common(1)[0][0]
    for cell, unit in changes.items():
        units[cell] = unit
    if not changes or rounds == 100:
        break
unassigned = sum(1 for unit in units if unit is None)
print(f"cells {len(names)}, named {sum(named)}, assigned by neighbours in {rounds} rounds, unassigned {unassigned}")
if args.units:
    with open(args.units, "w") as out:
        for cell, name in enumerate(names):
            out.write(f"{units[cell] or 'unassigned'}\t{name}\n")

# bank row ends
macro_boxes = [boxes[cell] for cell in range(len(names)) if is_macro[cell]]
bank_boxes = [boxes[cell] for cell in range(len(names)) if is_macro[cell] and ".u_banks." in names[cell]]
row_west = min(box[0] for box in bank_boxes)
row_east = max(box[2] for box in bank_boxes)
print(f"bank rows from x = {row_west:.1f} to {row_east:.1f} um")


def zone(cell):
    x = centres[cell][0]
    if x < row_west:
        return "west"
    if x > row_east:
        return "east"
    return "middle"


# units by place
print()
print(f"{'unit':16} {'cells':>7} {'area um2':>10} {'x mean':>8} {'y mean':>8} {'x 10%':>8} {'x 90%':>8} {'west':>6} {'east':>6}")
area_by_zone = collections.defaultdict(collections.Counter)
for unit in [u for u, _, _ in UNITS] + [None]:
    members = [cell for cell in range(len(names)) if units[cell] == unit and not is_macro[cell]]
    if not members:
        continue
    xs = sorted(centres[cell][0] for cell in members)
    area = sum((boxes[cell][2] - boxes[cell][0]) * (boxes[cell][3] - boxes[cell][1]) for cell in members)
    counts = collections.Counter(zone(cell) for cell in members)
    for cell in members:
        area_by_zone[zone(cell)][unit or "unassigned"] += (boxes[cell][2] - boxes[cell][0]) * (boxes[cell][3] - boxes[cell][1])
    print(f"{unit or 'unassigned':16} {len(members):7d} {area:10.0f} {sum(xs) / len(xs):8.0f} "
          f"{sum(centres[cell][1] for cell in members) / len(members):8.0f} {xs[len(xs) // 10]:8.0f} "
          f"{xs[len(xs) * 9 // 10]:8.0f} {counts['west']:6d} {counts['east']:6d}")

for side in ("west", "east"):
    total = sum(area_by_zone[side].values())
    print()
    print(f"{side} end, {total:.0f} um2 of cells")
    for unit, area in area_by_zone[side].most_common(6):
        print(f"  {unit:16} {area:9.0f} um2 {100 * area / total:5.1f}%")

# what the cells at each end connect to outside their end
for side in ("west", "east"):
    reach = collections.Counter()
    for net_name, (kind, pins) in nets.items():
        if kind != "SIGNAL" or len(pins) > VOTE_NET_LIMIT:
            continue
        inside = [pin for pin in pins if pin[0] is not None and not is_macro[pin[0]] and zone(pin[0]) == side]
        if not inside:
            continue
        for pin in pins:
            if pin[1] in TEST_AND_CLOCK_PINS:
                continue
            if pin[0] is None:
                reach["port " + re.sub(r"\[\d+\]", "", pin[1])] += 1
            elif is_macro[pin[0]]:
                reach["macro " + re.sub(r"\d+", "N", names[pin[0]])] += 1
            elif zone(pin[0]) != side:
                reach[f"{units[pin[0]] or 'unassigned'} ({zone(pin[0])})"] += 1
    print()
    print(f"{side} end: pins reached outside it on nets of up to {VOTE_NET_LIMIT} pins, scan, reset and clock pins left out")
    for key, count in reach.most_common(10):
        print(f"  {key:40} {count:6d}")

# register to register reach through logic
drivers = {}
loads = collections.defaultdict(list)
for net_name, (kind, pins) in nets.items():
    if kind != "SIGNAL":
        continue
    for pin in pins:
        if pin[0] is not None and pin[2]:
            drivers[(pin[0], pin[1])] = net_name


cell_outputs = collections.defaultdict(list)
for (cell, pin), net_name in drivers.items():
    cell_outputs[cell].append(net_name)
net_driver = {net_name: cell for (cell, pin), net_name in drivers.items()}
cell_inputs = collections.defaultdict(list)
input_net = {}
for net_name, (kind, pins) in nets.items():
    for pin in pins:
        if pin[0] is not None and not pin[2] and pin[1] not in TEST_AND_CLOCK_PINS:
            cell_inputs[pin[0]].append(net_name)
            input_net[(pin[0], pin[1])] = net_name


def fanin_nets(net_name):
    seen = set()
    queue = [net_name]
    while queue:
        net_name = queue.pop()
        if net_name in seen:
            continue
        seen.add(net_name)
        cell = net_driver.get(net_name)
        if cell is not None and not is_register[cell] and not is_macro[cell]:
            queue.extend(cell_inputs[cell])
    return seen


def endpoints(start):
    found = {}
    seen_nets = set()
    queue = list(cell_outputs[start])
    while queue:
        net_name = queue.pop()
        if net_name in seen_nets:
            continue
        seen_nets.add(net_name)
        for cell, pin, drives, x, y in nets[net_name][1]:
            if cell is None or drives or cell == start:
                continue
            if is_macro[cell]:
                found[(cell, pin)] = (x, y)
            elif is_register[cell]:
                if pin == "D":
                    found[(cell, pin)] = (x, y)
            else:
                queue.extend(cell_outputs[cell])
    return found, seen_nets


def short(name):
    name = re.sub(r"\$_[A-Z_]+_(_\d+)?$", "", name)
    return name


def hop(title, start_pattern, end_pattern):
    starts = [cell for cell in range(len(names)) if is_register[cell] and re.search(start_pattern, names[cell])]
    pairs = []
    cone_nets = set()
    ends = set()
    for start in starts:
        found, seen = endpoints(start)
        cone_nets |= seen
        for (cell, pin), point in found.items():
            if re.search(end_pattern, names[cell]):
                distance = abs(point[0] - centres[start][0]) + abs(point[1] - centres[start][1])
                pairs.append((distance, start, cell, pin, point))
                ends.add((cell, pin))
    pairs.sort(reverse=True)
    print()
    print(f"{title}: {len(starts)} start registers, {len(pairs)} pairs, cone of {len(cone_nets)} nets")
    if not pairs:
        sys.exit(f"{title}: no register pairs found")
    median = pairs[len(pairs) // 2][0]
    print(f"  start to end, Manhattan: longest {pairs[0][0]:.0f} um, median {median:.0f} um")
    for distance, start, cell, pin, point in pairs[:args.top]:
        print(f"  {distance:6.0f} um  {short(names[start])} ({centres[start][0]:.0f}, {centres[start][1]:.0f})"
              f" -> {short(names[cell])}/{pin} ({point[0]:.0f}, {point[1]:.0f})")
    end_nets = set()
    for end in ends:
        end_nets |= fanin_nets(input_net[end])
    longest = sorted(((hpwl([(p[3], p[4]) for p in nets[n][1]]), n) for n in cone_nets & end_nets), reverse=True)
    print("  longest nets between them, half perimeter:")
    for length, net_name in longest[:args.top]:
        print(f"  {length:6.0f} um  {net_name} ({len(nets[net_name][1])} pins)")


hop("read crossbar, bank read data to lane input registers",
    r"^u_engine\.u_banks\.g_bank\[\d+\]\.read_data", r"^u_engine\.u_read_crossbar\.(lower|upper)\[")
hop("lane outputs to write crossbar", r"^u_engine\.g_lane\[\d+\]\.u_lane\.(lower|upper)_out", r"^u_engine\.u_write_crossbar\.")
hop("write crossbar to bank write registers", r"^u_engine\.u_write_crossbar\.g_slot", r"^u_engine\.u_banks\.")
hop("bank write registers to macros", r"^u_engine\.u_banks\.g_bank\[\d+\]\.write_register", r"\.u_macro$")
hop("lane input registers to lanes", r"^u_engine\.u_read_crossbar\.(lower|upper)\[", r"^u_engine\.g_lane")

# longest nets within the lanes and overall
lane_nets = []
all_nets = []
for net_name, (kind, pins) in nets.items():
    if len(pins) < 2:
        continue
    length = hpwl([(pin[3], pin[4]) for pin in pins])
    cells = [pin[0] for pin in pins if pin[0] is not None]
    driver = next((pin for pin in pins if pin[2]), None)
    all_nets.append((length, net_name, kind, len(pins), driver))
    if cells and len(cells) == len(pins) and all(units[cell] == "lanes" for cell in cells):
        lane_nets.append((length, net_name, kind, len(pins), driver))


def describe(pin):
    if pin is None:
        return "no driver"
    if pin[0] is None:
        return f"port {pin[1]}"
    return f"{short(names[pin[0]])} ({units[pin[0]] or 'unassigned'}) at ({pin[3]:.0f}, {pin[4]:.0f})"


for title, table in (("longest lane nets", lane_nets), ("longest nets", all_nets)):
    table.sort(reverse=True, key=lambda row: row[0])
    print()
    print(f"{title}, half perimeter")
    for length, net_name, kind, count, driver in table[:args.top * 2]:
        print(f"  {length:6.0f} um  {net_name} {kind.lower()}, {count} pins, from {describe(driver)}")

# picture by unit
if args.png:
    width = args.width
    scale = width / die_width
    height = int(round(die_height * scale))
    pixels = bytearray(width * height * 3)

    def fill(box, colour, outline=None):
        x0 = max(0, int(box[0] * scale))
        x1 = min(width - 1, max(x0, int(box[2] * scale)))
        y0 = max(0, int((die_height - box[3]) * scale))
        y1 = min(height - 1, max(y0, int((die_height - box[1]) * scale)))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = outline is not None and (x in (x0, x1) or y in (y0, y1))
                at = (y * width + x) * 3
                pixels[at:at + 3] = bytes(outline if edge else colour)

    fill((0, 0, die_width, die_height), (20, 20, 20), (120, 120, 120))
    for box in macro_boxes:
        fill(box, (45, 45, 60), (160, 160, 180))
    for cell in range(len(names)):
        if not is_macro[cell]:
            fill(boxes[cell], COLOURS.get(units[cell], UNASSIGNED))
    for net_name, (kind, pins) in nets.items():
        for pin in pins:
            if pin[0] is None:
                fill((pin[3] - 4 / scale, pin[4] - 4 / scale, pin[3] + 4 / scale, pin[4] + 4 / scale), (255, 255, 255))
    write_png(args.png, pixels, width, height)
    print()
    print(f"picture {args.png}, {width} x {height}")
