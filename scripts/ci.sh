#!/usr/bin/env bash
# Continuous integration steps
THREADS=${THREADS:-4}
CORES=${CI_CORES:-12}
run_name=ci
# The tile stops at placement here, so the top takes the placed tile's views
export TILE_VIEW_STAGE=place
source "$(dirname "$0")/steps.sh"

step "model tests" python3 -m pytest -q model/test_model.py

step "patches of eco/ on a copy of the sources" make eco-sources

step "lock and design of cdo_tile_fast" signoff_step build/ci/tile_fast_lock.log \
    signoff/cdo_tile_fast.toml --only lock,design --out build/signoff/ci_tile_fast_lock -j "$CORES"
step "lock and design of cdo_top_fast" signoff_step build/ci/top_fast_lock.log \
    signoff/cdo_top_fast.toml --only lock,design --out build/signoff/ci_top_fast_lock -j "$CORES"

step "bench, coverage and mutants of cdo_top" signoff_step build/ci/top_function.log \
    signoff/cdo_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function -j "$CORES"

step "synthesis, placement and checks of cdo_tile" make ci-flow THREADS="$THREADS"

step "hold cell report on its cases" make hold-cells-cases THREADS="$THREADS"
step "spare cell check on its cases" make spare-cells-cases THREADS="$THREADS"
step "spare flop clock filter on its cases" make spare-clocks-cases

step "scan shift and four-state runs of cdo_tile" make scan-shift-cdo_tile four-state-cdo_tile THREADS="$THREADS"

step "early sign-off of the placed cdo_tile" signoff_step build/ci/tile_early.log \
    signoff/cdo_tile.toml --early build/cdo_tile/place/cdo_tile.def --out build/signoff/ci_tile_early -j "$CORES"

step "tile views and synthesis of cdo_top" make tile-views build/cdo_top/synth/synth.v THREADS="$THREADS"

step "floorplan of cdo_top and its supply feed points" make cdo_top-floorplan THREADS="$THREADS"
step "feed points of cdo_top against the committed copy" signoff_step build/ci/top_sources.log \
    signoff/cdo_top.toml --only rebuilt --out build/signoff/ci_top_sources -j "$CORES"

step "early sign-off of the synthesized cdo_top" signoff_step build/ci/top_early.log \
    signoff/cdo_top.toml --early build/cdo_top/synth/synth.v --out build/signoff/ci_top_early -j "$CORES"

summarize
