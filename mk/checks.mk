# Project checks: netlist simulations, the layout checks and flat timing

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

