#!/usr/bin/env bash
# Sign-off of every level
THREADS=${THREADS:-4}
CORES=${SIGNOFF_CORES:-12}
run_name=signoff
source "$(dirname "$0")/steps.sh"

# Build the tile to GDS with its views, and sign it off
step "cdo_tile to GDS and its views" make cdo_tile-final tile-handoff tile-views THREADS="$THREADS"
step "sign-off of cdo_tile" signoff_step build/signoff/cdo_tile.log \
    signoff/cdo_tile.toml --out build/signoff/cdo_tile -j "$CORES" --record
step "slack of the first closed cdo_tile" signoff_step build/signoff/cdo_tile_first.log \
    signoff/cdo_tile.toml --only slack -D stage=route --out build/signoff/cdo_tile_first -j "$CORES"

# Build the top to GDS on the routed tile's views, and sign it off
# The whole runs go one after the other, since each needs up to 36 GB.
step "cdo_top to GDS and its views" make cdo_top-final top-handoff THREADS="$THREADS"
step "sign-off of cdo_top" signoff_step build/signoff/cdo_top.log \
    signoff/cdo_top.toml --out build/signoff/cdo_top -j "$CORES" --record
step "slack of the first closed cdo_top" signoff_step build/signoff/cdo_top_first.log \
    signoff/cdo_top.toml --only slack -D stage=route --out build/signoff/cdo_top_first -j "$CORES"

# Run the project's own checks
step "floorplan and scan targets" make check-floorplan check-floorplan-cdo_top THREADS="$THREADS"
step "scan shift and four-state runs" make scan-shift four-state THREADS="$THREADS"
step "threshold mix and leakage" make vt-leakage-cdo_tile vt-leakage-cdo_top THREADS="$THREADS"
step "clock arrival at the port registers" make port-clocks-cdo_tile port-clocks-cdo_top THREADS="$THREADS"
step "hold cells by what they fix" make hold-cells-cdo_tile hold-cells-cdo_top THREADS="$THREADS"
step "spare cells by kind and region" make spare-cells-cdo_tile spare-cells-cdo_top THREADS="$THREADS"
step "flat timing of the engine" make flat-timing THREADS="$THREADS"

# Build the 1.1 GHz grade in the 1.0 GHz grade's outlines, and sign it off
step "cdo_tile_fast to GDS and its views" make cdo_tile_fast-final tile-fast-handoff tile-views-fast THREADS="$THREADS"
step "sign-off of cdo_tile_fast" signoff_step build/signoff/cdo_tile_fast.log \
    signoff/cdo_tile_fast.toml --out build/signoff/cdo_tile_fast -j "$CORES" --record
step "slack of the first closed cdo_tile_fast" signoff_step build/signoff/cdo_tile_fast_first.log \
    signoff/cdo_tile_fast.toml --only slack -D stage=route --out build/signoff/cdo_tile_fast_first -j "$CORES"
step "cdo_top_fast to GDS and its views" make cdo_top_fast-final top-fast-handoff THREADS="$THREADS"
step "sign-off of cdo_top_fast" signoff_step build/signoff/cdo_top_fast.log \
    signoff/cdo_top_fast.toml --out build/signoff/cdo_top_fast -j "$CORES" --record
step "slack of the first closed cdo_top_fast" signoff_step build/signoff/cdo_top_fast_first.log \
    signoff/cdo_top_fast.toml --only slack -D stage=route --out build/signoff/cdo_top_fast_first -j "$CORES"
step "project checks on the 1.1 GHz grade" make fast-checks THREADS="$THREADS"
step "worst paths by pipeline stage of both grades" make stage-paths THREADS="$THREADS"

# Collect the hand-off views of both grades
step "hand-off folders" make handoff THREADS="$THREADS"

summarize
