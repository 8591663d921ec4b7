# Spare cell island plan

# Run as: openroad -no_init -python -exit scripts/spare_plan.py --reach UM PLACED.odb PLAN.tsv
import argparse
import heapq
import math
import os
import re
import sys

import odb


def fail(message):
    print(f"spare_plan: FAIL {message}")
    sys.exit(1)


arguments = argparse.ArgumentParser(prog="spare_plan.py")
arguments.add_argument("--reach", type=float, required=True)
arguments.add_argument("database")
arguments.add_argument("plan")
options = arguments.parse_args()
if not options.reach > 0:
    fail(f"the reach must be positive, not {options.reach}")

# island contents: kind, master, count, inputs tied low (the flop's reset is tied high and
# its clock pin joins the core clock's tree)
cells = [
    ("flop", "sg13g2_sdfrbpq_1", 1, ["D", "SCD", "SCE"]),
    ("nand2", "sg13g2_nand2_1", 2, ["A", "B"]),
    ("nor2", "sg13g2_nor2_1", 2, ["A", "B"]),
    ("inv", "sg13g2_inv_2", 2, ["A"]),
    ("xnor2", "sg13g2_xnor2_1", 1, ["A", "B"]),
    ("mux2", "sg13g2_mux2_1", 1, ["A0", "A1", "S"]),
    ("aoi21", "sg13g2_a21oi_1", 1, ["A1", "A2", "B1"]),
    ("oai21", "sg13g2_o21ai_1", 1, ["A1", "A2", "B1"]),
    ("buffer", "sg13g2_buf_8", 1, ["A"]),
]
fanout_limit = 8

# Read the sequential cells of the typical Liberty, as scripts/check_spares.tcl does
flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
liberty_path = f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
if not os.access(liberty_path, os.R_OK):
    fail(f"no Liberty {liberty_path}")
sequential = {}
cell = ""
with open(liberty_path) as liberty:
    for line in liberty:
        match = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            sequential[cell] = False
        elif cell and re.match(r"^\s*(ff|latch|statetable)\s*\(", line):
            sequential[cell] = True
print(f"spare_plan: Liberty {liberty_path}, {sum(sequential.values())} sequential cells")

# Open the placed database
if not os.access(options.database, os.R_OK):
    fail(f"no database {options.database}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, options.database)
except Exception as error:
    fail(f"cannot read {options.database}: {error}")
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{options.database} holds no block")
dbu = block.getDbUnitsPerMicron()
print(f"spare_plan: database {options.database}")


def box_um(box):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


# Collect the registers: a CLK pin, no GCLK pin, sequential in the Liberty, no macro or spare
registers = []
macros = []
held = {}
placed = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(box_um(inst.getBBox()))
        continue
    if inst.isPlaced():
        box = box_um(inst.getBBox())
        placed.setdefault((int(box[0] // 50), int(box[1] // 50)), []).append(box)
    if inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"):
        box = box_um(inst.getBBox())
        held.setdefault((int(box[0] // 50), int(box[1] // 50)), []).append(box)
    name = inst.getName()
    if name.startswith("spare_") or inst.findITerm("CLK") is None or inst.findITerm("GCLK") is not None:
        continue
    if master.getName() not in sequential:
        fail(f"{name}: {master.getName()} has a CLK pin and is not in the Liberty")
    if not sequential[master.getName()]:
        continue
    if not inst.isPlaced():
        fail(f"register {name} is not placed")
    low_x, low_y, high_x, high_y = box_um(inst.getBBox())
    registers.append((name, (low_x + high_x) / 2, (low_y + high_y) / 2))
if not registers:
    fail("the database holds no registers")
print(f"spare_plan: {len(registers)} registers, {len(macros)} macros")

# Read the rows, which the floorplan cut around every macro and its halo
rows = [box_um(row.getBBox()) for row in block.getRows()]
if not rows:
    fail("the database holds no rows")
row_height = min(high_y - low_y for _, low_y, _, high_y in rows)
core_low_x, core_low_y, core_high_x, core_high_y = box_um(block.getCoreArea())


# Lay the candidate points on every third row line at a 10 um pitch
# A point keeps 10 um of row on either side and two rows above and below, so that the island's
# cells legalize around it and never against a macro's halo. It also keeps 10 um from the held
# cells (the lane registers in their slots), which the spares cannot push aside.
clearance = 10.0
pitch = 10.0


def in_rows(x, y):
    return any(low_x <= x <= high_x and low_y <= y < high_y for low_x, low_y, high_x, high_y in rows)


def near_held(x, y):
    for column in range(int(x // 50) - 1, int(x // 50) + 2):
        for row in range(int(y // 50) - 1, int(y // 50) + 2):
            for low_x, low_y, high_x, high_y in held.get((column, row), []):
                if low_x - clearance < x < high_x + clearance and low_y - clearance < y < high_y + clearance:
                    return True
    return False


# A point also needs the island's own area of free row within 30 um and four rows of it, since
# flow/spares.tcl legalizes every cell within 40 um: a point in a region of 94% cell density
# (29 um2 free around it) left a tie cell 45.7 um away.
island_area = 0.0
tie_cells = [("sg13g2_tielo", math.ceil(sum(count * len(pins) for _, _, count, pins in cells) / fanout_limit)),
             ("sg13g2_tiehi", 1)]
for master_name, count in [(master, count) for _, master, count, _ in cells] + tie_cells:
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    island_area += count * master.getWidth() * master.getHeight() / dbu / dbu
free_x, free_rows = 30.0, 4


def free_area(x, y):
    low_x, high_x = x - free_x, x + free_x
    low_y, high_y = y + row_height / 2 - free_rows * row_height, y + row_height / 2 + free_rows * row_height
    rows_area = 0.0
    for row_low_x, row_low_y, row_high_x, row_high_y in rows:
        overlap_x = min(high_x, row_high_x) - max(low_x, row_low_x)
        overlap_y = min(high_y, row_high_y) - max(low_y, row_low_y)
        if overlap_x > 0 and overlap_y > 0:
            rows_area += overlap_x * overlap_y
    used = 0.0
    for column in range(int(low_x // 50) - 1, int(high_x // 50) + 1):
        for row in range(int(low_y // 50) - 1, int(high_y // 50) + 1):
            for box in placed.get((column, row), []):
                overlap_x = min(high_x, box[2]) - max(low_x, box[0])
                overlap_y = min(high_y, box[3]) - max(low_y, box[1])
                if overlap_x > 0 and overlap_y > 0:
                    used += overlap_x * overlap_y
    return rows_area - used


row_lines = sorted({low_y for _, low_y, _, _ in rows})
crowded = 0
candidates = []
for line in row_lines[::3]:
    for low_x, low_y, high_x, _ in rows:
        if low_y != line:
            continue
        count = math.floor((high_x - low_x - 2 * clearance) / pitch + 1e-9) + 1
        for step in range(max(count, 0)):
            x = round(low_x + clearance + step * pitch, 2)
            if all(in_rows(x + dx, line + dy * row_height + row_height / 2) for dx in (-clearance, 0, clearance)
                   for dy in (-2, 0, 2)) and not near_held(x, line):
                if free_area(x, line) < island_area:
                    crowded += 1
                    continue
                candidates.append((x, line))
if not candidates:
    fail("no row has room for an island")
print(f"spare_plan: {len(candidates)} candidate points on {len(row_lines[::3])} row lines, "
      f"{crowded} left out with under {island_area:.1f} um2 free within {free_x:.0f} um and {free_rows} rows")

# List the registers within the reach of each point, by buckets of the reach
reach = options.reach
buckets = {}
for index, (_, x, y) in enumerate(registers):
    buckets.setdefault((int(x // reach), int(y // reach)), []).append(index)
covered_by = []
for x, y in candidates:
    near = []
    for column in range(int(x // reach) - 1, int(x // reach) + 2):
        for row in range(int(y // reach) - 1, int(y // reach) + 2):
            for index in buckets.get((column, row), []):
                if math.hypot(registers[index][1] - x, registers[index][2] - y) <= reach:
                    near.append(index)
    covered_by.append(near)
reachable = set(index for near in covered_by for index in near)
if len(reachable) < len(registers):
    unreached = [registers[index][0] for index in range(len(registers)) if index not in reachable]
    fail(f"{len(unreached)} registers are over {reach} um from every candidate point, first {unreached[0]}")


def distance(index, island):
    return math.hypot(registers[index][1] - candidates[island][0], registers[index][2] - candidates[island][1])


# Find the channels, the bands of rows that run the core's whole width
bands = []
for low_y in row_lines:
    if sum(high_x - low_x for low_x, row_y, high_x, _ in rows if row_y == low_y) < core_high_x - core_low_x - 1:
        continue
    if bands and abs(bands[-1][1] - low_y) < 1e-6:
        bands[-1][1] = low_y + row_height
    else:
        bands.append([low_y, low_y + row_height])
bands.sort(key=lambda band: -band[0])

# Seed one island in each strip between the two middle macro rows
# Every net between the channels passes through these strips, so their buffers can repeat one.
seeds = []
if len(bands) >= 2:
    middle_y = (bands[0][0] + bands[1][1]) / 2
    for low_x, low_y, high_x, high_y in rows:
        if low_y <= middle_y < high_y:
            centre_x = (low_x + high_x) / 2
            nearest = min(range(len(candidates)),
                          key=lambda island: (math.hypot(candidates[island][0] - centre_x, candidates[island][1] - middle_y),
                                              candidates[island]))
            if nearest not in seeds:
                seeds.append(nearest)

# Cover the remaining registers greedily, the point that covers most first
chosen = list(seeds)
uncovered = set(range(len(registers)))
for island in seeds:
    uncovered.difference_update(covered_by[island])
queue = [(-len(covered_by[island]), candidates[island], island) for island in range(len(candidates))]
heapq.heapify(queue)
while uncovered:
    gain, point, island = heapq.heappop(queue)
    fresh = len(uncovered.intersection(covered_by[island]))
    if fresh == 0:
        continue
    if queue and fresh < -queue[0][0]:
        heapq.heappush(queue, (-fresh, point, island))
        continue
    chosen.append(island)
    uncovered.difference_update(covered_by[island])


def assign(islands):
    members = {island: [] for island in islands}
    for index in range(len(registers)):
        members[min(islands, key=lambda island: (distance(index, island), candidates[island]))].append(index)
    return members


# Drop the islands that others can stand in for, then move each to the centre of its registers
# A move picks the nearby point with the least distance to the island's farthest register, so
# the worst distance never grows, and the margin under the reach grows for later legalization.
def neighbours(island):
    x, y = candidates[island]
    return [other for other in range(len(candidates))
            if abs(candidates[other][0] - x) <= 30 and abs(candidates[other][1] - y) <= 30]


for sweep in range(8):
    changed = False
    members = assign(chosen)
    cover = [0] * len(registers)
    for island in chosen:
        for index in covered_by[island]:
            cover[index] += 1
    for island in sorted(chosen, key=lambda island: (len(members[island]), candidates[island])):
        if island not in seeds and all(cover[index] > 1 for index in covered_by[island]):
            chosen.remove(island)
            for index in covered_by[island]:
                cover[index] -= 1
            changed = True
    members = assign(chosen)
    for number, island in enumerate(chosen):
        if island in seeds or not members[island]:
            continue
        best = min(neighbours(island),
                   key=lambda point: (max(distance(index, point) for index in members[island]), candidates[point]))
        if best != island and best not in chosen:
            worst_before = max(distance(index, island) for index in members[island])
            if max(distance(index, best) for index in members[island]) < worst_before:
                chosen[number] = best
                changed = True
    if not changed:
        break
members = assign(chosen)

# Name each island by its channel, north to south (c0, c1), half (s or n) and index by x, or by
# its strip (west, gap, east) and index by y
names = {}
for island in chosen:
    x, y = candidates[island]
    region = None
    for number, (low_y, high_y) in enumerate(bands):
        if low_y <= y < high_y:
            region = f"c{number}{'s' if y < (low_y + high_y) / 2 else 'n'}"
    if region is None:
        if macros and x < min(macro[0] for macro in macros):
            region = "west"
        elif macros and x > max(macro[2] for macro in macros):
            region = "east"
        else:
            region = "gap"
    names.setdefault(region, []).append(island)
named = []
for region, islands in names.items():
    order = 1 if region in ("west", "gap", "east") else 0
    islands.sort(key=lambda island: (candidates[island][order], candidates[island][1 - order]))
    for number, island in enumerate(islands):
        named.append((f"{region}{number:02d}", island))
named.sort(key=lambda pair: (not pair[0].startswith("c"), pair[0]))

# Measure every register against its nearest island
worst = (0.0, "", "")
island_name = {island: name for name, island in named}
for island, indices in members.items():
    for index in indices:
        if distance(index, island) >= worst[0]:
            worst = (distance(index, island), registers[index][0], island_name[island])
for name, island in named:
    x, y = candidates[island]
    if not in_rows(x, y + row_height / 2) or any(macro[0] <= x <= macro[2] and macro[1] <= y <= macro[3] for macro in macros):
        fail(f"island {name} at {x:.2f} {y:.2f} is off the rows")
    farthest = max((distance(index, island) for index in members[island]), default=0.0)
    print(f"spare_plan: island {name:<7} at {x:8.2f} {y:7.2f}, {len(members[island]):4d} registers, farthest {farthest:5.1f} um")
print(f"spare_plan: {len(named)} islands, worst register {worst[0]:.1f} um ({worst[1]} to {worst[2]}), reach {reach} um")
if worst[0] > reach:
    fail(f"register {worst[1]} is {worst[0]:.1f} um from island {worst[2]}, over {reach} um")

# Write the plan
low_inputs = sum(count * len(pins) for _, _, count, pins in cells)
with open(options.plan, "w") as plan:
    plan.write(f"# Spare cell islands, generated by scripts/spare_plan.py, every register within {reach} um\n")
    plan.write("# cell KIND MASTER COUNT INPUTS (PIN=0 tied low, PIN=1 tied high, PIN=clock); island NAME X Y (um)\n")
    for kind, master, count, pins in cells:
        inputs = [f"{pin}=0" for pin in pins] + (["RESET_B=1", "CLK=clock"] if kind == "flop" else [])
        plan.write(f"cell\t{kind}\t{master}\t{count}\t{','.join(inputs)}\n")
    plan.write(f"cell\ttielo\tsg13g2_tielo\t{math.ceil(low_inputs / fanout_limit)}\t-\n")
    plan.write("cell\ttiehi\tsg13g2_tiehi\t1\t-\n")
    for name, island in named:
        plan.write(f"island\t{name}\t{candidates[island][0]:.2f}\t{candidates[island][1]:.2f}\n")
print(f"spare_plan: wrote {options.plan}")
