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
TILE_VIEWS := $(TILE)/views/cdo_tile.lef $(TILE)/views/cdo_tile_SS.lib $(TILE)/views/cdo_tile_TT.lib $(TILE)/views/cdo_tile_FF.lib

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
synth: $(TILE)/synth/synth.v $(TOP)/synth/synth.v

$(TILE)/synth/inputs.sha: $(TILE_RTL) constraints/cdo_tile/func.sdc tools/synth.tcl flow/platform.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_CMD) threads=$(THREADS))

$(TILE)/synth/synth.v: $(TILE)/synth/inputs.sha
	@echo "== synthesis of cdo_tile (log $(@D)/synth.log)"
	rm -rf $(@D)/stages
	$(SYNTH_CMD) cdo_tile $(@D) constraints/cdo_tile/func.sdc $(TILE_RTL) 2>&1 | tee $(@D)/synth.log

# The top takes the tile as a hardened block, through its slow-corner timing view.
# The drain merge's row chain is kept, so that each row's two tiles are merged beside the row and one drain bus
# runs up the spine. Left free, synthesis balanced the chain into a tree across rows.
TOP_KEEP_NETS := u_drain_merge.chain*

$(TOP)/synth/inputs.sha: $(TOP_RTL) constraints/cdo_top/func.sdc $(TILE)/views/cdo_tile_SS.lib tools/synth.tcl flow/platform.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_CMD) threads=$(THREADS) keep=$(TOP_KEEP_NETS))

$(TOP)/synth/synth.v: $(TOP)/synth/inputs.sha
	@echo "== synthesis of cdo_top (log $(@D)/synth.log)"
	rm -rf $(@D)/stages
	SYNTH_BLOCK_LIBS=$(TILE)/views/cdo_tile_SS.lib SYNTH_KEEP_NETS='$(TOP_KEEP_NETS)' \
	    $(SYNTH_CMD) cdo_top $(@D) constraints/cdo_top/func.sdc $(TOP_RTL) 2>&1 | tee $(@D)/synth.log

# Layout stages
# Each stage starts from the database that the stage before it saved, and saves its own as .odb and DEF.
# A level's settings, floorplan and hooks live in flow/LEVEL/. A level whose folder holds floorplan.py
# gets its floorplan script written from the synthesized netlist first.
FLOW_COMMON := flow/platform.tcl flow/stages/level.tcl flow/stages/common.tcl $(wildcard flow/scan/*.tcl)
cdo_top_LAYOUT_DEPS := $(TILE_VIEWS)
cdo_top_GDS_DEPS := $(TILE)/final/cdo_tile.gds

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

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).odb flow/stages/place.tcl flow/stages/spares.tcl $(FLOW_COMMON) \
    $(wildcard flow/$(1)/*) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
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

$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/$(1).odb flow/stages/cts.tcl $(FLOW_CORNERS) \
    $(wildcard flow/$(1)/*) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/cts/$(1).odb: $(BUILD)/$(1)/cts/inputs.sha
	@echo "== clock tree of $(1) (log $$(@D)/cts.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/cts.tcl 2>&1 | tee $$(@D)/cts.log

# Routing stops after global routing, with its database saved, if overflow is left or setup is short.
$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/cts/$(1).odb flow/stages/route.tcl $(FLOW_CORNERS) \
    $(wildcard flow/$(1)/*) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD))

$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/route/inputs.sha
	@echo "== routing of $(1) (log $$(@D)/route.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/route.tcl 2>&1 | tee $$(@D)/route.log

# The route stays the first closed database. Recovery reads it, moves cells with setup slack to a higher
# threshold and saves a database of its own, which the final layout starts from.
$(BUILD)/$(1)/recover/inputs.sha: $(BUILD)/$(1)/route/$(1).odb flow/stages/recover.tcl flow/stages/extract.tcl $(FLOW_CORNERS) \
    $(wildcard flow/$(1)/*) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(ROUTER_CMD) $(EXTRACT_CMD))

$(BUILD)/$(1)/recover/$(1).odb: $(BUILD)/$(1)/recover/inputs.sha
	@echo "== threshold recovery of $(1) (log $$(@D)/recover.log)"
	LEVEL=$(1) $(ROUTER_CMD) flow/stages/recover.tcl 2>&1 | tee $$(@D)/recover.log

$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/recover/$(1).odb flow/stages/finish.tcl flow/stages/extract.tcl $(FLOW_CORNERS) \
    $(wildcard flow/$(1)/*) $(wildcard constraints/$(1)/*.sdc) $$($(1)_LAYOUT_DEPS) FORCE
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
# The top takes the hand-off views of the routed tile. CI, which stops the tile at placement, sets
# TILE_VIEW_STAGE=place and takes views of the placed tile instead. Each view is written in a session of its own,
# and the timing views from constraints without a driving cell. The stage is part of the views' stamp, so that
# views of one stage are never taken for the other's.
TILE_VIEW_STAGE ?= final
tile-views: $(TILE_VIEWS)

ifeq ($(TILE_VIEW_STAGE),final)
TILE_ROUTED_VIEWS := $(subst $(TILE)/views/,$(TILE)/handoff/,$(TILE_VIEWS))

$(TILE)/views/inputs.sha: $(TILE_ROUTED_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^),final)

$(TILE_VIEWS) &: $(TILE)/views/inputs.sha
	@echo "== routed views of cdo_tile for the top"
	cp $(TILE_ROUTED_VIEWS) $(@D)
else
$(TILE)/views/inputs.sha: $(TILE)/place/cdo_tile.odb constraints/cdo_tile/func.sdc flow/stages/abstract.tcl flow/stages/timing_model.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),place $(ROUTER_CMD))

$(TILE)/views/views.sdc: $(TILE)/views/inputs.sha
	grep -v '^set_driving_cell' constraints/cdo_tile/func.sdc > $@

$(TILE)/views/cdo_tile.lef: $(TILE)/views/views.sdc
	@echo "== abstract of cdo_tile"
	LEVEL=cdo_tile VIEW_STAGE=place $(ROUTER_CMD) flow/stages/abstract.tcl 2>&1 | tee $(@D)/lef.log

$(TILE)/views/cdo_tile_%.lib: $(TILE)/views/views.sdc
	@echo "== timing view of cdo_tile at $*"
	LEVEL=cdo_tile CORNER=$* VIEW_STAGE=place $(ROUTER_CMD) flow/stages/timing_model.tcl 2>&1 | tee $(@D)/lib_$*.log
endif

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

# Hand-off folder of each level
# It takes the final GDS, every hand-off view and the threshold report, and lists them with their corner or
# mode, origin and checksum in MANIFEST.txt.
HANDOFF := $(BUILD)/handoff
handoff: $(HANDOFF)/cdo_tile/MANIFEST.txt $(HANDOFF)/cdo_top/MANIFEST.txt
.PHONY: handoff

$(HANDOFF)/cdo_tile/MANIFEST.txt: $(TILE_HANDOFF) $(TILE)/final/cdo_tile.gds $(TILE)/vt_leakage/passed \
    $(TILE)/spare_cells/spare_cells.rpt scripts/handoff.py
	python3 scripts/handoff.py --level cdo_tile --build $(BUILD) --out $(@D)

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

# Netlist simulations
# The scan shift runs each level's latest netlist against the chain order written at stitching, in which the top
# lists each tile chain that it threads. The four-state run takes the synthesized netlist and the latest one. The
# top simulates with the tile's netlist in its tile instances. The scan shift of each level and the tile's
# four-state run also take the bad cases of tests/cases, which must fail with the expected lines.
SIM_STAGES := final route cts place
sim_stage = $(firstword $(foreach stage,$(SIM_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(1).v),$(stage))) place)
TILE_SIM_NETLIST ?= $(TILE)/$(call sim_stage,cdo_tile)/cdo_tile.v
TOP_SIM_NETLIST ?= $(TOP)/$(call sim_stage,cdo_top)/cdo_top.v
TILE_CHAIN_ORDER ?= $(TILE)/place/chain_order.rpt
TOP_CHAIN_ORDER ?= $(TOP)/place/chain_order.rpt
NETLIST_SIM := python3 scripts/netlist_sim.py
.PHONY: scan-shift four-state scan-shift-cdo_tile scan-shift-cdo_top four-state-cdo_tile four-state-cdo_top

scan-shift: scan-shift-cdo_tile scan-shift-cdo_top
four-state: four-state-cdo_tile four-state-cdo_top
scan-shift-cdo_tile: $(TILE)/scan_shift/passed
scan-shift-cdo_top: $(TOP)/scan_shift/passed
four-state-cdo_tile: $(TILE)/four_state/passed
four-state-cdo_top: $(TOP)/four_state/passed

$(TILE)/scan_shift/inputs.sha: $(TILE)/place/cdo_tile.odb scripts/netlist_sim.py tests/cases/scan_bad/make_case.py \
    tests/cases/scan_bad/expected.txt tools/sim.mk FORCE
	$(call stamp,$(TILE_SIM_NETLIST) $(wildcard $(TILE_CHAIN_ORDER) $(TILE)/place/chains.rpt) \
	    $(filter-out FORCE %.odb,$^),$(NETLIST_SIM_CMD))

$(TILE)/scan_shift/passed: $(TILE)/scan_shift/inputs.sha
	@echo "== scan shift through the chains of $(TILE_SIM_NETLIST) (log $(@D)/scan_shift.log)"
	rm -f $@
	$(NETLIST_SIM) scan-shift --simulator '$(NETLIST_SIM_CMD)' --level cdo_tile --netlist $(TILE_SIM_NETLIST) \
	    --chains $(TILE_CHAIN_ORDER) --work $(@D)/run 2>&1 | tee $(@D)/scan_shift.log
	@echo "== scan shift on the bad case of tests/cases/scan_bad (log $(@D)/bad_case.log)"
	python3 tests/cases/scan_bad/make_case.py $(TILE_SIM_NETLIST) $(TILE_CHAIN_ORDER) $(@D)/bad_case
	$(NETLIST_SIM) scan-shift --simulator '$(NETLIST_SIM_CMD)' --level cdo_tile --netlist $(@D)/bad_case/cdo_tile.v \
	    --chains $(TILE_CHAIN_ORDER) --work $(@D)/bad_run \
	    --expect-failure tests/cases/scan_bad/expected.txt 2>&1 | tee $(@D)/bad_case.log
	touch $@

$(TOP)/scan_shift/inputs.sha: $(TOP)/place/cdo_top.odb $(TILE)/place/cdo_tile.odb scripts/netlist_sim.py \
    tests/cases/scan_bad_top/make_case.py tests/cases/scan_bad_top/expected.txt tools/sim.mk FORCE
	$(call stamp,$(TOP_SIM_NETLIST) $(TILE_SIM_NETLIST) $(wildcard $(TOP_CHAIN_ORDER) $(TOP)/place/chains.rpt $(TILE_CHAIN_ORDER)) \
	    $(filter-out FORCE %.odb,$^),$(NETLIST_SIM_CMD))

$(TOP)/scan_shift/passed: $(TOP)/scan_shift/inputs.sha
	@echo "== scan shift through the chains of $(TOP_SIM_NETLIST) (log $(@D)/scan_shift.log)"
	rm -f $@
	$(NETLIST_SIM) scan-shift --simulator '$(NETLIST_SIM_CMD)' --level cdo_top --netlist $(TOP_SIM_NETLIST) \
	    --netlist $(TILE_SIM_NETLIST) --chains $(TOP_CHAIN_ORDER) --tile-chains $(TILE_CHAIN_ORDER) \
	    --work $(@D)/run 2>&1 | tee $(@D)/scan_shift.log
	@echo "== scan shift on the bad case of tests/cases/scan_bad_top (log $(@D)/bad_case.log)"
	python3 tests/cases/scan_bad_top/make_case.py $(TOP_SIM_NETLIST) $(TOP_CHAIN_ORDER) $(@D)/bad_case
	$(NETLIST_SIM) scan-shift --simulator '$(NETLIST_SIM_CMD)' --level cdo_top --netlist $(@D)/bad_case/cdo_top.v \
	    --netlist $(TILE_SIM_NETLIST) --chains $(TOP_CHAIN_ORDER) --tile-chains $(TILE_CHAIN_ORDER) --work $(@D)/bad_run \
	    --expect-failure tests/cases/scan_bad_top/expected.txt 2>&1 | tee $(@D)/bad_case.log
	touch $@

$(TILE)/four_state/inputs.sha: $(TILE)/synth/synth.v $(TILE)/place/cdo_tile.odb rtl/cdo_pkg.sv tests/four_state/cdo_tile_tb.sv \
    scripts/netlist_sim.py tests/cases/scan_bad_reset/make_case.py tests/cases/scan_bad_reset/expected.txt tools/sim.mk FORCE
	$(call stamp,$(TILE_SIM_NETLIST) $(filter-out FORCE %.odb,$^),$(NETLIST_SIM_CMD))

$(TILE)/four_state/passed: $(TILE)/four_state/inputs.sha
	rm -f $@
	for netlist in $(TILE)/synth/synth.v $(TILE_SIM_NETLIST); do \
	    stage=$$(basename $$(dirname $$netlist)); \
	    echo "== four-state run of $$netlist (log $(@D)/$$stage.log)"; \
	    $(NETLIST_SIM) four-state --simulator '$(NETLIST_SIM_CMD)' --level cdo_tile --netlist $$netlist \
	        --source rtl/cdo_pkg.sv --bench tests/four_state/cdo_tile_tb.sv --work $(@D)/$$stage 2>&1 | tee $(@D)/$$stage.log; \
	done
	@echo "== four-state run on the bad case of tests/cases/scan_bad_reset (log $(@D)/bad_case.log)"
	python3 tests/cases/scan_bad_reset/make_case.py cdo_tile $(TILE_SIM_NETLIST) $(@D)/bad_case
	$(NETLIST_SIM) four-state --simulator '$(NETLIST_SIM_CMD)' --level cdo_tile --netlist $(@D)/bad_case/cdo_tile.v \
	    --source rtl/cdo_pkg.sv --bench tests/four_state/cdo_tile_tb.sv --work $(@D)/bad_run \
	    --expect-failure tests/cases/scan_bad_reset/expected.txt 2>&1 | tee $(@D)/bad_case.log
	touch $@

$(TOP)/four_state/inputs.sha: $(TOP)/synth/synth.v $(TOP)/place/cdo_top.odb $(TILE)/place/cdo_tile.odb rtl/cdo_pkg.sv \
    tests/four_state/cdo_top_tb.sv scripts/netlist_sim.py tools/sim.mk FORCE
	$(call stamp,$(TOP_SIM_NETLIST) $(TILE_SIM_NETLIST) $(filter-out FORCE %.odb,$^),$(NETLIST_SIM_CMD))

$(TOP)/four_state/passed: $(TOP)/four_state/inputs.sha
	rm -f $@
	for netlist in $(TOP)/synth/synth.v $(TOP_SIM_NETLIST); do \
	    stage=$$(basename $$(dirname $$netlist)); \
	    echo "== four-state run of $$netlist (log $(@D)/$$stage.log)"; \
	    $(NETLIST_SIM) four-state --simulator '$(NETLIST_SIM_CMD)' --level cdo_top --netlist $$netlist \
	        --netlist $(TILE_SIM_NETLIST) --source rtl/cdo_pkg.sv --bench tests/four_state/cdo_top_tb.sv \
	        --work $(@D)/$$stage 2>&1 | tee $(@D)/$$stage.log; \
	done
	touch $@

# Project sign-off scripts
# These measure what the sign-off command leaves to the project: the Vt mix and typical leakage, the top's
# outline and pins, the clock arrival at the port registers and flat timing across the hierarchy. Each one first
# runs its generated cases from tests/cases, where the good case must pass and the bad case must fail with
# every line of its expected.txt. A check reads the latest layout that exists and never rebuilds it.
OPENROAD_CMD := openroad -exit -no_splash -no_init -threads $(THREADS)
STA_CMD := sta -exit -no_splash -no_init -threads $(THREADS)
latest_def = $(or $(firstword $(foreach stage,$(2),$(wildcard $(BUILD)/$(1)/$(stage)/$(1).def))),$(BUILD)/$(1)/$(lastword $(2))/$(1).def)
.PHONY: vt-leakage-cdo_tile vt-leakage-cdo_top check-floorplan-cdo_top port-clocks-cdo_tile port-clocks-cdo_top flat-timing

# Check that a case printed every expected line, and show its output on a miss
# A third argument of -x matches whole lines, and a fourth names the case in the message.
define expect_lines
	while read -r line; do grep -qF $(3) -- "$$line" $(1) || { cat $(1); echo "$(or $(4),the good case) did not print: $$line"; \
	exit 1; }; done < $(2)
endef

# Run a bad case, which must end with status 1 and print every expected line
define expect_failure
	if $(1) > $(2) 2>&1; then cat $(2); echo "the bad case passed"; exit 1; else status=$$?; fi; \
	cat $(2); \
	if [ $$status -ne 1 ]; then echo "the bad case could not run (status $$status)"; exit 1; fi; \
	$(call expect_lines,$(2),$(3),,the bad case); \
	echo "the bad case failed as expected"
endef

# A check given a cut-off DEF must fail with status 2, the status of a check that cannot run
define expect_cutoff
	@echo "== $(4) on a cut-off DEF, which must fail with status 2"
	if $(1) > $(2) 2>&1; then cat $(2); echo "the cut-off DEF passed"; exit 1; else status=$$?; fi; \
	cat $(2); \
	if [ $$status -ne 2 ]; then echo "the cut-off DEF ended with status $$status"; exit 1; fi; \
	$(call expect_lines,$(2),$(3),,the cut-off DEF); \
	echo "the cut-off DEF failed as expected"
endef

# Vt mix and typical leakage
# A routed level is counted twice: its first closed database (the route) and the recovered one (the final
# layout). The top adds its tiles' leakage from the tile's own result, so the tile runs first.
VT_STAGES := final recover route cts place
cdo_top_VT_DEPS := $(TILE)/vt_leakage/passed
cdo_top_VT_FILES := $(TILE)/vt_leakage/result.tcl $(TILE)/views/cdo_tile.lef $(TILE)/views/cdo_tile_TT.lib
VT_CASE := tests/cases/vt_leakage_bad

define vt_leakage_level
vt-leakage-$(1): $(BUILD)/$(1)/vt_leakage/passed

$(BUILD)/$(1)/vt_leakage/inputs.sha: scripts/vt_leakage.tcl flow/platform.tcl flow/$(1)/settings.tcl \
    $(VT_CASE)/make_case.py $(VT_CASE)/expected.txt $(VT_CASE)/expected_missing.txt $$($(1)_VT_DEPS) FORCE
	$$(call stamp,$$(wildcard $$(foreach stage,$(VT_STAGES),$(BUILD)/$(1)/$$(stage)/$(1).def) $$($(1)_VT_FILES)) \
	    $$(filter-out FORCE,$$^))

$(BUILD)/$(1)/vt_leakage/passed: $(BUILD)/$(1)/vt_leakage/inputs.sha
	@echo "== Vt mix check on the cases of $(VT_CASE)"
	rm -f $$@
	python3 $(VT_CASE)/make_case.py $$(@D)/case
	LEVEL=cdo_tile VT_FIRST_DEF=$$(@D)/case/good/first.def VT_RECOVERED_DEF=$$(@D)/case/good/recovered.def \
	    VT_OUT=$$(@D)/case/good $(OPENROAD_CMD) scripts/vt_leakage.tcl > $$(@D)/case/good.log 2>&1 \
	    || { cat $$(@D)/case/good.log; exit 1; }
	$$(call expect_failure,LEVEL=cdo_tile VT_FIRST_DEF=$$(@D)/case/bad/first.def VT_RECOVERED_DEF=$$(@D)/case/bad/recovered.def \
	    VT_OUT=$$(@D)/case/bad $(OPENROAD_CMD) scripts/vt_leakage.tcl,$$(@D)/case/bad.log,$(VT_CASE)/expected.txt)
	@echo "== Vt mix check with a missing database, which must fail with status 2"
	if LEVEL=cdo_tile VT_FIRST_DEF=$$(@D)/case/missing/first.def VT_RECOVERED_DEF=$$(@D)/case/missing/recovered.def \
	    VT_OUT=$$(@D)/case/missing $(OPENROAD_CMD) scripts/vt_leakage.tcl > $$(@D)/case/missing.log 2>&1; then \
	    cat $$(@D)/case/missing.log; echo "the missing database passed"; exit 1; else status=$$$$?; fi; \
	cat $$(@D)/case/missing.log; \
	if [ $$$$status -ne 2 ]; then echo "the missing database ended with status $$$$status"; exit 1; fi; \
	$$(call expect_lines,$$(@D)/case/missing.log,$(VT_CASE)/expected_missing.txt,,the missing case); \
	echo "the missing database failed as expected"
	@echo "== Vt mix and typical leakage of $(1) (log $$(@D)/vt_leakage.log)"
	LEVEL=$(1) $(OPENROAD_CMD) scripts/vt_leakage.tcl 2>&1 | tee $$(@D)/vt_leakage.log
	touch $$@
endef
$(foreach level,cdo_tile cdo_top,$(eval $(call vt_leakage_level,$(level))))

# Top outline, tile array and pins
TOP_FLOORPLAN_DEF ?= $(call latest_def,cdo_top,final route cts place)
check-floorplan-cdo_top: $(TOP)/checks/top_floorplan.passed

$(TOP)/checks/top_floorplan.sha: scripts/check_top_floorplan.py scripts/check_floorplan.py flow/platform.tcl \
    flow/cdo_top/settings.tcl tests/cases/top_floorplan_bad/make_case.py tests/cases/top_floorplan_bad/expected.txt FORCE
	$(call stamp,$(wildcard $(TOP_FLOORPLAN_DEF) $(TILE)/views/cdo_tile.lef) $(filter-out FORCE,$^))

$(TOP)/checks/top_floorplan.passed: $(TOP)/checks/top_floorplan.sha
	@echo "== top floorplan check on the cases of tests/cases/top_floorplan_bad"
	rm -f $@
	python3 tests/cases/top_floorplan_bad/make_case.py $(@D)/top_floorplan_case
	python3 scripts/check_top_floorplan.py --settings flow/cdo_top/settings.tcl --placed $(@D)/top_floorplan_case/good/top.def \
	    > $(@D)/top_floorplan_case/good.log || { cat $(@D)/top_floorplan_case/good.log; exit 1; }
	$(call expect_failure,python3 scripts/check_top_floorplan.py --settings flow/cdo_top/settings.tcl \
	    --placed $(@D)/top_floorplan_case/bad/top.def,$(@D)/top_floorplan_case/bad.log,tests/cases/top_floorplan_bad/expected.txt)
	@echo "== outline, tile array and pins of $(TOP_FLOORPLAN_DEF) (log $(@D)/top_floorplan.log)"
	python3 scripts/check_top_floorplan.py --settings flow/cdo_top/settings.tcl --placed $(TOP_FLOORPLAN_DEF) 2>&1 \
	    | tee $(@D)/top_floorplan.log
	touch $@

# Clock arrival at the port registers, one corner a session
PORT_CLOCK_CORNERS := SS FF
cdo_top_CLOCK_FILES := $(TILE)/views/cdo_tile.lef $(TILE)/views/cdo_tile_SS.lib $(TILE)/views/cdo_tile_FF.lib

define port_clocks_level
port-clocks-$(1): $(BUILD)/$(1)/port_clocks/passed

$(BUILD)/$(1)/port_clocks/inputs.sha: scripts/port_clocks.tcl flow/platform.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc \
    tests/cases/port_clocks_bad/make_case.py tests/cases/port_clocks_bad/expected.txt FORCE
	$$(call stamp,$$(wildcard $$(call latest_def,$(1),final route cts) $(BUILD)/$(1)/final/$(1).spef $$($(1)_CLOCK_FILES)) \
	    $$(filter-out FORCE,$$^))

$(BUILD)/$(1)/port_clocks/passed: $(BUILD)/$(1)/port_clocks/inputs.sha
	@echo "== port register clock check on the cases of tests/cases/port_clocks_bad"
	rm -f $$@
	python3 tests/cases/port_clocks_bad/make_case.py $$(@D)/case
	LEVEL=cdo_tile CORNER=SS CLOCK_DEF=$$(@D)/case/good/tile.def CLOCK_SDC=$$(@D)/case/good/func.sdc CLOCK_OUT=$$(@D)/case/good \
	    $(OPENROAD_CMD) scripts/port_clocks.tcl > $$(@D)/case/good.log 2>&1 || { cat $$(@D)/case/good.log; exit 1; }
	$$(call expect_failure,LEVEL=cdo_tile CORNER=SS CLOCK_DEF=$$(@D)/case/bad/tile.def CLOCK_SDC=$$(@D)/case/bad/func.sdc \
	    CLOCK_OUT=$$(@D)/case/bad $(OPENROAD_CMD) scripts/port_clocks.tcl,$$(@D)/case/bad.log,tests/cases/port_clocks_bad/expected.txt)
	status=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
	    echo "== clock arrival at the port registers of $(1) at $$$$corner (log $$(@D)/$$$$corner.log)"; \
	    LEVEL=$(1) CORNER=$$$$corner $(OPENROAD_CMD) scripts/port_clocks.tcl 2>&1 | tee $$(@D)/$$$$corner.log || status=1; \
	done; \
	exit $$$$status
	touch $$@
endef
$(foreach level,cdo_tile cdo_top,$(eval $(call port_clocks_level,$(level))))

# Hold cells by what they fix
# Each routed level is read twice, its first closed database (the route) and the final layout, from the DEF
# that each stage writes beside its database. The cases of tests/cases/hold_cells_bad run first: the good case
# must print every line of its expected_good.txt, the bad case must fail, and the cut-off DEF must fail with
# status 2.
HOLD_STAGES := route final
HOLD_CASE := tests/cases/hold_cells_bad
cdo_top_HOLD_FILES := $(TILE)/views/cdo_tile.lef
.PHONY: hold-cells-cases hold-cells-cdo_tile hold-cells-cdo_top
hold-cells-cases: $(TILE)/hold_cells/cases.passed

$(TILE)/hold_cells/cases.sha: scripts/hold_cells.tcl scripts/check_layout.tcl flow/platform.tcl flow/cdo_tile/settings.tcl $(HOLD_CASE)/make_case.py \
    $(HOLD_CASE)/expected.txt $(HOLD_CASE)/expected_good.txt $(HOLD_CASE)/expected_truncated.txt FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TILE)/hold_cells/cases.passed: $(TILE)/hold_cells/cases.sha
	@echo "== hold cell report on the cases of $(HOLD_CASE)"
	rm -f $@
	python3 $(HOLD_CASE)/make_case.py $(@D)/case
	LEVEL=cdo_tile HOLD_DEF=$(@D)/case/good/tile.def HOLD_REPORT=$(@D)/case/good.rpt \
	    $(OPENROAD_CMD) scripts/hold_cells.tcl > $(@D)/case/good.log 2>&1 || { cat $(@D)/case/good.log; exit 1; }
	$(call expect_lines,$(@D)/case/good.rpt,$(HOLD_CASE)/expected_good.txt)
	$(call expect_failure,LEVEL=cdo_tile HOLD_DEF=$(@D)/case/bad/tile.def HOLD_REPORT=$(@D)/case/bad.rpt \
	    $(OPENROAD_CMD) scripts/hold_cells.tcl,$(@D)/case/bad.log,$(HOLD_CASE)/expected.txt)
	$(call expect_cutoff,LEVEL=cdo_tile HOLD_DEF=$(@D)/case/truncated/tile.def HOLD_REPORT=$(@D)/case/truncated.rpt \
	    $(OPENROAD_CMD) scripts/hold_cells.tcl,$(@D)/case/truncated.log,$(HOLD_CASE)/expected_truncated.txt,hold cell report)
	touch $@

define hold_cells_level
hold-cells-$(1): $(BUILD)/$(1)/hold_cells/hold_cells.rpt

$(BUILD)/$(1)/hold_cells/inputs.sha: scripts/hold_cells.tcl scripts/check_layout.tcl flow/platform.tcl flow/$(1)/settings.tcl FORCE
	$$(call stamp,$$(wildcard $$(foreach stage,$(HOLD_STAGES),$(BUILD)/$(1)/$$(stage)/$(1).def) $$($(1)_HOLD_FILES)) \
	    $$(filter-out FORCE,$$^))

$(BUILD)/$(1)/hold_cells/hold_cells.rpt: $(BUILD)/$(1)/hold_cells/inputs.sha $(TILE)/hold_cells/cases.passed
	rm -f $$@
	for stage in $(HOLD_STAGES); do \
	    echo "== hold cells of the $$$$stage layout of $(1) (log $$(@D)/$$$$stage.log)"; \
	    LEVEL=$(1) HOLD_DEF=$(BUILD)/$(1)/$$$$stage/$(1).def HOLD_BUILD=$(BUILD) HOLD_REPORT=$$(@D)/$$$$stage.rpt \
	        $(OPENROAD_CMD) scripts/hold_cells.tcl 2>&1 | tee $$(@D)/$$$$stage.log; \
	done
	{ cat $$(@D)/route.rpt; echo; cat $$(@D)/final.rpt; } > $$@
endef
$(foreach level,cdo_tile cdo_top,$(eval $(call hold_cells_level,$(level))))

# Spare cells by kind and region
# Each level's final layout is read from its DEF. The cases of tests/cases/spare_cells_bad run first: the good
# tile and top must print every line of their expected files, each bad tile must fail with the lines of its own,
# and the cut-off DEF must fail with status 2.
SPARE_CASE := tests/cases/spare_cells_bad
SPARE_BAD_CASES := missing_kind unknown_kind wrong_master not_fixed output_net foreign_tie wrong_polarity tie_output \
    tie_load scan_flop no_spares
cdo_top_SPARE_FILES := $(TILE)/views/cdo_tile.lef $(TILE)/views/cdo_tile_TT.lib
.PHONY: spare-cells-cases spare-cells-cdo_tile spare-cells-cdo_top
spare-cells-cases: $(TILE)/spare_cells/cases.passed

$(TILE)/spare_cells/cases.sha: scripts/spare_cells.tcl scripts/check_layout.tcl flow/platform.tcl flow/cdo_tile/settings.tcl flow/cdo_top/settings.tcl \
    $(wildcard $(SPARE_CASE)/*) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TILE)/spare_cells/cases.passed: $(TILE)/spare_cells/cases.sha
	@echo "== spare cell check on the cases of $(SPARE_CASE)"
	rm -rf $@ $(@D)/case
	python3 $(SPARE_CASE)/make_case.py $(@D)/case
	for level in cdo_tile cdo_top; do \
	    name=good_$${level#cdo_}; \
	    echo "== spare cell check on the good case $$name"; \
	    LEVEL=$$level SPARE_BUILD=$(@D)/case/build SPARE_DEF=$(@D)/case/$$name/$${level#cdo_}.def \
	        SPARE_REPORT=$(@D)/case/$$name.rpt $(OPENROAD_CMD) scripts/spare_cells.tcl > $(@D)/case/$$name.log 2>&1 \
	        || { cat $(@D)/case/$$name.log; exit 1; }; \
	    $(call expect_lines,$(@D)/case/$$name.rpt $(@D)/case/$$name.csv,$(SPARE_CASE)/expected_$$name.txt); \
	    echo "the good case $$name passed"; \
	done
	for case in $(SPARE_BAD_CASES); do \
	    echo "== spare cell check on the bad case $$case"; \
	    $(call expect_failure,LEVEL=cdo_tile SPARE_DEF=$(@D)/case/$$case/tile.def SPARE_REPORT=$(@D)/case/$$case.rpt \
	        $(OPENROAD_CMD) scripts/spare_cells.tcl,$(@D)/case/$$case.log,$(SPARE_CASE)/expected_$$case.txt); \
	done
	@echo "== spare cell check on the good tile with an open spare listed as used"
	$(call expect_failure,LEVEL=cdo_tile SPARE_DEF=$(@D)/case/good_tile/tile.def SPARE_BUILD=$(@D)/case/build \
	    SPARE_USED=$(SPARE_CASE)/used_open.txt SPARE_REPORT=$(@D)/case/used_open.rpt $(OPENROAD_CMD) scripts/spare_cells.tcl,$(@D)/case/used_open.log,$(SPARE_CASE)/expected_used_open.txt)
	$(call expect_cutoff,LEVEL=cdo_tile SPARE_DEF=$(@D)/case/truncated/tile.def SPARE_REPORT=$(@D)/case/truncated.rpt \
	    $(OPENROAD_CMD) scripts/spare_cells.tcl,$(@D)/case/truncated.log,$(SPARE_CASE)/expected_truncated.txt,spare cell check)
	touch $@

define spare_cells_level
spare-cells-$(1): $(BUILD)/$(1)/spare_cells/spare_cells.rpt

$(BUILD)/$(1)/spare_cells/inputs.sha: scripts/spare_cells.tcl scripts/check_layout.tcl flow/platform.tcl flow/$(1)/settings.tcl FORCE
	$$(call stamp,$$(wildcard $(BUILD)/$(1)/final/$(1).def $$($(1)_SPARE_FILES)) $$(filter-out FORCE,$$^))

$(BUILD)/$(1)/spare_cells/spare_cells.rpt $(BUILD)/$(1)/spare_cells/spare_cells.csv &: $(BUILD)/$(1)/spare_cells/inputs.sha \
    $(TILE)/spare_cells/cases.passed
	@echo "== spare cells of the final layout of $(1) (log $$(@D)/spare_cells.log)"
	LEVEL=$(1) SPARE_BUILD=$(BUILD) $(OPENROAD_CMD) scripts/spare_cells.tcl 2>&1 | tee $$(@D)/spare_cells.log
endef
$(foreach level,cdo_tile cdo_top,$(eval $(call spare_cells_level,$(level))))

# Flat timing of the engine, one mode and corner a session
# The top's routed netlist and parasitics are timed with every tile's own. A top that is only placed is timed
# with FLAT_TOP_STAGE=place, on wires estimated from its placement. The good case of tests/cases/flat_timing_bad
# must also print every line of its expected_good.txt.
FLAT_TOP_STAGE ?= final
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT := $(TOP)/flat_timing
export FLAT_TOP_STAGE
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).passed)

$(FLAT)/inputs.sha: scripts/flat_timing.tcl flow/platform.tcl flow/cdo_top/settings.tcl $(wildcard constraints/cdo_top/*.sdc) \
    tests/cases/flat_timing_bad/make_case.py tests/cases/flat_timing_bad/expected.txt \
    tests/cases/flat_timing_bad/expected_good.txt FORCE
	$(call stamp,$(wildcard $(addprefix $(TOP)/$(FLAT_TOP_STAGE)/cdo_top,.v .spef .def) \
	    $(addprefix $(TILE)/handoff/cdo_tile,.v _SS.spef _FF.spef)) $(filter-out FORCE,$^),stage=$(FLAT_TOP_STAGE))

flat_case = FLAT_TOP_STAGE=final FLAT_TOP_NETLIST=$(1)/cdo_top.v FLAT_TOP_SPEF=$(1)/cdo_top.spef \
    FLAT_BLOCK_NETLIST=$(1)/cdo_tile.v FLAT_BLOCK_SPEF=$(1)/cdo_tile.spef FLAT_SDC=$(1)/func.sdc FLAT_OUT=$(1)/out CORNER=FF

$(FLAT)/cases.passed: $(FLAT)/inputs.sha
	@echo "== flat timing on the cases of tests/cases/flat_timing_bad"
	rm -f $@
	python3 tests/cases/flat_timing_bad/make_case.py $(@D)/case
	$(call flat_case,$(@D)/case/good) $(STA_CMD) scripts/flat_timing.tcl > $(@D)/case/good.log 2>&1 \
	    || { cat $(@D)/case/good.log; exit 1; }
	$(call expect_lines,$(@D)/case/good.log,tests/cases/flat_timing_bad/expected_good.txt)
	@echo "the good case passed"
	$(call expect_failure,$(call flat_case,$(@D)/case/bad) $(STA_CMD) scripts/flat_timing.tcl,$(@D)/case/bad.log,tests/cases/flat_timing_bad/expected.txt)
	touch $@

$(FLAT)/estimate.done: $(FLAT)/inputs.sha
	rm -f $@
	if [ $(FLAT_TOP_STAGE) != final ]; then \
	    echo "== wires of the $(FLAT_TOP_STAGE) cdo_top estimated from its placement (log $(@D)/estimate.log)"; \
	    CORNER=SS FLAT_STEP=estimate FLAT_BUILD=$(BUILD) $(OPENROAD_CMD) scripts/flat_timing.tcl 2>&1 | tee $(@D)/estimate.log; \
	fi
	touch $@

$(FLAT)/%.passed: $(FLAT)/estimate.done $(FLAT)/cases.passed
	@echo "== flat timing of the engine in $(word 1,$(subst _, ,$*)) mode at $(word 2,$(subst _, ,$*)) (log $(@D)/$*.log)"
	rm -f $@
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FLAT_BUILD=$(BUILD) $(STA_CMD) scripts/flat_timing.tcl 2>&1 \
	    | tee $(@D)/$*.log
	touch $@

# Metal-only change of the top
# Release 1.3 changes cdo_top by metal alone, on release 1.2's final layouts. The rest of this Makefile rebuilds
# those layouts unchanged, and the change refuses to start unless their DEFs have the digests in
# eco/release_1_2.sha256. The RTL, testbench, model and four-state changes are patches in eco/, applied to a copy
# in build/eco/src. The changed layout stands in build/eco/cdo_top/final, beside links to the tile and to the
# base top's scan order, so that the project's checks read it as they read a level's final layout.
ECO := $(BUILD)/eco
ECO_TOP := $(ECO)/cdo_top
ECO_FINAL := $(ECO_TOP)/final
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CHANGED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES))
ECO_COPIED := rtl tb model tests/four_state
eco_source = $(if $(filter $(1),$(ECO_CHANGED)),$(ECO)/src/$(1),$(1))
ECO_TOP_RTL := $(foreach file,$(TOP_RTL),$(call eco_source,$(file)))
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
ECO_SCRIPTS := flow/eco/derive.py flow/eco/netlist_logic.py scripts/netlist_sim.py
ECO_RUN := LEVEL=cdo_top LEVEL_DIR=$(ECO_TOP) ECO_BASE_DIR=$(TOP)/final
.PHONY: eco eco-sources eco-checks

eco: $(ECO_FINAL)/cdo_top.gds $(ECO_FINAL)/cdo_top.png $(ECO_FINAL)/layers.rpt
eco-sources: $(ECO)/src/applied

# Apply the patches to a copy of the sources
$(ECO)/src/inputs.sha: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO)/src/applied: $(ECO)/src/inputs.sha
	@echo "== patches of eco/ on a copy of $(ECO_COPIED)"
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/model $(@D)/tests
	cp -r --parents $(ECO_COPIED) $(@D)
	for patch in $(ECO_PATCHES); do echo "== $$patch"; patch -d $(@D) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# Synthesize the patched RTL as the top was
$(ECO)/synth/inputs.sha: $(ECO)/src/applied $(filter-out $(ECO)/%,$(ECO_TOP_RTL)) constraints/cdo_top/func.sdc \
    $(TILE)/views/cdo_tile_SS.lib tools/synth.tcl flow/platform.tcl FORCE
	$(call stamp,$(filter $(ECO)/%,$(ECO_TOP_RTL)) $(filter-out FORCE,$^),$(SYNTH_CMD) threads=$(THREADS) keep=$(TOP_KEEP_NETS))

$(ECO)/synth/synth.v: $(ECO)/synth/inputs.sha
	@echo "== synthesis of the patched cdo_top (log $(@D)/synth.log)"
	rm -rf $(@D)/stages
	SYNTH_BLOCK_LIBS=$(TILE)/views/cdo_tile_SS.lib SYNTH_KEEP_NETS='$(TOP_KEEP_NETS)' \
	    $(SYNTH_CMD) cdo_top $(@D) constraints/cdo_top/func.sdc $(ECO_TOP_RTL) 2>&1 | tee $(@D)/synth.log

# Check that the rebuilt layouts are release 1.2's
$(ECO)/base.sha: $(TILE)/final/cdo_tile.def $(TOP)/final/cdo_top.def eco/release_1_2.sha256 FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO)/base.checked: $(ECO)/base.sha
	@echo "== digests of the rebuilt release 1.2 layouts"
	mkdir -p $(@D)
	sha256sum -c eco/release_1_2.sha256 || { echo "eco: FAIL the rebuilt layouts are not release 1.2's, so the change does not start"; exit 1; }
	mkdir -p $(ECO_TOP)
	ln -sfn ../cdo_tile $(ECO)/cdo_tile
	ln -sfn ../../cdo_top/place $(ECO_TOP)/place
	touch $@

# Read the slack of every pin of the base
$(ECO_FINAL)/slack.sha: $(ECO)/base.checked flow/eco/slack.tcl $(FLOW_CORNERS) $(wildcard constraints/cdo_top/*.sdc) FORCE
	$(call stamp,$(TOP)/final/cdo_top.odb $(TOP)/final/cdo_top.spef $(filter-out FORCE %.checked,$^),$(ROUTER_CMD))

$(ECO_FINAL)/slack.rpt: $(ECO_FINAL)/slack.sha
	@echo "== pin slack of release 1.2's cdo_top (log $(@D)/slack.log)"
	$(ECO_RUN) $(ROUTER_CMD) flow/eco/slack.tcl 2>&1 | tee $(@D)/slack.log

# Derive the patch and bind it to spares
$(ECO)/derive/inputs.sha: $(ECO)/synth/synth.v $(ECO_FINAL)/slack.rpt $(ECO_SCRIPTS) flow/eco/bind.py FORCE
	$(call stamp,$(TOP)/final/cdo_top.v $(TOP)/final/cdo_top.def $(filter-out FORCE,$^))

$(ECO)/derive/patch.json: $(ECO)/derive/inputs.sha
	@echo "== patch of spare gates (log $(@D)/derive.log)"
	mkdir -p $(@D)
	python3 flow/eco/derive.py --base $(TOP)/final/cdo_top.v --new $(ECO)/synth/synth.v --top cdo_top \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --block cdo_tile --hold scan_en=0 --ignore 'scan_out*' --ignore '*/scan_en' \
	    --ignore '*/scan_in*' --slack $(ECO_FINAL)/slack.rpt --out $@ 2>&1 | tee $(@D)/derive.log

$(ECO)/derive/edits.tcl: $(ECO)/derive/patch.json
	@echo "== spares for the patch (log $(@D)/bind.log)"
	python3 flow/eco/bind.py --patch $(ECO)/derive/patch.json --def $(TOP)/final/cdo_top.def --out $(@D)/bound.json --tcl $@ \
	    --used $(@D)/used.txt 2>&1 | tee $(@D)/bind.log

# Change the layout
# The spares are connected on release 1.2's database, the touched nets are routed with every other net held,
# spliced back into the DEF and timed on extracted wires.
$(ECO_FINAL)/inputs.sha: $(ECO)/derive/edits.tcl flow/eco/apply.tcl flow/eco/route.tcl flow/eco/splice.py flow/eco/rerouted.py \
    flow/eco/finish.tcl flow/eco/timing.tcl flow/stages/common.tcl flow/stages/extract.tcl $(FLOW_CORNERS) flow/cdo_top/settings.tcl $(wildcard constraints/cdo_top/*.sdc) \
    $(cdo_top_LAYOUT_DEPS) FORCE
	$(call stamp,$(TOP)/final/cdo_top.odb $(TOP)/final/cdo_top.def $(filter-out FORCE,$^),$(ROUTER_CMD) $(EXTRACT_CMD))

$(ECO_FINAL)/cdo_top.def $(ECO_FINAL)/cdo_top.odb $(ECO_FINAL)/cdo_top.v $(ECO_FINAL)/cdo_top.spef &: $(ECO_FINAL)/inputs.sha
	@echo "== spare connections on release 1.2's cdo_top (log $(@D)/apply.log)"
	$(ECO_RUN) ECO_EDITS=$(ECO)/derive/edits.tcl $(ROUTER_CMD) flow/eco/apply.tcl 2>&1 | tee $(@D)/apply.log
	@echo "== routing of the touched nets (log $(@D)/route.log)"
	$(ECO_RUN) $(ROUTER_CMD) flow/eco/route.tcl 2>&1 | tee $(@D)/route.log
	python3 flow/eco/splice.py $(@D)/cdo_top_edited.def $(@D)/cdo_top_routed.def --touched $(@D)/touched.rpt \
	    --out $(@D)/cdo_top.def
	python3 flow/eco/rerouted.py $(TOP)/final/cdo_top.def $(@D)/cdo_top.def --touched $(@D)/touched.rpt \
	    --report $(@D)/rerouted.rpt
	@echo "== timing of the changed cdo_top (log $(@D)/final.log)"
	$(ECO_RUN) $(ROUTER_CMD) flow/eco/finish.tcl 2>&1 | tee $(@D)/final.log
	for mode in func shift; do \
	    for corner in SS TT FF; do \
	        echo "== timing of the changed cdo_top in $$mode mode at $$corner (log $(@D)/timing_$${mode}_$$corner.log)"; \
	        $(ECO_RUN) MODE=$$mode CORNER=$$corner $(ROUTER_CMD) flow/eco/timing.tcl > $(@D)/timing_$${mode}_$$corner.log 2>&1 \
	            || { tail -5 $(@D)/timing_$${mode}_$$corner.log; exit 1; }; \
	        grep '^eco: ' $(@D)/timing_$${mode}_$$corner.log; \
	    done; \
	done

$(ECO_FINAL)/cdo_top.gds: $(ECO_FINAL)/cdo_top.def flow/stream.py flow/platform.tcl flow/cdo_top/settings.tcl $(cdo_top_GDS_DEPS)
	@echo "== GDS of the changed cdo_top (log $(@D)/stream.log)"
	$(PYTHON_EXE) flow/stream.py cdo_top $(@D) 2>&1 | tee $(@D)/stream.log

$(ECO_FINAL)/cdo_top.png: $(ECO_FINAL)/cdo_top.def $(ECO)/derive/edits.tcl flow/picture.tcl
	@echo "== picture of $(@D)/cdo_top.def"
	LEVEL=cdo_top QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/cdo_top.def PICTURE_USED=$(ECO)/derive/used.txt PICTURE_PNG=$@ \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $(@D)/picture.log 2>&1

# Compare the GDS of release 1.2 and the change layer by layer
# The cases of tests/cases/gds_layers run first: the good one must pass with its lines and the bad one fail.
GDS_CASE := tests/cases/gds_layers
$(ECO)/gds_layers/cases.passed: scripts/compare_gds_layers.py $(wildcard $(GDS_CASE)/*)
	@echo "== GDS layer comparison on the cases of $(GDS_CASE)"
	rm -f $@
	$(PYTHON_EXE) $(GDS_CASE)/make_case.py $(@D)/case
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(@D)/case/base.gds $(@D)/case/good.gds > $(@D)/case/good.log 2>&1 \
	    || { cat $(@D)/case/good.log; exit 1; }
	$(call expect_lines,$(@D)/case/good.log,$(GDS_CASE)/expected_good.txt)
	@echo "the good case passed"
	$(call expect_failure,$(PYTHON_EXE) scripts/compare_gds_layers.py $(@D)/case/base.gds $(@D)/case/bad.gds,$(@D)/case/bad.log,$(GDS_CASE)/expected_bad.txt)
	touch $@

$(ECO_FINAL)/layers.rpt: $(TOP)/final/cdo_top.gds $(ECO_FINAL)/cdo_top.gds scripts/compare_gds_layers.py $(ECO)/gds_layers/cases.passed
	@echo "== layers of release 1.2's and the changed cdo_top GDS (log $(@D)/layers.log)"
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(TOP)/final/cdo_top.gds $(ECO_FINAL)/cdo_top.gds --report $@ 2>&1 \
	    | tee $(@D)/layers.log

# Project checks on the changed layout
# Each reads the changed top as the base checks read a final layout, with release 1.2's tile and the top's scan
# order. The four-state run takes the patched bench, and the spare list marks the spares in use.
ECO_CHECKS := $(ECO_TOP)/scan_shift/passed $(ECO_TOP)/four_state/passed $(ECO_TOP)/port_clocks/passed \
    $(ECO_TOP)/hold_cells/hold_cells.rpt $(ECO_TOP)/spare_cells/spare_cells.rpt $(ECO_TOP)/vt_leakage/passed \
    $(foreach session,$(FLAT_SESSIONS),$(ECO_TOP)/flat_timing/$(session).passed)
eco-checks: $(ECO_CHECKS)

$(ECO_TOP)/checks.sha: $(ECO_FINAL)/cdo_top.def $(ECO_FINAL)/cdo_top.spef $(ECO)/derive/edits.tcl scripts/netlist_sim.py \
    scripts/port_clocks.tcl scripts/hold_cells.tcl scripts/spare_cells.tcl scripts/vt_leakage.tcl scripts/flat_timing.tcl \
    scripts/check_layout.tcl tools/sim.mk flow/platform.tcl flow/cdo_top/settings.tcl $(wildcard constraints/cdo_top/*.sdc) FORCE
	$(call stamp,$(ECO_FINAL)/cdo_top.v $(ECO)/synth/synth.v $(ECO)/src/tests/four_state/cdo_top_tb.sv $(TILE_SIM_NETLIST) \
	    $(TOP_CHAIN_ORDER) $(TILE_CHAIN_ORDER) $(TILE)/views/cdo_tile.lef \
	    $(addprefix $(TILE)/handoff/cdo_tile,.v _SS.spef _FF.spef) $(filter-out FORCE,$^),$(NETLIST_SIM_CMD))

$(ECO_TOP)/scan_shift/passed: $(ECO_TOP)/checks.sha
	@echo "== scan shift through the chains of $(ECO_FINAL)/cdo_top.v (log $(@D)/scan_shift.log)"
	rm -f $@
	mkdir -p $(@D)
	$(NETLIST_SIM) scan-shift --simulator '$(NETLIST_SIM_CMD)' --level cdo_top --netlist $(ECO_FINAL)/cdo_top.v \
	    --netlist $(TILE_SIM_NETLIST) --chains $(TOP_CHAIN_ORDER) --tile-chains $(TILE_CHAIN_ORDER) \
	    --work $(@D)/run 2>&1 | tee $(@D)/scan_shift.log
	touch $@

$(ECO_TOP)/four_state/passed: $(ECO_TOP)/checks.sha
	rm -f $@
	mkdir -p $(@D)
	for netlist in $(ECO)/synth/synth.v $(ECO_FINAL)/cdo_top.v; do \
	    stage=$$(basename $$(dirname $$netlist)); \
	    echo "== four-state run of $$netlist (log $(@D)/$$stage.log)"; \
	    $(NETLIST_SIM) four-state --simulator '$(NETLIST_SIM_CMD)' --level cdo_top --netlist $$netlist \
	        --netlist $(TILE_SIM_NETLIST) --source rtl/cdo_pkg.sv --bench $(ECO)/src/tests/four_state/cdo_top_tb.sv \
	        --work $(@D)/$$stage 2>&1 | tee $(@D)/$$stage.log; \
	done
	touch $@

$(ECO_TOP)/port_clocks/passed: $(ECO_TOP)/checks.sha
	rm -f $@
	mkdir -p $(@D)
	for corner in $(PORT_CLOCK_CORNERS); do \
	    echo "== clock arrival at the port registers of the changed cdo_top at $$corner (log $(@D)/$$corner.log)"; \
	    LEVEL=cdo_top CORNER=$$corner CLOCK_DEF=$(ECO_FINAL)/cdo_top.def CLOCK_SPEF=$(ECO_FINAL)/cdo_top.spef \
	        CLOCK_OUT=$(@D) $(OPENROAD_CMD) scripts/port_clocks.tcl 2>&1 | tee $(@D)/$$corner.log; \
	done
	touch $@

$(ECO_TOP)/hold_cells/hold_cells.rpt: $(ECO_TOP)/checks.sha $(TILE)/hold_cells/cases.passed
	@echo "== hold cells of the changed cdo_top (log $(@D)/final.log)"
	mkdir -p $(@D)
	LEVEL=cdo_top HOLD_DEF=$(ECO_FINAL)/cdo_top.def HOLD_REPORT=$@ $(OPENROAD_CMD) scripts/hold_cells.tcl 2>&1 \
	    | tee $(@D)/final.log

$(ECO_TOP)/spare_cells/spare_cells.rpt: $(ECO_TOP)/checks.sha $(TILE)/spare_cells/cases.passed
	@echo "== spare cells of the changed cdo_top (log $(@D)/spare_cells.log)"
	mkdir -p $(@D)
	LEVEL=cdo_top SPARE_DEF=$(ECO_FINAL)/cdo_top.def SPARE_USED=$(ECO)/derive/used.txt SPARE_REPORT=$@ \
	    $(OPENROAD_CMD) scripts/spare_cells.tcl 2>&1 | tee $(@D)/spare_cells.log

$(ECO_TOP)/vt_leakage/passed: $(ECO_TOP)/checks.sha $(TILE)/vt_leakage/passed
	@echo "== Vt mix and typical leakage of the changed cdo_top (log $(@D)/vt_leakage.log)"
	rm -f $@
	mkdir -p $(@D)
	LEVEL=cdo_top VT_FIRST_DEF=$(TOP)/route/cdo_top.def VT_RECOVERED_DEF=$(ECO_FINAL)/cdo_top.def VT_OUT=$(@D) \
	    $(OPENROAD_CMD) scripts/vt_leakage.tcl 2>&1 | tee $(@D)/vt_leakage.log
	touch $@

$(ECO_TOP)/flat_timing/%.passed: $(ECO_TOP)/checks.sha $(FLAT)/cases.passed
	@echo "== flat timing of the engine with the changed top in $(word 1,$(subst _, ,$*)) mode at $(word 2,$(subst _, ,$*)) (log $(@D)/$*.log)"
	rm -f $@
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FLAT_BUILD=$(BUILD) FLAT_TOP_NETLIST=$(ECO_FINAL)/cdo_top.v \
	    FLAT_TOP_SPEF=$(ECO_FINAL)/cdo_top.spef FLAT_OUT=$(@D) $(STA_CMD) scripts/flat_timing.tcl 2>&1 | tee $(@D)/$*.log
	touch $@

# Hand-off views of the changed top
# They are written from the changed database as release 1.2's were from its own. The tile's stay release 1.2's.
ECO_HANDOFF := $(addprefix $(ECO_TOP)/handoff/cdo_top,.lef _func.sdc _shift.sdc .v _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef)
eco-handoff: $(HANDOFF)/cdo_top/MANIFEST.txt
.PHONY: eco-handoff

$(ECO_TOP)/handoff/inputs.sha: $(ECO_FINAL)/cdo_top.odb constraints/cdo_top/func.sdc constraints/cdo_top/shift.sdc \
    flow/stages/handoff.tcl flow/stages/handoff_model.tcl $(FLOW_COMMON) $(cdo_top_LAYOUT_DEPS) FORCE
	$(call stamp,$(ECO_FINAL)/cdo_top.v $(ECO_FINAL)/cdo_top.spef $(filter-out FORCE,$^),$(ROUTER_CMD))

$(ECO_TOP)/handoff/model.sdc: $(ECO_TOP)/handoff/inputs.sha
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/cdo_top/func.sdc > $@

$(ECO_TOP)/handoff/cdo_top.lef $(ECO_TOP)/handoff/cdo_top_func.sdc &: $(ECO_TOP)/handoff/inputs.sha
	@echo "== hand-off abstract and function mode constraints of the changed cdo_top"
	LEVEL=cdo_top LEVEL_DIR=$(ECO_TOP) MODE=func $(ROUTER_CMD) flow/stages/handoff.tcl 2>&1 | tee $(@D)/handoff.log

$(ECO_TOP)/handoff/cdo_top_shift.sdc: $(ECO_TOP)/handoff/inputs.sha
	@echo "== hand-off shift mode constraints of the changed cdo_top"
	LEVEL=cdo_top LEVEL_DIR=$(ECO_TOP) MODE=shift $(ROUTER_CMD) flow/stages/handoff.tcl 2>&1 | tee $(@D)/handoff_shift.log

$(ECO_TOP)/handoff/cdo_top_%.lib: $(ECO_TOP)/handoff/model.sdc
	@echo "== hand-off timing view of the changed cdo_top at $*"
	LEVEL=cdo_top LEVEL_DIR=$(ECO_TOP) CORNER=$* $(ROUTER_CMD) flow/stages/handoff_model.tcl 2>&1 | tee $(@D)/lib_$*.log

$(ECO_TOP)/handoff/cdo_top.v: $(ECO_TOP)/handoff/inputs.sha
	cp $(ECO_FINAL)/cdo_top.v $@

$(ECO_TOP)/handoff/cdo_top_%.spef: $(ECO_TOP)/handoff/inputs.sha
	cp $(ECO_FINAL)/cdo_top.spef $@

# Hand-off folder of the top
# Release 1.3 hands the top off from its metal-only change.
$(HANDOFF)/cdo_top/MANIFEST.txt: $(ECO_HANDOFF) $(ECO_FINAL)/cdo_top.gds $(ECO_TOP)/vt_leakage/passed \
    $(ECO_TOP)/spare_cells/spare_cells.rpt scripts/handoff.py
	python3 scripts/handoff.py --level cdo_top --build $(ECO) --out $(@D)
