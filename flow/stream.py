# GDS stream of a level

import glob
import os
import re
import subprocess
import sys

import klayout.db as kdb

level = sys.argv[1]
final_dir = sys.argv[2] if len(sys.argv) > 2 else f"build/{level}/final"
def_path = f"{final_dir}/{level}.def"
gds_path = f"{final_dir}/{level}.gds"
lyt_path = f"{final_dir}/{level}.lyt"
sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

# Read the kit and level settings
settings = subprocess.run(
    ["tclsh"],
    input=f"""source flow/platform.tcl
set block_lefs {{}}
set block_gds {{}}
source flow/{level}/settings.tcl
puts $platform_dir
puts [concat [list $tech_lef] $cell_lefs $block_lefs]
puts $block_gds
puts [expr {{[info exists design] ? $design : "{level}"}}]
""",
    capture_output=True,
    text=True,
    check=True,
).stdout.splitlines()
platform_dir = settings[0]
lef_files = settings[1].split()
block_gds = settings[2].split()
design = settings[3]
cell_gds = sorted(glob.glob(f"{platform_dir}/gds/*.gds"))
(template,) = glob.glob(f"{platform_dir}/KLayout/*.lyt")
print(f"stream: {level} from {def_path} with {len(cell_gds)} cell libraries and {len(block_gds)} blocks")

# Write the technology with LEF paths from the DEF's folder
# KLayout finds the LEF files relative to the DEF, and drops the vias of a LEF that it cannot read
# with only a warning, so every via is checked after the merge.
generate_klayout_tech(template, lyt_path, lef_files, final_dir, [], True)

# Merge the cell layouts under the routed DEF
errors = merge_gds(kdb, lyt_path, "", def_path, design, " ".join(cell_gds + block_gds), "", gds_path)
if errors:
    sys.exit(f"stream: FAIL {errors} cells without a layout")

# Check the stream for cells and every via that the DEF places
placed_vias = set()
section = None
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if words and words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section:
            placed_vias.update(re.findall(r"\) (\w+)", line))
placed_vias -= {"RECT", "MASK"}
layout = kdb.Layout()
layout.read(gds_path)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: FAIL no top cell {design} in {gds_path}")
children = [layout.cell(index).name for index in top.each_child_cell()]
streamed_vias = {name[4:] for name in children if name.startswith("VIA_")}
cell_count = len([name for name in children if not name.startswith("VIA_")])
print(f"stream: {cell_count} cell masters, {len(streamed_vias)} of {len(placed_vias)} placed vias under {design}")
missing = sorted(placed_vias - streamed_vias)
if missing:
    sys.exit(f"stream: FAIL vias missing from the stream: {' '.join(missing)}")
if not cell_count:
    sys.exit("stream: FAIL the stream has no cells")
print(f"stream: wrote {gds_path}")
