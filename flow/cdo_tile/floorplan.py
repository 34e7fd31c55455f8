# Tile floorplan

import fnmatch
import math
import sys

from openroad import Design, Tech

netlist_path, tcl_path = sys.argv[1:3]
level = "cdo_tile"

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def tcl_list(name):
    return tcl(f"set {name}").split()


def tcl_float(name):
    return float(tcl(f"set {name}"))


# Load the kit and the settings
tcl("source flow/platform.tcl")
tcl(f"source flow/{level}/settings.tcl")
tech.readLef(tcl("set tech_lef"))
for lef in tcl_list("cell_lefs"):
    tech.readLef(lef)
design.readVerilog(netlist_path)
design.link(level)
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = db_tech.getDbUnitsPerMicron()
print(f"floorplan: {level} from {netlist_path}")

# Find the flops and their scan twins
twin_of = dict(zip(tcl_list("scan_twin")[0::2], tcl_list("scan_twin")[1::2]))
scan_area = {}
for plain, twin in twin_of.items():
    master = tech.getDB().findMaster(f"{twin}_ASAP7_75t_R")
    scan_area[plain] = master.getWidth() * master.getHeight() / dbu**2
smallest_scan_area = min(scan_area.values())


def counted_area(inst):
    master = inst.getMaster()
    kind = master.getName().split("_ASAP7")[0]
    if kind in scan_area:
        return smallest_scan_area
    return master.getWidth() * master.getHeight() / dbu**2


# Size the core from the netlist
# Every flop counts at the area of the smallest scan flop, since the swap comes after the floorplan.
instances = list(block.getInsts())
flops = [inst for inst in instances if inst.getMaster().getName().split("_ASAP7")[0] in scan_area]
cell_area = sum(counted_area(inst) for inst in instances)
utilization = tcl_float("core_utilization")
aspect = tcl_float("core_aspect")
core_area = cell_area / utilization
print(f"floorplan: {len(instances)} cells, {len(flops)} flops, {cell_area:.1f} um2 with scan flops")

# Snap the outline to whole rows and sites
# The core width follows from the area for each row count, and the count whose die is nearest the aspect ratio is taken.
site = None
for lib in tech.getDB().getLibs():
    site = site or lib.findSite(tcl("set site_name"))
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu
margin_rows = int(tcl("set core_margin_rows"))
margin_sites = int(tcl("set core_margin_sites"))


def outline(rows):
    sites = math.ceil(core_area / (rows * row_height) / site_width)
    die_aspect = (sites + 2 * margin_sites) * site_width / ((rows + 2 * margin_rows) * row_height)
    return abs(die_aspect - aspect), rows, sites


first_guess = int(math.sqrt(core_area / aspect) / row_height)
_, rows, sites = min(outline(count) for count in range(first_guess - 5, first_guess + 6))
core_height = rows * row_height
core_width = sites * site_width
margin_y = margin_rows * row_height
margin_x = margin_sites * site_width
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
print(
    f"floorplan: core {core_width:.3f} x {core_height:.3f} um ({rows} rows, {sites} sites), "
    f"{cell_area / (core_width * core_height):.1%} full, die {die_width:.3f} x {die_height:.3f} um"
)

# Make the rows and tracks here to read the pin tracks
die_box = f"0 0 {die_width:.3f} {die_height:.3f}"
core_box = f"{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}"
tcl(f"initialize_floorplan -site {site.getName()} -die_area {{{die_box}}} -core_area {{{core_box}}}")
tcl("source $tracks_tcl")

# Keep M6 pins clear of the M6 supply straps
# Each strap pair starts with a strap centred at the offset, and the second follows after the spacing.
strap_layer = tcl("set strap_h_layer")
strap_width = tcl_float("strap_h_width")
strap_spacing = tcl_float("strap_h_spacing")
strap_pitch = tcl_float("strap_h_pitch")
strap_offset = tcl_float("strap_h_offset")
strap_bands = []
centre = margin_y + strap_offset
while centre < margin_y + core_height:
    strap_bands.append((centre - strap_width / 2, centre + 1.5 * strap_width + strap_spacing))
    centre += strap_pitch


def clear_of_straps(layer, y):
    if layer.getName() != strap_layer:
        return True
    clearance = layer.getSpacing() + layer.getWidth() / 2
    return all(y < low * dbu - clearance or y > high * dbu + clearance for low, high in strap_bands)


# Collect pin slots on every other track of the pin layers
step = int(tcl("set pin_track_step"))
slots = []
for name in tcl_list("pin_layers"):
    layer = db_tech.findLayer(name)
    grid = block.findTrackGrid(layer)
    for y in grid.getGridY()[::step]:
        edge_clearance = layer.getPitch()
        if edge_clearance <= y <= die_height * dbu - edge_clearance and clear_of_straps(layer, y):
            slots.append((y, name))
slots.sort()


def spread(pins, low, high):
    free = [slot for slot in slots if low <= slot[0] / dbu <= high]
    if len(free) < len(pins):
        sys.exit(f"floorplan: {len(pins)} pins need more than the {len(free)} slots between {low:.2f} and {high:.2f} um")
    chosen = [free[int((index + 0.5) * len(free) / len(pins))] for index in range(len(pins))]
    return list(zip(pins, chosen))


# Find the ports by direction and clock
pin_edge = tcl("set pin_edge")
if pin_edge not in ("east", "west"):
    sys.exit(f"floorplan: pins go on the east or west edge, not {pin_edge}")
clock_ports = []
inputs = []
outputs = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    drives_clock_pins = any(iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms())
    if bterm.getIoType() == "INPUT" and drives_clock_pins:
        clock_ports.append(bterm.getName())
    elif bterm.getIoType() == "INPUT":
        inputs.append(bterm.getName())
    else:
        outputs.append(bterm.getName())
if len(clock_ports) != 1:
    sys.exit(f"floorplan: expected one clock port, found {clock_ports}")
print(f"floorplan: {len(inputs)} inputs, {len(outputs)} outputs, clock {clock_ports[0]}")


def edge_order(names, patterns):
    ranked = []
    for name in names:
        base, _, index = name.partition("[")
        rank = next((rank for rank, pattern in enumerate(patterns) if fnmatch.fnmatch(base, pattern)), None)
        if rank is None:
            sys.exit(f"floorplan: port {name} matches none of {patterns}")
        ranked.append((rank, base, int(index.rstrip("]") or 0), name))
    return [name for *_, name in sorted(ranked)]


# Spread the inputs over the south half of the pin edge and the outputs over the north half
# The clock pin takes the slot nearest the middle.
middle = die_height / 2
inputs = edge_order(inputs, tcl_list("input_pin_order"))
outputs = edge_order(outputs, tcl_list("output_pin_order"))
placements = spread(inputs, 0, middle - 0.5)
placements += spread(outputs, middle + 0.5, die_height)
centre_slot = min(slots, key=lambda slot: abs(slot[0] / dbu - middle))
placements.append((clock_ports[0], centre_slot))

# Write the floorplan script
lines = [
    "# Tile floorplan, written by flow/cdo_tile/floorplan.py",
    "",
    "# Die, core and rows",
    f"initialize_floorplan -site {site.getName()} -die_area {{{die_box}}} -core_area {{{core_box}}}",
    "",
    "# Routing tracks",
    "source $tracks_tcl",
    "",
    f"# Signal pins on the {pin_edge} edge",
]
for name, (y, layer_name) in placements:
    layer = db_tech.findLayer(layer_name)
    width = layer.getWidth() / dbu
    length = math.ceil(layer.getArea() / width / 0.002) * 0.002
    x = die_width - length / 2 if pin_edge == "east" else length / 2
    location = f"{x:.3f} {y / dbu:.3f}"
    size = f"{length:.3f} {width:.3f}"
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer_name} -location {{{location}}} -pin_size {{{size}}}")
with open(tcl_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"floorplan: wrote {tcl_path}")
