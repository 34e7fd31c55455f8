#!/usr/bin/env python3
# Hand-off folder of one level

import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
SPARE_HEADER = "instance,cell,x_um,y_um,orientation,group,region,use"


def views(level, build):
    final = os.path.join(build, level, "final")
    handoff = os.path.join(build, level, "handoff")
    rows = [
        (os.path.join(final, f"{level}.gds"), f"{level}.gds", "layout (GDS)", "all", "final stage, final/stream.log"),
        (os.path.join(handoff, f"{level}.lef"), f"{level}.lef", "abstract (LEF)", "all", "hand-off, handoff/handoff.log"),
        (os.path.join(handoff, f"{level}.v"), f"{level}.v", "netlist", "all", "final stage, final/final.log"),
    ]
    for corner in CORNERS:
        rows.append((os.path.join(handoff, f"{level}_{corner}.lib"), f"{level}_{corner}.lib", "timing view (Liberty)",
                     corner, f"hand-off, handoff/lib_{corner}.log"))
    for corner in CORNERS:
        rows.append((os.path.join(handoff, f"{level}_{corner}.spef"), f"{level}_{corner}.spef", "parasitics (SPEF)",
                     corner, "final stage, final/final.log; one extraction serves every corner"))
    for mode, log in (("func", "handoff.log"), ("shift", "handoff_shift.log")):
        rows.append((os.path.join(handoff, f"{level}_{mode}.sdc"), f"{level}_{mode}.sdc", "constraints (SDC)",
                     mode, f"hand-off, handoff/{log}"))
    rows.append((os.path.join(build, level, "vt_leakage", "vt_leakage.log"), f"{level}_vt_leakage.rpt",
                 "threshold mix and TT leakage", "TT", "vt-leakage check, vt_leakage/vt_leakage.log"))
    rows.append((os.path.join(build, level, "spare_cells", "spare_cells.csv"), f"{level}_spare_cells.csv",
                 "spare-cell list", "all", "spare-cells check, spare_cells/spare_cells.rpt"))
    return rows


def write_threshold_report(log_path, target):
    # Take the databases, the table and the leakage line from the check's log
    lines = open(log_path).read().splitlines()
    heads = [line for line in lines if line.startswith("vt_leakage: ") and " database " in line]
    starts = [index for index, line in enumerate(lines) if line.startswith("database ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("vt_leakage: TT leakage")]
    if not heads or len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0] or lines[-1] != "vt_leakage: PASS":
        sys.exit(f"handoff: FAIL {log_path} has no passing threshold table")
    with open(target, "w") as out:
        out.write("\n".join(heads + [""] + lines[starts[0]:ends[0] + 1]) + "\n")


def copy_spare_list(list_path, target):
    # Take the list only with its header and at least one cell
    lines = open(list_path).read().splitlines()
    if len(lines) < 2 or lines[0] != SPARE_HEADER:
        sys.exit(f"handoff: FAIL {list_path} has no spare cells under the header {SPARE_HEADER}")
    shutil.copyfile(list_path, target)


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("handoff: FAIL cannot read the commit")
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + (" with uncommitted changes" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check that every view is there before copying any
    rows = views(args.level, args.build)
    missing = [source for source, *_ in rows if not os.path.isfile(source)]
    if missing:
        sys.exit(f"handoff: FAIL {len(missing)} views of {args.level} are missing: {', '.join(missing)}")

    # Copy the views and list them
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    lines = [
        f"Hand-off views of {args.level}",
        f"Built from commit {commit()}, copied {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        f"{'file':<26} {'kind':<30} {'corner/mode':<12} {'sha256':<12}  made by",
    ]
    for source, name, kind, scope, origin in rows:
        target = os.path.join(args.out, name)
        if name.endswith("_vt_leakage.rpt"):
            write_threshold_report(source, target)
        elif name.endswith("_spare_cells.csv"):
            copy_spare_list(source, target)
        else:
            shutil.copyfile(source, target)
        digest = hashlib.sha256(open(target, "rb").read()).hexdigest()[:12]
        lines.append(f"{name:<26} {kind:<30} {scope:<12} {digest:<12}  {origin}")
        print(f"handoff: {args.level}: {name}")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff: {args.level}: {len(rows)} files and MANIFEST.txt in {args.out}")


if __name__ == "__main__":
    main()
