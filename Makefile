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

# Levels with a layout flow
LAYOUT_LEVELS := $(patsubst flow/%/settings.tcl,%,$(wildcard flow/*/settings.tcl))

TILE := $(BUILD)/cdo_tile
TOP := $(BUILD)/cdo_top
TILE_VIEWS := $(TILE)/views/cdo_tile.lef $(TILE)/views/cdo_tile_SS.lib $(TILE)/views/cdo_tile_FF.lib

all: synth $(foreach level,$(LAYOUT_LEVELS),$(level)-place) tile-views
.PHONY: all synth tile-views equivalence checks check-floorplan ci-flow clean FORCE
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
synth: $(TILE)/synth/synth.v $(TOP)/synth/synth.v

$(TILE)/synth/inputs.sha: $(TILE_RTL) constraints/cdo_tile/func.sdc tools/synth.tcl flow/platform.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_CMD) threads=$(THREADS))

$(TILE)/synth/synth.v: $(TILE)/synth/inputs.sha
	@echo "== synthesis of cdo_tile (log $(@D)/synth.log)"
	rm -rf $(@D)/stages
	$(SYNTH_CMD) cdo_tile $(@D) constraints/cdo_tile/func.sdc $(TILE_RTL) 2>&1 | tee $(@D)/synth.log

# The top takes the tile as a hardened block, through its slow-corner timing view.
$(TOP)/synth/inputs.sha: $(TOP_RTL) constraints/cdo_top/func.sdc $(TILE)/views/cdo_tile_SS.lib tools/synth.tcl flow/platform.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_CMD) threads=$(THREADS))

$(TOP)/synth/synth.v: $(TOP)/synth/inputs.sha
	@echo "== synthesis of cdo_top (log $(@D)/synth.log)"
	rm -rf $(@D)/stages
	SYNTH_BLOCK_LIBS=$(TILE)/views/cdo_tile_SS.lib \
	    $(SYNTH_CMD) cdo_top $(@D) constraints/cdo_top/func.sdc $(TOP_RTL) 2>&1 | tee $(@D)/synth.log

# Layout stages
# Each stage starts from the database that the stage before it saved, and saves its own as .odb and DEF.
# A level's settings, floorplan and hooks live in flow/LEVEL/. A level whose folder holds floorplan.py
# gets its floorplan script written from the synthesized netlist first.
FLOW_COMMON := flow/platform.tcl flow/stages/common.tcl $(wildcard flow/scan/*.tcl)
cdo_top_LAYOUT_DEPS := $(TILE_VIEWS)

define layout_level
$(1)-floorplan: $(BUILD)/$(1)/floorplan/$(1).odb
$(1)-place: $(BUILD)/$(1)/place/$(1).odb $(BUILD)/$(1)/place/$(1).png
.PHONY: $(1)-floorplan $(1)-place

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/synth.v flow/stages/floorplan.tcl $(FLOW_COMMON) \
    $(wildcard flow/$(1)/*) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/inputs.sha
	@echo "== floorplan of $(1) (log $$(@D)/floorplan.log)"
	if [ -f flow/$(1)/floorplan.py ]; then \
	    openroad -python -exit -no_splash flow/$(1)/floorplan.py $(BUILD)/$(1)/synth/synth.v $$(@D)/floorplan.tcl \
	        > $$(@D)/floorplan_script.log 2>&1 || { tail -20 $$(@D)/floorplan_script.log; exit 1; }; \
	    grep '^floorplan:' $$(@D)/floorplan_script.log; \
	fi
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/floorplan.tcl 2>&1 | tee $$(@D)/floorplan.log

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).odb flow/stages/place.tcl $(FLOW_COMMON) \
    $(wildcard flow/$(1)/*) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/inputs.sha
	@echo "== placement of $(1) (log $$(@D)/place.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/place.tcl 2>&1 | tee $$(@D)/place.log

$(BUILD)/$(1)/%/$(1).png: $(BUILD)/$(1)/%/$(1).odb flow/picture.tcl
	@echo "== picture of $$(@D)/$(1).def"
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(@D)/$(1).def PICTURE_PNG=$$@ \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $$(@D)/picture.log 2>&1
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Tile views for the top
# Each view is written in a session of its own, and the timing views from constraints without a driving cell.
tile-views: $(TILE_VIEWS)

$(TILE)/views/inputs.sha: $(TILE)/place/cdo_tile.odb constraints/cdo_tile/func.sdc flow/stages/abstract.tcl flow/stages/timing_model.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ROUTER_CMD))

$(TILE)/views/views.sdc: $(TILE)/views/inputs.sha
	grep -v '^set_driving_cell' constraints/cdo_tile/func.sdc > $@

$(TILE)/views/cdo_tile.lef: $(TILE)/views/views.sdc
	@echo "== abstract of cdo_tile"
	LEVEL=cdo_tile VIEW_STAGE=place $(ROUTER_CMD) flow/stages/abstract.tcl 2>&1 | tee $(@D)/lef.log

$(TILE)/views/cdo_tile_%.lib: $(TILE)/views/views.sdc
	@echo "== timing view of cdo_tile at $*"
	LEVEL=cdo_tile CORNER=$* VIEW_STAGE=place $(ROUTER_CMD) flow/stages/timing_model.tcl 2>&1 | tee $(@D)/lib_$*.log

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

$(TILE)/checks/flow.sha: $(TILE)/place/cdo_tile.odb flow/stages/checks.tcl $(FLOW_COMMON) $(wildcard flow/cdo_tile/*) \
    $(wildcard constraints/cdo_tile/*.sdc) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ROUTER_CMD))

$(TILE)/checks/flow.passed: $(TILE)/checks/flow.sha
	rm -f $@
	for sdc in $(wildcard constraints/cdo_tile/*.sdc); do \
	    mode=$$(basename $$sdc .sdc); \
	    echo "== flow checks of cdo_tile in $$mode mode (log $(@D)/flow_$$mode.log)"; \
	    LEVEL=cdo_tile CHECK_STAGE=place CHECK_SDC=$$sdc $(ROUTER_CMD) flow/stages/checks.tcl 2>&1 | tee $(@D)/flow_$$mode.log; \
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

# Continuous integration flow
ci-flow: $(TILE)/synth/synth.v $(TILE)/place/cdo_tile.odb checks check-floorplan equivalence
	@echo "ci-flow: PASS"

clean:
	rm -rf $(BUILD)/cdo_tile $(BUILD)/cdo_top
