#!/usr/bin/env python3
# Small layouts for the Vt mix check

import os
import sys

out_dir = sys.argv[1]
units = 1000
row_height = 0.27
logic = ["INVx1", "BUFx2", "NAND2xp33", "DFFHQNx1"]
physical = ["TAPCELL_ASAP7_75t_R"] * 2 + ["FILLER_ASAP7_75t_R"] * 4 + ["DECAPx2_ASAP7_75t_R"] * 3


def write_layout(case, database, mix):
    # Place one row of logic cells per flavour and a row of physical cells
    components = []
    for row, (tag, count) in enumerate(mix.items()):
        for index in range(count):
            cell = f"{logic[index % len(logic)]}_ASAP7_75t_{tag}"
            components.append(f"    - {tag.lower()}{index} {cell} + PLACED ( {index * 1500} {row * round(row_height * units)} ) N ;")
    for index, cell in enumerate(physical):
        components.append(f"    - phys{index} {cell} + PLACED ( {index * 1500} {len(mix) * round(row_height * units)} ) N ;")
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cdo_tile ;",
        f"UNITS DISTANCE MICRONS {units} ;", "DIEAREA ( 0 0 ) ( 40000 2000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN", ""])
    os.makedirs(os.path.join(out_dir, case), exist_ok=True)
    with open(os.path.join(out_dir, case, f"{database}.def"), "w") as out:
        out.write(text)
    shares = ", ".join(f"{count} {tag}" for tag, count in mix.items())
    print(f"make_case: wrote {case}/{database}.def, {shares} and {len(physical)} taps, fill and decap")


# Write the good case, whose first database has too few RVT cells, which only the recovered one must have
write_layout("good", "first", {"R": 6, "L": 8, "SL": 6})
write_layout("good", "recovered", {"R": 10, "L": 6, "SL": 4})

# Write the bad case, with too many SLVT cells in both databases and too few RVT cells in the recovered one
# The bad case passes if the physical cells, which are all RVT, are counted as logic.
write_layout("bad", "first", {"R": 4, "L": 7, "SL": 9})
write_layout("bad", "recovered", {"R": 5, "L": 7, "SL": 8})

# Write the case whose first database is missing
write_layout("missing", "recovered", {"R": 10, "L": 6, "SL": 4})
missing = os.path.join(out_dir, "missing", "first.def")
if os.path.exists(missing):
    os.remove(missing)
print("make_case: left out missing/first.def")
