import re
import sys

import numpy

# UNITS
# Longest prefix wins
UNITS = [
    ("store", "tile store, channels", (23, 190, 207), ["u_store.", "u_engine.g_channel["]),
    ("lane_even", "lanes 0, 2, 4, 6", (31, 119, 180), []),
    ("lane_odd", "lanes 1, 3, 5, 7", (120, 170, 220), []),
    ("tree", "adder tree", (255, 127, 14), ["u_engine.g_level"]),
    ("tail", "accumulator, row tail", (214, 39, 40),
     ["u_engine.u_accumulator.", "u_engine.u_row_tail.", "u_engine.u_writeback."]),
    ("sequencer", "sequencer", (148, 103, 189),
     ["u_engine.u_sequencer.", "u_engine.u_first_delay.", "u_engine.u_pivot_delay.",
      "u_engine.u_parity_delay.", "u_engine.u_write_delay."]),
    ("tile_in", "tile in", (44, 160, 44), ["u_tile_in."]),
    ("tile_out", "tile out", (140, 86, 75), ["u_tile_out."]),
    ("regs", "register port, status", (227, 119, 194), ["u_regs.", "u_status.", "u_cfg_reset_sync."]),
    ("rest", "buffers, clock tree", (128, 128, 128), []),
    ("spare", "spare cells", (0, 0, 0), []),
    ("physical", "taps, fill, decap", (222, 222, 222), []),
]
UNIT_INDEX = {unit[0]: index for index, unit in enumerate(UNITS)}
REST = UNIT_INDEX["rest"]
SPARE = UNIT_INDEX["spare"]
PHYSICAL = UNIT_INDEX["physical"]
BACKGROUND = len(UNITS)
MACRO_FILL = len(UNITS) + 1
COLOURS = [unit[2] for unit in UNITS] + [(255, 255, 255), (246, 246, 246)]

LANE = re.compile(r"^u_engine\.g_lane\[(\d+)\]\.")
UNNAMED = re.compile(r"^(_\d+_|remap\d+)$")    # synthesized logic and its remapped gates
SPARE_NAME = re.compile(r"^spare_c\d+_")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_MASTER = re.compile(r"^fakeram")

# Clock, scan and test pins would join every unit to its neighbours on the chain.
SKIPPED_PINS = {"CLK", "SE", "SI"}
FANOUT_LIMIT = 48


def fail(text):
    print(f"picture: FAIL: {text}")
    sys.exit(1)


def unit_of(name):
    match = LANE.match(name)
    if match:
        return UNIT_INDEX["lane_even" if int(match.group(1)) % 2 == 0 else "lane_odd"]
    best = None
    best_length = 0
    for index, unit in enumerate(UNITS):
        for prefix in unit[3]:
            if name.startswith(prefix) and len(prefix) > best_length:
                best = index
                best_length = len(prefix)
    return best


# LEF SIZES
# def_file, png_file and lef_files are set by KLayout's -rd options.
sizes = {}
for lef_file in lef_files.split():
    master = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == master:
                master = None
if not sizes:
    fail(f"no SIZE in {lef_files}")

# DEF
names = []
masters = []
places = []
nets = []
die = None
units_per_micron = None
declared = None
section = None
net = None
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(def_file) as layout:
    for line in layout:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
                declared = int(words[1])
            elif words[0] == "NETS":
                section = "NETS"
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue

        if section == "COMPONENTS":
            if words[0] != "-":
                fail(f"component entry over several lines: {line.strip()}")
            names.append(words[1].replace("\\", ""))
            masters.append(words[2])
            if "(" in words:
                at = words.index("(")
                places.append((int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            else:
                places.append(None)
            continue

        # Only the connections are read. Routing starts at the first plus sign.
        if words[0] == "-":
            net = [words[1]]
            nets.append(net)
        if net is not None:
            text = line.split("+", 1)[0]
            net.extend(connection.findall(text))
            if "+" in line or line.rstrip().endswith(";"):
                net = None

if die is None or units_per_micron is None:
    fail(f"{def_file} has no DIEAREA or UNITS line")
if declared != len(names):
    fail(f"{def_file} declares {declared} components and lists {len(names)}")
if not nets:
    fail(f"{def_file} has no nets")

# CLASSES FROM NAMES
count = len(names)
unit = numpy.full(count, -1, numpy.int32)
is_macro = numpy.zeros(count, bool)
is_open = numpy.zeros(count, bool)
for index, (name, master) in enumerate(zip(names, masters)):
    if master not in sizes:
        fail(f"{name} is a {master}, which no LEF describes")
    if MACRO_MASTER.match(master):
        is_macro[index] = True
    elif PHYSICAL_MASTER.match(master):
        unit[index] = PHYSICAL
    elif SPARE_NAME.match(name):
        unit[index] = SPARE
    else:
        found = unit_of(name)
        if found is not None:
            unit[index] = found
        elif UNNAMED.match(name):
            is_open[index] = True
        else:
            unit[index] = REST

named = numpy.bincount(unit[unit >= 0], minlength=len(UNITS))
for index, entry in enumerate(UNITS[:REST]):
    if named[index] == 0:
        fail(f"no instance matches the unit '{entry[1]}'")

# CONNECTIVITY
index_of = {name: index for index, name in enumerate(names)}
cell_nets = [[] for _ in range(count)]
net_cells = []
for net in nets:
    if net[0].startswith("clknet") or net[0] in ("clk", "cfg_clk"):
        continue
    members = []
    for instance, pin in net[1:]:
        if instance == "PIN" or pin in SKIPPED_PINS:
            continue
        index = index_of.get(instance.replace("\\", ""))
        if index is None:
            fail(f"net {net[0]} names an unknown instance {instance}")
        if not is_macro[index] and unit[index] != PHYSICAL:
            members.append(index)
    if 1 < len(members) <= FANOUT_LIMIT:
        for index in members:
            cell_nets[index].append(len(net_cells))
        net_cells.append(members)

# UNITS OF UNNAMED CELLS
# Cells without a unit name take the unit that most of their labelled neighbours have,
# one net away, wave by wave from the named registers. Flow buffers carry a label for the
# waves but are drawn grey.
carried = unit.copy()
frontier = [index for index in range(count) if 0 <= unit[index] < REST]
while frontier:
    candidates = set()
    for index in frontier:
        for net_index in cell_nets[index]:
            for other in net_cells[net_index]:
                if carried[other] < 0 or (carried[other] == REST and unit[other] == REST):
                    candidates.add(other)
    votes = {}
    for index in candidates:
        tally = numpy.zeros(REST, numpy.int32)
        for net_index in cell_nets[index]:
            for other in net_cells[net_index]:
                if other != index and 0 <= carried[other] < REST:
                    tally[carried[other]] += 1
        if tally.any():
            votes[index] = int(numpy.argmax(tally))
    for index, found in votes.items():
        carried[index] = found
        if is_open[index]:
            unit[index] = found
    frontier = list(votes)
unit[(unit < 0) & ~is_macro] = REST

drawn = numpy.bincount(unit[unit >= 0], minlength=len(UNITS))
print(f"{'unit':24s} {'named':>8s} {'drawn':>8s}")
for index, entry in enumerate(UNITS):
    print(f"{entry[1]:24s} {named[index]:8d} {drawn[index]:8d}")
print(f"{'macros':24s} {int(is_macro.sum()):8d}")
print(f"unnamed logic cells {int(is_open.sum())}, "
      f"left grey {int((is_open & (unit == REST)).sum())}")

# RASTER
# Cells are painted at four times the picture resolution, and every picture pixel takes
# the most common class of its 4 x 4 block, so the colours stay pure.
WIDTH = 1600
LEGEND = 40
MARGIN = 4
OVERSAMPLE = 4
die_width = (die[2] - die[0]) / units_per_micron
die_height = (die[3] - die[1]) / units_per_micron
scale = (WIDTH - 2 * MARGIN) / die_width
height = int(round(die_height * scale))
fine_scale = scale * OVERSAMPLE
fine = numpy.full((height * OVERSAMPLE, (WIDTH - 2 * MARGIN) * OVERSAMPLE), BACKGROUND, numpy.int8)


rows = fine.shape[0]
macro_boxes = []
for index in range(count):
    if places[index] is None:
        fail(f"{names[index]} is not placed")
    x, y, orientation = places[index]
    width, height_um = sizes[masters[index]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height_um = height_um, width
    left_um = (x - die[0]) / units_per_micron
    bottom_um = (y - die[1]) / units_per_micron
    left = int(round(left_um * fine_scale))
    right = int(round((left_um + width) * fine_scale))
    top = rows - int(round((bottom_um + height_um) * fine_scale))
    bottom = rows - int(round(bottom_um * fine_scale))
    if is_macro[index]:
        fine[top:bottom, left:right] = MACRO_FILL
        macro_boxes.append((names[index], x, y, width, height_um))
    else:
        fine[top:bottom, left:right] = unit[index]

blocks = fine.reshape(height, OVERSAMPLE, WIDTH - 2 * MARGIN, OVERSAMPLE)
tally = numpy.stack([(blocks == value).sum(axis=(1, 3)) for value in range(len(COLOURS))])
classes = numpy.argmax(tally, axis=0)
palette = numpy.array(COLOURS, numpy.uint8)
rgb = numpy.full((height + 2 * MARGIN + LEGEND, WIDTH, 3), 255, numpy.uint8)
rgb[MARGIN:MARGIN + height, MARGIN:WIDTH - MARGIN] = palette[classes]

image = pya.QImage()
if not image.loadFromData(b"P6 %d %d 255\n" % (rgb.shape[1], rgb.shape[0]) + rgb.tobytes()):
    fail("cannot convert the raster")
image = image.convertToFormat(pya.QImage.Format_RGB32)

# OUTLINES AND LABELS
painter = pya.QPainter(image)
outline = pya.QPen(pya.QColor(40, 40, 40))
painter.setPen(outline)
painter.drawRect(MARGIN - 1, MARGIN - 1, WIDTH - 2 * MARGIN + 1, height + 1)
painter.setFont(pya.QFont("DejaVu Sans", 8))
bank_name = re.compile(r"g_buffer\[(\d)\]\.g_bank\[(\d)\]")
for name, x, y, width, height_um in macro_boxes:
    left = MARGIN + int(round((x - die[0]) / units_per_micron * scale))
    top = MARGIN + height - int(round(((y - die[1]) / units_per_micron + height_um) * scale))
    box_width = int(round(width * scale))
    box_height = int(round(height_um * scale))
    outline.setWidth(2)
    painter.setPen(outline)
    painter.drawRect(left, top, box_width, box_height)
    match = bank_name.search(name)
    if match:
        painter.setPen(pya.QColor(60, 60, 60))
        painter.drawText(pya.QRect(left, top + box_height // 2 - 16, box_width, 32),
                         int(pya.Qt.AlignCenter), f"bank {match.group(2)}\nbuffer {match.group(1)}")

# LANE NUMBERS
# Each lane is labelled at the median position of its named cells.
font = pya.QFont("DejaVu Sans", 9, pya.QFont.Bold)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
lane_places = {}
for index, name in enumerate(names):
    match = LANE.match(name)
    if match:
        lane_places.setdefault(int(match.group(1)), []).append(places[index][:2])
for lane, points in sorted(lane_places.items()):
    x, y = numpy.median(numpy.array(points), axis=0)
    text = f"lane {lane}"
    box_width = metrics.horizontalAdvance(text) + 8
    centre_x = MARGIN + int(round((x - die[0]) / units_per_micron * scale))
    centre_y = MARGIN + height - int(round((y - die[1]) / units_per_micron * scale))
    box = pya.QRect(centre_x - box_width // 2, centre_y - 9, box_width, 18)
    painter.fillRect(box, pya.QColor(255, 255, 255))
    painter.setPen(pya.QColor(20, 20, 20))
    painter.drawText(box, int(pya.Qt.AlignCenter), text)

# LEGEND
font = pya.QFont("DejaVu Sans", 9)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
widths = [14 + 5 + metrics.horizontalAdvance(entry[1]) for entry in UNITS]
spacing = 18
left = (WIDTH - sum(widths) - spacing * (len(UNITS) - 1)) // 2
if left < MARGIN:
    fail("the legend is wider than the picture")
legend_top = height + 2 * MARGIN + (LEGEND - 14) // 2
for entry, width in zip(UNITS, widths):
    painter.fillRect(left, legend_top, 14, 14, pya.QColor(*entry[2]))
    painter.setPen(pya.QColor(40, 40, 40))
    painter.drawRect(left, legend_top, 14, 14)
    painter.drawText(left + 19, legend_top + 12, entry[1])
    left += width + spacing
painter.end()

if not image.save(png_file, "PNG"):
    fail(f"cannot write {png_file}")
print(f"wrote {png_file}, {image.width()} x {image.height()} px")
