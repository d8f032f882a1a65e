# Floorplan regions, run by nextpnr-ecp5 --pre-place

# Tile columns run from 0 (left I/O) to 126 (right I/O), rows from 0 (top I/O) to 95 (bottom I/O). The top
# region takes in EBR row 22 for the sampler.
REGIONS = [
    ("top", (1, 1, 125, 23), ("pair_a.", "pair_b.", "sampler.")),
    ("left", (1, 24, 66, 94), ("core.lookup.", "trie_sram.")),
    ("right", (67, 24, 125, 94), ("core.meter.", "core.refill.", "meter_sram.")),
]

# Flip-flops per region as a share of its flip-flop sites
FILL_LIMIT = 0.6


def region_of(cell_name):
    for name, box, prefixes in REGIONS:
        if cell_name.startswith(prefixes):
            return name
    return None


def users_of(cell, port):
    found = []
    if port in cell.ports and cell.ports[port].net is not None:
        for user in cell.ports[port].net.users:
            found.append(user)
    return found


def is_carry(cell):
    return cell.type == "TRELLIS_COMB" and "MODE" in cell.params and cell.params["MODE"] == "CCU2"


# Group the cells that nextpnr places as one cluster (a carry chain, a wide LUT, a distributed RAM, or a LUT
# with the flip-flop on its output). A cluster whose flip-flops are constrained but whose first cell is free
# finds no legal site, so every group goes whole into one region.
parent = {}


def find(name):
    root = name
    while parent.setdefault(root, root) != root:
        root = parent[root]
    while parent[name] != root:
        parent[name], name = root, parent[name]
    return root


def join(first, second):
    parent[find(first)] = find(second)


for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB":
        for user in users_of(cell, "FCO"):
            if user.port == "FCI":
                join(cell_name, user.cell.name)
        for port in ("F", "OFX"):
            users = users_of(cell, port)
            for user in users:
                if user.port in ("FXA", "FXB"):
                    join(cell_name, user.cell.name)
                elif user.cell.type == "TRELLIS_FF" and user.port == "DI" and (is_carry(cell) or len(users) == 1):
                    join(cell_name, user.cell.name)
    for suffix in ("$DPRAM_COMB", "$RAMW_SLICE", "$RAMW_BLOCK"):
        if suffix in cell_name:
            join(cell_name, cell_name[:cell_name.index(suffix)] + "$DPRAM")

groups = {}
for name in list(parent):
    if name in ctx.cells:
        groups.setdefault(find(name), []).append(name)

# Place each group with its flip-flops, or leave it free when they belong to two regions
assignment = {}
split_groups = 0
grouped = set()
for members in groups.values():
    grouped.update(members)
    regions = {region_of(name) for name in members if ctx.cells[name].type == "TRELLIS_FF"} - {None}
    if len(regions) == 1:
        region = regions.pop()
        for name in members:
            assignment[name] = region
    elif len(regions) > 1:
        split_groups += 1

# Place the other flip-flops by their unit
for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and cell_name not in grouped:
        region = region_of(cell_name)
        if region is not None:
            assignment[cell_name] = region

# Count the flip-flop sites of each region
sites = {name: 0 for name, box, prefixes in REGIONS}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        for name, (x0, y0, x1, y1), prefixes in REGIONS:
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites[name] += 1

# Create the regions and constrain the cells
for name, (x0, y0, x1, y1), prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
for cell_name, region in sorted(assignment.items()):
    ctx.constrainCellToRegion(cell_name, region)

# Report each region and stop on an empty unit or an overfull region
problems = []
for name, box, prefixes in REGIONS:
    members = [cell_name for cell_name, region in assignment.items() if region == name]
    flip_flops = sum(1 for cell_name in members if ctx.cells[cell_name].type == "TRELLIS_FF")
    fill = flip_flops / max(sites[name], 1)
    print("floorplan: region %s, %d cells (%d flip-flops, %.0f%% of %d sites)"
          % (name, len(members), flip_flops, 100 * fill, sites[name]))
    for prefix in prefixes:
        if not any(cell_name.startswith(prefix) for cell_name in members):
            problems.append("no cell matches %s in region %s" % (prefix, name))
    if fill > FILL_LIMIT:
        problems.append("region %s is %.0f%% full, more than %.0f%%" % (name, 100 * fill, 100 * FILL_LIMIT))

free = 0
for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and cell_name not in assignment:
        free += 1
print("floorplan: %d flip-flops of other units left free, %d clusters split between regions left free"
      % (free, split_groups))
if problems:
    raise SystemExit("floorplan: " + "; ".join(problems))
