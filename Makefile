# Erromango-CDO build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS FLOW_HOME PLATFORM_DIR

include tools/tools.mk

# Sources
TILE_RTL ?= rtl/cdo_pkg.sv rtl/cdo_clock_gate.sv $(sort $(wildcard rtl/cdo_tile*.sv))
TOP_RTL ?= rtl/cdo_pkg.sv $(filter-out rtl/cdo_pkg.sv rtl/cdo_tile%,$(sort $(wildcard rtl/cdo_*.sv)))

# Patched sources of the top
# The top's RTL, testbench and four-state changes since release 1.2 are patches in eco/, applied in this order to
# a copy in build/eco/src: release 1.3's, then the register port mend of release 1.5. A file that no patch
# touches is read from its own place. Both grades' tops are built from the copy.
ECO := $(BUILD)/eco
ECO_PATCHES := $(addprefix eco/,rtl.patch tb.patch four_state.patch reg_port_rtl.patch reg_port_tb.patch reg_port_four_state.patch)
ECO_CHANGED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES))
ECO_COPIED := rtl tb model tests/four_state
eco_source = $(if $(filter $(1),$(ECO_CHANGED)),$(ECO)/src/$(1),$(1))
ECO_TOP_RTL := $(foreach file,$(TOP_RTL),$(call eco_source,$(file)))
.PHONY: eco-sources
eco-sources: $(ECO)/src/applied

$(ECO)/src/inputs.sha: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO)/src/applied: $(ECO)/src/inputs.sha
	@echo "== patches of eco/ on a copy of $(ECO_COPIED)"
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/model $(@D)/tests
	cp -r --parents $(ECO_COPIED) $(@D)
	for patch in $(ECO_PATCHES); do echo "== $$patch"; patch -d $(@D) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# Levels with a layout flow
# A level is a module at one grade. The 1.1 GHz grade's levels are the same modules, closed at a shorter clock
# in the 1.0 GHz grade's outlines, each with its own settings and constraints. The top of each grade takes the
# tile of its grade.
LAYOUT_LEVELS := $(patsubst flow/%/settings.tcl,%,$(wildcard flow/*/settings.tcl))
TILE_LEVELS := cdo_tile cdo_tile_fast
cdo_tile_DESIGN := cdo_tile
cdo_top_DESIGN := cdo_top
cdo_tile_fast_DESIGN := cdo_tile
cdo_top_fast_DESIGN := cdo_top
cdo_top_TILE := cdo_tile
cdo_top_fast_TILE := cdo_tile_fast
cdo_tile_RTL := $(TILE_RTL)
cdo_tile_fast_RTL := $(TILE_RTL)
cdo_top_RTL := $(ECO_TOP_RTL)
cdo_top_fast_RTL := $(ECO_TOP_RTL)
cdo_top_SOURCE_DEPS := $(ECO)/src/applied
cdo_top_fast_SOURCE_DEPS := $(ECO)/src/applied

TILE := $(BUILD)/cdo_tile
TOP := $(BUILD)/cdo_top
tile_views = $(addprefix $(BUILD)/$(1)/views/$(1),.lef _SS.lib _TT.lib _FF.lib)
TILE_VIEWS := $(call tile_views,cdo_tile)

all: synth $(foreach level,$(LAYOUT_LEVELS),$(level)-place) tile-views
.PHONY: all synth tile-views tile-handoff equivalence checks check-floorplan ci-flow clean FORCE
FORCE:

# Input stamps
# A stamp holds a hash of a stage's input files and settings. It is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
# A top takes its tile as a hardened block, through the tile's slow-corner timing view. The drain merge's row
# chain is kept, so that each row's two tiles are merged beside the row and one drain bus runs up the spine.
# Left free, synthesis balanced the chain into a tree across rows.
# Arguments: output folder, module, sources, constraints, tile level or nothing, and other inputs.
TOP_KEEP_NETS := u_drain_merge.chain*
synth: $(TILE)/synth/synth.v $(TOP)/synth/synth.v

define synth_level
$(1)/inputs.sha: $(filter-out $(ECO)/%,$(3)) $(4) $(if $(5),$(BUILD)/$(5)/views/$(5)_SS.lib) tools/synth.tcl flow/platform.tcl $(6) FORCE
	$$(call stamp,$(filter $(ECO)/%,$(3)) $$(filter-out FORCE,$$^),$(SYNTH_CMD) threads=$(THREADS)$(if $(5), keep=$(TOP_KEEP_NETS)))

$(1)/synth.v: $(1)/inputs.sha
	@echo "== synthesis of $(2) for $(1) (log $$(@D)/synth.log)"
	rm -rf $$(@D)/stages
	$(if $(5),SYNTH_BLOCK_LIBS=$(BUILD)/$(5)/views/$(5)_SS.lib SYNTH_KEEP_NETS='$(TOP_KEEP_NETS)') \
	    $(SYNTH_CMD) $(2) $$(@D) $(4) $(3) 2>&1 | tee $$(@D)/synth.log
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call synth_level,$(BUILD)/$(level)/synth,$($(level)_DESIGN),$($(level)_RTL),constraints/$(level)/func.sdc,$($(level)_TILE),$($(level)_SOURCE_DEPS))))

# Layout stages
# Each stage starts from the database that the stage before it saved, and saves its own as .odb and DEF.
# A level's settings live in flow/LEVEL/ and its hooks in flow/MODULE/. A level whose folder holds floorplan.py
# gets its floorplan script written from the synthesized netlist first. The 1.1 GHz grade's levels take the
# 1.0 GHz grade's floorplan scripts, and its top writes only its held cells from its own netlist.
FLOW_COMMON := flow/platform.tcl flow/stages/level.tcl flow/stages/common.tcl $(wildcard flow/scan/*.tcl)
$(foreach level,$(LAYOUT_LEVELS),$(eval $(level)_FLOW_FILES := $(sort $(wildcard flow/$(level)/* flow/$($(level)_DESIGN)/*))))
$(foreach level,cdo_top cdo_top_fast,$(eval $(level)_LAYOUT_DEPS := $(call tile_views,$($(level)_TILE))))
$(foreach level,cdo_top cdo_top_fast,$(eval $(level)_GDS_DEPS := $(BUILD)/$($(level)_TILE)/final/$($(level)_TILE).gds))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(level)_FLOORPLAN_PY := $(wildcard flow/$(level)/floorplan.py)))
cdo_tile_fast_FLOORPLAN_DEPS := $(TILE)/floorplan/floorplan.tcl
cdo_top_fast_FLOORPLAN_DEPS := $(TOP)/floorplan/floorplan.tcl
cdo_top_fast_FLOORPLAN_PY := flow/cdo_top/floorplan.py
cdo_top_fast_FLOORPLAN_ARGS := --held-only
$(TILE)/floorplan/floorplan.tcl: $(TILE)/floorplan/cdo_tile.odb ;
$(TOP)/floorplan/floorplan.tcl: $(TOP)/floorplan/cdo_top.odb ;

# The stages from the clock tree on time every repair corner in one session, and run the router's own
# settings for the stage from ROUTER_HOOKS.
ROUTER_HOOKS ?= tools/hooks
PYTHON_EXE ?= python3
export ROUTER_HOOKS

# The routed stages read wires that OpenROAD extracts from their DEF, as sign-off does (flow/stages/extract.tcl).
EXTRACT_CMD := openroad -exit -no_splash -no_init -threads 1
export EXTRACT_CMD
FLOW_CORNERS := flow/platform.tcl flow/stages/level.tcl flow/stages/corners.tcl flow/stages/ports.tcl flow/stages/port_registers.tcl flow/stages/port_buffers.tcl $(wildcard $(ROUTER_HOOKS)/*.tcl)

define layout_level
$(1)-floorplan: $(BUILD)/$(1)/floorplan/$(1).odb
$(1)-place: $(BUILD)/$(1)/place/$(1).odb $(BUILD)/$(1)/place/$(1).png
.PHONY: $(1)-floorplan $(1)-place

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/synth.v flow/stages/floorplan.tcl $(FLOW_COMMON) \
    $$($(1)_FLOW_FILES) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) $$($(1)_FLOORPLAN_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/inputs.sha
	@echo "== floorplan of $(1) (log $$(@D)/floorplan.log)"
	if [ -f "$$($(1)_FLOORPLAN_PY)" ]; then \
	    FLOORPLAN_LEVEL=$(1) openroad -python -exit -no_splash $$($(1)_FLOORPLAN_PY) $(BUILD)/$(1)/synth/synth.v $$(@D)/floorplan.tcl \
	        $$($(1)_FLOORPLAN_ARGS) > $$(@D)/floorplan_script.log 2>&1 || { tail -20 $$(@D)/floorplan_script.log; exit 1; }; \
	    grep '^floorplan:' $$(@D)/floorplan_script.log; \
	fi
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/floorplan.tcl 2>&1 | tee $$(@D)/floorplan.log

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).odb flow/stages/place.tcl flow/stages/spares.tcl $(FLOW_COMMON) \
    $$($(1)_FLOW_FILES) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/inputs.sha
	@echo "== placement of $(1) (log $$(@D)/place.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/place.tcl 2>&1 | tee $$(@D)/place.log

$(1)-cts: $(BUILD)/$(1)/cts/$(1).odb
$(1)-route: $(BUILD)/$(1)/route/$(1).odb
$(1)-recover: $(BUILD)/$(1)/recover/$(1).odb
$(1)-final: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).png \
    $(BUILD)/$(1)/final/port_slack_SS.rpt $(BUILD)/$(1)/final/port_slack_FF.rpt
.PHONY: $(1)-cts $(1)-route $(1)-recover $(1)-final

$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/$(1).odb flow/stages/cts.tcl $(FLOW_CORNERS) $(wildcard flow/scan/*.tcl) \
    $$($(1)_FLOW_FILES) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/cts/$(1).odb: $(BUILD)/$(1)/cts/inputs.sha
	@echo "== clock tree of $(1) (log $$(@D)/cts.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/cts.tcl 2>&1 | tee $$(@D)/cts.log

# Routing stops after global routing, with its database saved, if overflow is left or setup is short.
$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/cts/$(1).odb flow/stages/route.tcl $(FLOW_CORNERS) \
    $$($(1)_FLOW_FILES) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/route/inputs.sha
	@echo "== routing of $(1) (log $$(@D)/route.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/route.tcl 2>&1 | tee $$(@D)/route.log

# The route stays the first closed database. Recovery reads it, moves cells with setup slack to a higher
# threshold and saves a database of its own, which the final layout starts from.
$(BUILD)/$(1)/recover/inputs.sha: $(BUILD)/$(1)/route/$(1).odb flow/stages/recover.tcl flow/stages/extract.tcl $(FLOW_CORNERS) \
    $$($(1)_FLOW_FILES) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD) $(EXTRACT_CMD))

$(BUILD)/$(1)/recover/$(1).odb: $(BUILD)/$(1)/recover/inputs.sha
	@echo "== threshold recovery of $(1) (log $$(@D)/recover.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/recover.tcl 2>&1 | tee $$(@D)/recover.log

$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/recover/$(1).odb flow/stages/finish.tcl flow/stages/extract.tcl $(FLOW_CORNERS) \
    $$($(1)_FLOW_FILES) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD) $(EXTRACT_CMD))

$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/final/inputs.sha
	@echo "== final layout of $(1) (log $$(@D)/final.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/finish.tcl 2>&1 | tee $$(@D)/final.log

# Port slack of the final layout in sign-off's timer, one corner a session
# The router times an output delay's reference register like a capturing register, from its early arrival at
# setup and its late arrival at hold, with common-path credit. Sign-off's timer takes the late arrival at setup
# and the early one at hold. On release 1.0's layouts, with the same wires, the router read output ports 15 to
# 35 ps worse than sign-off's timer.
$(BUILD)/$(1)/final/port_slack_%.rpt: $(BUILD)/$(1)/final/$(1).odb scripts/port_slack.tcl flow/stages/ports.tcl
	@echo "== port slack of $(1) at $$* (log $$(@D)/port_slack_$$*.log)"
	LEVEL=$(1) CORNER=$$* $$(OPENROAD_CMD) scripts/port_slack.tcl 2>&1 | tee $$(@D)/port_slack_$$*.log

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb flow/stream.py flow/platform.tcl flow/$(1)/settings.tcl $$($(1)_GDS_DEPS)
	@echo "== GDS of $(1) (log $$(@D)/stream.log)"
	$(PYTHON_EXE) flow/stream.py $(1) 2>&1 | tee $$(@D)/stream.log

$(BUILD)/$(1)/%/$(1).png: $(BUILD)/$(1)/%/$(1).odb flow/picture.tcl
	@echo "== picture of $$(@D)/$(1).def"
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(@D)/$(1).def PICTURE_PNG=$$@ \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $$(@D)/picture.log 2>&1
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Tile views for the top
# A top takes the hand-off views of its routed tile. CI, which stops the tile at placement, sets
# TILE_VIEW_STAGE=place and takes views of the placed tile instead. Each view is written in a session of its own,
# and the timing views from constraints without a driving cell. The stage is part of the views' stamp, so that
# views of one stage are never taken for the other's.
TILE_VIEW_STAGE ?= final
tile-views: $(TILE_VIEWS)
tile-views-fast: $(call tile_views,cdo_tile_fast)
.PHONY: tile-views-fast

ifeq ($(TILE_VIEW_STAGE),final)
define tile_views_level
$(BUILD)/$(1)/views/inputs.sha: $(subst /views/,/handoff/,$(call tile_views,$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),final)

$(call tile_views,$(1)) &: $(BUILD)/$(1)/views/inputs.sha
	@echo "== routed views of $(1) for the top"
	cp $(subst /views/,/handoff/,$(call tile_views,$(1))) $$(@D)
endef
else
define tile_views_level
$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/place/$(1).odb constraints/$(1)/func.sdc flow/stages/abstract.tcl flow/stages/timing_model.tcl \
    $(FLOW_COMMON) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),place $(ROUTER_CMD))

$(BUILD)/$(1)/views/views.sdc: $(BUILD)/$(1)/views/inputs.sha
	grep -v '^set_driving_cell' constraints/$(1)/func.sdc > $$@

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/views.sdc
	@echo "== abstract of $(1)"
	LEVEL=$(1) VIEW_STAGE=place $(ROUTER_CMD) flow/stages/abstract.tcl 2>&1 | tee $$(@D)/lef.log

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views/views.sdc
	@echo "== timing view of $(1) at $$*"
	LEVEL=$(1) CORNER=$$* VIEW_STAGE=place $(ROUTER_CMD) flow/stages/timing_model.tcl 2>&1 | tee $$(@D)/lib_$$*.log
endef
endif
$(foreach level,$(TILE_LEVELS),$(eval $(call tile_views_level,$(level))))

# Worst paths by pipeline stage
# A reading of each grade's layouts at SS in function mode, with the cells of each worst path by flavour. The
# 1.0 GHz grade's final layouts are also read at 0.909 ns. The cases of tests/cases/stage_paths_bad run first: the
# good tile must print its groups, and the bad tile, a missing DEF and an untimed tile must end with status 2.
STAGE_CASE := tests/cases/stage_paths_bad
STAGE_READINGS := cdo_tile_fast/place cdo_tile_fast/final cdo_top_fast/final cdo_tile/final_909 cdo_top/final_909
stage-paths: $(foreach reading,$(STAGE_READINGS),$(BUILD)/$(dir $(reading))stage_paths/$(notdir $(reading)).rpt)
.PHONY: stage-paths

$(BUILD)/stage_paths/cases.passed: scripts/stage_paths.tcl scripts/check_layout.tcl flow/platform.tcl flow/cdo_tile/settings.tcl \
    $(wildcard $(STAGE_CASE)/*)
	@echo "== stage path report on the cases of $(STAGE_CASE)"
	rm -f $@
	python3 $(STAGE_CASE)/make_case.py $(@D)/case
	LEVEL=cdo_tile STAGE_SDC=$(@D)/case/tile.sdc STAGE_DEF=$(@D)/case/good/tile.def STAGE_OUT=$(@D)/case/good.rpt \
	    $(OPENROAD_CMD) scripts/stage_paths.tcl > $(@D)/case/good.log 2>&1 || { cat $(@D)/case/good.log; exit 1; }
	$(call expect_lines,$(@D)/case/good.log $(@D)/case/good.rpt,$(STAGE_CASE)/expected_good.txt)
	@echo "the good case passed"
	$(call expect_status_2,LEVEL=cdo_tile STAGE_SDC=$(@D)/case/tile.sdc STAGE_DEF=$(@D)/case/bad/tile.def STAGE_OUT=$(@D)/case/bad.rpt \
	    $(OPENROAD_CMD) scripts/stage_paths.tcl,$(@D)/case/bad.log,$(STAGE_CASE)/expected.txt,stage path report on the bad case,the bad case)
	$(call expect_status_2,LEVEL=cdo_tile STAGE_SDC=$(@D)/case/tile.sdc STAGE_DEF=$(@D)/case/missing/tile.def STAGE_OUT=$(@D)/case/missing.rpt \
	    $(OPENROAD_CMD) scripts/stage_paths.tcl,$(@D)/case/missing.log,$(STAGE_CASE)/expected_missing.txt,stage path report on the missing case,the missing case)
	$(call expect_status_2,LEVEL=cdo_tile STAGE_SDC=$(@D)/case/untimed.sdc STAGE_DEF=$(@D)/case/good/tile.def STAGE_OUT=$(@D)/case/untimed.rpt \
	    $(OPENROAD_CMD) scripts/stage_paths.tcl,$(@D)/case/untimed.log,$(STAGE_CASE)/expected_untimed.txt,stage path report on the untimed case,the untimed case)
	touch $@

# Arguments: level, reading (place, final or final_909), and its stage
define stage_reading
$(BUILD)/$(1)/stage_paths/$(2).rpt: $(BUILD)/$(1)/$(3)/$(1).def scripts/stage_paths.tcl $(BUILD)/stage_paths/cases.passed
	@echo "== worst paths by stage of $(1), $(2) (log $$(@D)/$(2).log)"
	mkdir -p $$(@D)
	LEVEL=$(1) STAGE_DEF=$$< $(if $(filter final%,$(2)),STAGE_SPEF=$(BUILD)/$(1)/final/$(1).spef) \
	    $(if $(filter %_909,$(2)),STAGE_PERIOD_PS=909) STAGE_OUT=$$@ $$(OPENROAD_CMD) scripts/stage_paths.tcl \
	    > $$(@D)/$(2).log 2>&1 || { cat $$(@D)/$(2).log; exit 1; }
	cat $$@
endef
$(foreach reading,$(STAGE_READINGS),$(eval $(call stage_reading,$(patsubst %/,%,$(dir $(reading))),$(notdir $(reading)),$(firstword $(subst _, ,$(notdir $(reading)))))))

# Supply feed points of the top
# The power grid script writes them at the floorplan. Sign-off reads the committed copy and fails while it
# differs from the one just written, so copy it after every change of the die.
power-sources: $(TOP)/floorplan/cdo_top.odb
	cp $(TOP)/floorplan/power_sources.toml signoff/cdo_top_sources.toml
.PHONY: power-sources

# Hand-off views of each routed level
# The kit has one set of extraction rules, so the parasitics of every corner are the same extraction. The
# timing views come from constraints without a driving cell, each in a session of its own.
define handoff_level
$(2)_HANDOFF := $$(addprefix $(BUILD)/$(1)/handoff/$(1),.lef _func.sdc _shift.sdc .v _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef)
$(3): $$($(2)_HANDOFF)
.PHONY: $(3)

$(BUILD)/$(1)/handoff/inputs.sha: $(BUILD)/$(1)/final/$(1).odb constraints/$(1)/func.sdc constraints/$(1)/shift.sdc flow/stages/handoff.tcl \
    flow/stages/handoff_model.tcl $(FLOW_COMMON) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef $$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/handoff/model.sdc: $(BUILD)/$(1)/handoff/inputs.sha
	grep -v '^set_driving_cell' constraints/$(1)/func.sdc > $$@

$(BUILD)/$(1)/handoff/$(1).lef $(BUILD)/$(1)/handoff/$(1)_func.sdc &: $(BUILD)/$(1)/handoff/inputs.sha
	@echo "== hand-off abstract and function mode constraints of $(1)"
	LEVEL=$(1) MODE=func $(ROUTER_CMD) flow/stages/handoff.tcl 2>&1 | tee $$(@D)/handoff.log

$(BUILD)/$(1)/handoff/$(1)_shift.sdc: $(BUILD)/$(1)/handoff/inputs.sha
	@echo "== hand-off shift mode constraints of $(1)"
	LEVEL=$(1) MODE=shift $(ROUTER_CMD) flow/stages/handoff.tcl 2>&1 | tee $$(@D)/handoff_shift.log

$(BUILD)/$(1)/handoff/$(1)_%.lib: $(BUILD)/$(1)/handoff/model.sdc
	@echo "== hand-off timing view of $(1) at $$*"
	LEVEL=$(1) CORNER=$$* $(ROUTER_CMD) flow/stages/handoff_model.tcl 2>&1 | tee $$(@D)/lib_$$*.log

$(BUILD)/$(1)/handoff/$(1).v: $(BUILD)/$(1)/handoff/inputs.sha
	cp $(BUILD)/$(1)/final/$(1).v $$@

$(BUILD)/$(1)/handoff/$(1)_%.spef: $(BUILD)/$(1)/handoff/inputs.sha
	cp $(BUILD)/$(1)/final/$(1).spef $$@
endef
$(eval $(call handoff_level,cdo_tile,TILE,tile-handoff))
$(eval $(call handoff_level,cdo_top,TOP,top-handoff))
$(eval $(call handoff_level,cdo_tile_fast,TILE_FAST,tile-fast-handoff))
$(eval $(call handoff_level,cdo_top_fast,TOP_FAST,top-fast-handoff))

# Hand-off folder of each level
# It takes the final GDS, every hand-off view and the threshold report, and lists them with their corner or
# mode, origin and checksum in MANIFEST.txt.
HANDOFF := $(BUILD)/handoff
handoff: $(foreach level,cdo_tile cdo_top cdo_tile_fast cdo_top_fast,$(HANDOFF)/$(level)/MANIFEST.txt)
.PHONY: handoff

define handoff_folder
$(HANDOFF)/$(1)/MANIFEST.txt: $$($(2)_HANDOFF) $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/vt_leakage/passed \
    $(BUILD)/$(1)/spare_cells/spare_cells.rpt scripts/handoff.py
	python3 scripts/handoff.py --level $(1) --build $(BUILD) --out $$(@D)
endef
$(eval $(call handoff_folder,cdo_tile,TILE))
$(eval $(call handoff_folder,cdo_top,TOP))
$(eval $(call handoff_folder,cdo_tile_fast,TILE_FAST))
$(eval $(call handoff_folder,cdo_top_fast,TOP_FAST))

# Equivalence of the tile's netlists with its RTL
# The placed netlist has stitched chains, so it is proved with scan_en low and without the scan outputs.
equivalence: $(TILE)/equivalence/synth/passed $(TILE)/equivalence/place/passed

$(TILE)/equivalence/synth/inputs.sha: $(TILE)/synth/synth.v $(TILE_RTL) tools/equiv.sh FORCE
	$(call stamp,$(filter-out FORCE,$^),$(EQUIV_CMD))

$(TILE)/equivalence/synth/passed: $(TILE)/equivalence/synth/inputs.sha
	@echo "== equivalence of the synthesized cdo_tile with its RTL (log $(@D)/equivalence.log)"
	rm -f $@
	$(EQUIV_CMD) cdo_tile $(@D) $(TILE)/synth/synth.v $(TILE)/synth/stages clk $(TILE_RTL) 2>&1 | tee $(@D)/equivalence.log
	touch $@

$(TILE)/equivalence/place/inputs.sha: $(TILE)/place/cdo_tile.odb $(TILE_RTL) tools/equiv.sh FORCE
	$(call stamp,$(TILE)/place/cdo_tile.v $(filter-out FORCE $(TILE)/place/cdo_tile.odb,$^),$(EQUIV_CMD))

$(TILE)/equivalence/place/passed: $(TILE)/equivalence/place/inputs.sha
	@echo "== equivalence of the placed cdo_tile with its RTL (log $(@D)/equivalence.log)"
	rm -f $@
	EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS="scan_en: 0" \
	    $(EQUIV_CMD) cdo_tile $(@D) $(TILE)/place/cdo_tile.v none clk $(TILE_RTL) 2>&1 | tee $(@D)/equivalence.log
	touch $@

# Flow checks on the placed tile
checks: $(TILE)/checks/flow.passed $(TILE)/checks/floorplan.passed

$(TILE)/checks/flow.sha: $(TILE)/place/cdo_tile.odb flow/stages/checks.tcl flow/stages/spare_clocks.tcl $(FLOW_COMMON) \
    $(wildcard flow/cdo_tile/*) $(wildcard constraints/cdo_tile/*.sdc) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ROUTER_CMD))

$(TILE)/checks/flow.passed: $(TILE)/checks/flow.sha $(TILE)/spare_clocks/cases.passed
	rm -f $@
	for sdc in $(wildcard constraints/cdo_tile/*.sdc); do \
	    mode=$$(basename $$sdc .sdc); \
	    echo "== flow checks of cdo_tile in $$mode mode (log $(@D)/flow_$$mode.log)"; \
	    LEVEL=cdo_tile CHECK_STAGE=place CHECK_SDC=$$sdc $(ROUTER_CMD) flow/stages/checks.tcl 2>&1 | tee $(@D)/flow_$$mode.log; \
	done
	touch $@

# Spare flop clock filter of the flow checks
# The filter runs in plain tclsh on the saved reports of tests/cases/spare_clocks. Each line of expected.txt
# begins with the case it belongs to. The good case must print its lines and pass, and each bad case must fail
# with its own.
SPARE_CLOCK_CASE := tests/cases/spare_clocks
SPARE_CLOCK_BAD_CASES := other_register nested_name count_mismatch unconstrained_endpoint
.PHONY: spare-clocks-cases
spare-clocks-cases: $(TILE)/spare_clocks/cases.passed

$(TILE)/spare_clocks/cases.sha: flow/stages/spare_clocks.tcl $(wildcard $(SPARE_CLOCK_CASE)/*) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TILE)/spare_clocks/cases.passed: $(TILE)/spare_clocks/cases.sha
	@echo "== spare flop clock filter on the cases of $(SPARE_CLOCK_CASE)"
	rm -rf $@ $(@D)/case
	mkdir -p $(@D)/case
	for case in good $(SPARE_CLOCK_BAD_CASES); do \
	    sed -n "s/^$$case //p" $(SPARE_CLOCK_CASE)/expected.txt > $(@D)/case/expected_$$case.txt; \
	    [ -s $(@D)/case/expected_$$case.txt ] || { echo "expected.txt has no line for the case $$case"; exit 1; }; \
	done
	@echo "== spare flop clock filter on the good case"
	tclsh $(SPARE_CLOCK_CASE)/check_report.tcl $(SPARE_CLOCK_CASE)/good.rpt > $(@D)/case/good.log 2>&1 \
	    || { cat $(@D)/case/good.log; exit 1; }
	cat $(@D)/case/good.log
	$(call expect_lines,$(@D)/case/good.log,$(@D)/case/expected_good.txt,-x)
	@echo "the good case passed"
	for case in $(SPARE_CLOCK_BAD_CASES); do \
	    echo "== spare flop clock filter on the bad case $$case"; \
	    $(call expect_failure,tclsh $(SPARE_CLOCK_CASE)/check_report.tcl $(SPARE_CLOCK_CASE)/$$case.rpt,$(@D)/case/$$case.log,$(@D)/case/expected_$$case.txt); \
	done
	touch $@

$(TILE)/checks/floorplan.sha: $(TILE)/floorplan/cdo_tile.odb $(TILE)/place/cdo_tile.odb scripts/check_floorplan.py \
    flow/platform.tcl flow/cdo_tile/settings.tcl FORCE
	$(call stamp,$(TILE)/floorplan/cdo_tile.def $(TILE)/place/cdo_tile.def $(filter-out FORCE %.odb,$^))

$(TILE)/checks/floorplan.passed: $(TILE)/checks/floorplan.sha
	@echo "== floorplan and scan targets of cdo_tile"
	rm -f $@
	python3 scripts/check_floorplan.py --settings flow/cdo_tile/settings.tcl \
	    --floorplan $(TILE)/floorplan/cdo_tile.def --placed $(TILE)/place/cdo_tile.def 2>&1 | tee $(@D)/floorplan.log
	touch $@

# The floorplan check must pass the small good case and fail the bad one, with the expected message.
check-floorplan: $(TILE)/checks/floorplan.passed
	@echo "== floorplan check on the cases of tests/cases/floorplan_bad"
	python3 tests/cases/floorplan_bad/make_case.py $(TILE)/checks/floorplan_case
	python3 scripts/check_floorplan.py --settings flow/cdo_tile/settings.tcl \
	    --floorplan $(TILE)/checks/floorplan_case/good/tile.def --placed $(TILE)/checks/floorplan_case/good/tile.def \
	    > $(TILE)/checks/floorplan_case/good.log
	if python3 scripts/check_floorplan.py --settings flow/cdo_tile/settings.tcl \
	    --floorplan $(TILE)/checks/floorplan_case/bad/tile.def --placed $(TILE)/checks/floorplan_case/bad/tile.def \
	    > $(TILE)/checks/floorplan_case/bad.log; then \
	    echo "check-floorplan: the bad case passed"; exit 1; fi
	grep -F -x -f tests/cases/floorplan_bad/expected.txt $(TILE)/checks/floorplan_case/bad.log
	@echo "check-floorplan: the good case passed and the bad case failed as expected"

# Continuous integration
# The README's test command. It runs every step, prints a summary line and fails if any step failed.
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
.PHONY: ci

# Sign-off
# Every level from its RTL to GDS, the whole sign-off run of each, and the project's own checks. It runs every step
# and fails if any failed; only a SIGNOFF PASS of both levels and passing checks sign the engine off.
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh
.PHONY: signoff

# Continuous integration flow
ci-flow: $(TILE)/synth/synth.v $(TILE)/place/cdo_tile.odb checks check-floorplan equivalence
	@echo "ci-flow: PASS"

clean:
	rm -rf $(BUILD)/cdo_tile $(BUILD)/cdo_top

include mk/checks.mk
