# Project checks: netlist simulations, the layout checks and flat timing

# Levels checked
# A level's layout stands in its own folder, in files named after the level, and it takes the settings and
# constraints of that name. The Makefile names the module and the tile of each level with a layout flow. The
# 1.1 GHz grade keeps the 1.0 GHz grade's modules, which the simulations and flat timing link by their module
# names. Both tops are synthesized from the patched RTL and simulated with the patched four-state bench.
CHECK_LEVELS := cdo_tile cdo_top cdo_tile_fast cdo_top_fast
FLAT_TOP_STAGE ?= final
cdo_tile_BENCH := tests/four_state/cdo_tile_tb.sv
cdo_top_BENCH := $(ECO)/src/tests/four_state/cdo_top_tb.sv
cdo_tile_fast_BENCH := tests/four_state/cdo_tile_tb.sv
cdo_top_fast_BENCH := $(ECO)/src/tests/four_state/cdo_top_tb.sv

# Defaults of a level
define check_level_defaults
$(1)_LEVEL ?= $(1)
$(1)_DIR ?= $(BUILD)/$(1)
$(1)_SYNTH ?= $(BUILD)/$(1)/synth/synth.v
$(1)_SCAN_DIR ?= $(BUILD)/$(1)
$(1)_HOLD_STAGES ?= route final
$(1)_FLAT_STAGE ?= $(FLAT_TOP_STAGE)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level_defaults,$(level))))
TOP_CHECK_LEVELS := $(foreach level,$(CHECK_LEVELS),$(if $($(level)_TILE),$(level)))

# Files of a level and of its tile
# level_file takes a level, a stage folder and the file endings. A file of the patched copy of the sources is
# made by applying the patches.
level_file = $(addprefix $($(1)_DIR)/$(2)/$($(1)_LEVEL),$(3))
tile_file = $(if $($(1)_TILE),$(call level_file,$($(1)_TILE),$(2),$(3)))
tile_path = $(if $($(1)_TILE),$($($(1)_TILE)_DIR)/$(2))
placed_odb = $($(1)_SCAN_DIR)/place/$($(1)_LEVEL).odb
tile_placed_odb = $(if $($(1)_TILE),$(call placed_odb,$($(1)_TILE)))
latest_def = $(or $(firstword $(foreach stage,$(2),$(wildcard $(call level_file,$(1),$(stage),.def)))),$(call level_file,$(1),$(lastword $(2)),.def))
patched_source = $(if $(filter $(ECO)/src/%,$(1)),$(ECO)/src/applied,$(1))

# Netlist simulations
# The scan shift runs each level's latest netlist against the chain order written at stitching, in which a top
# lists each tile chain that it threads. A level whose chains are stitched again on the clock tree takes the
# order that the cts stage wrote. The four-state run takes the synthesized netlist and the latest one. A
# top simulates with its tile's netlist in the tile instances. The bad cases of tests/cases are made once, from
# the 1.0 GHz levels' netlists, and must fail with the expected lines: scan_bad before every tile's scan shift,
# scan_bad_top before every top's, and scan_bad_reset before every four-state run.
SIM_STAGES := final route cts place
CHAIN_STAGES := cts place
NETLIST_SIM := python3 scripts/netlist_sim.py
sim_stage = $(firstword $(foreach stage,$(SIM_STAGES),$(if $(wildcard $(call level_file,$(1),$(stage),.v)),$(stage))) place)
sim_netlist = $(call level_file,$(1),$(call sim_stage,$(1)),.v)
tile_sim_netlist = $(if $($(1)_TILE),$(call sim_netlist,$($(1)_TILE)))
tile_netlist = $(if $($(1)_TILE),--netlist $(call sim_netlist,$($(1)_TILE)))
chain_stage = $(firstword $(foreach stage,$(CHAIN_STAGES),$(if $(wildcard $($(1)_SCAN_DIR)/$(stage)/chain_order.rpt),$(stage))) place)
chain_order = $($(1)_SCAN_DIR)/$(call chain_stage,$(1))/chain_order.rpt
scan_chains = --chains $(call chain_order,$(1)) $(if $($(1)_TILE),--tile-chains $(call chain_order,$($(1)_TILE)))
chain_files = $(wildcard $(call chain_order,$(1)) $(dir $(call chain_order,$(1)))chains.rpt \
    $(if $($(1)_TILE),$(call chain_order,$($(1)_TILE))))
RESET_CASE := tests/cases/scan_bad_reset
.PHONY: scan-shift four-state
scan-shift: scan-shift-cdo_tile scan-shift-cdo_top
four-state: four-state-cdo_tile four-state-cdo_top

# Bad scan chains of a level
define scan_cases
$($(1)_DIR)/scan_shift/cases.sha: $(call placed_odb,$(1)) $(call tile_placed_odb,$(1)) scripts/netlist_sim.py $(2)/make_case.py \
    $(2)/expected.txt tools/sim.mk FORCE
	$$(call stamp,$$(call sim_netlist,$(1)) $$(call tile_sim_netlist,$(1)) $$(call chain_files,$(1)) \
	    $$(filter-out FORCE %.odb,$$^),$$(NETLIST_SIM_CMD))

$($(1)_DIR)/scan_shift/cases.passed: $($(1)_DIR)/scan_shift/cases.sha
	@echo "== scan shift on the bad case of $(2) (log $$(@D)/bad_case.log)"
	rm -f $$@
	python3 $(2)/make_case.py $$(call sim_netlist,$(1)) $$(call chain_order,$(1)) $$(@D)/bad_case
	$$(NETLIST_SIM) scan-shift --simulator '$$(NETLIST_SIM_CMD)' --level $($(1)_DESIGN) \
	    --netlist $$(@D)/bad_case/$$(notdir $$(call sim_netlist,$(1))) $$(call tile_netlist,$(1)) $$(call scan_chains,$(1)) \
	    --work $$(@D)/bad_run --expect-failure $(2)/expected.txt 2>&1 | tee $$(@D)/bad_case.log
	touch $$@
endef
$(eval $(call scan_cases,cdo_tile,tests/cases/scan_bad))
$(eval $(call scan_cases,cdo_top,tests/cases/scan_bad_top))

# Control flop that keeps its start state
$(TILE)/four_state/cases.sha: $(call placed_odb,cdo_tile) rtl/cdo_pkg.sv $(cdo_tile_BENCH) scripts/netlist_sim.py \
    $(RESET_CASE)/make_case.py $(RESET_CASE)/expected.txt tools/sim.mk FORCE
	$(call stamp,$(call sim_netlist,cdo_tile) $(filter-out FORCE %.odb,$^),$(NETLIST_SIM_CMD))

$(TILE)/four_state/cases.passed: $(TILE)/four_state/cases.sha
	@echo "== four-state run on the bad case of $(RESET_CASE) (log $(@D)/bad_case.log)"
	rm -f $@
	python3 $(RESET_CASE)/make_case.py cdo_tile $(call sim_netlist,cdo_tile) $(@D)/bad_case
	$(NETLIST_SIM) four-state --simulator '$(NETLIST_SIM_CMD)' --level cdo_tile \
	    --netlist $(@D)/bad_case/$(notdir $(call sim_netlist,cdo_tile)) --source rtl/cdo_pkg.sv --bench $(cdo_tile_BENCH) \
	    --work $(@D)/bad_run --expect-failure $(RESET_CASE)/expected.txt 2>&1 | tee $(@D)/bad_case.log
	touch $@

# Scan shift and four-state runs of a level
define netlist_sim_level
scan-shift-$(1): $($(1)_DIR)/scan_shift/passed
four-state-$(1): $($(1)_DIR)/four_state/passed
.PHONY: scan-shift-$(1) four-state-$(1)

$($(1)_DIR)/scan_shift/inputs.sha: $($(1)_LAYOUT) $(call placed_odb,$(1)) $(call tile_placed_odb,$(1)) scripts/netlist_sim.py \
    tools/sim.mk FORCE
	$$(call stamp,$$(call sim_netlist,$(1)) $$(call tile_sim_netlist,$(1)) $$(call chain_files,$(1)) \
	    $$(filter-out FORCE %.odb,$$^),$$(NETLIST_SIM_CMD))

$($(1)_DIR)/scan_shift/passed: $($(1)_DIR)/scan_shift/inputs.sha $(if $($(1)_TILE),$(TOP),$(TILE))/scan_shift/cases.passed
	@echo "== scan shift through the chains of $$(call sim_netlist,$(1)) (log $$(@D)/scan_shift.log)"
	rm -f $$@
	$$(NETLIST_SIM) scan-shift --simulator '$$(NETLIST_SIM_CMD)' --level $($(1)_DESIGN) --netlist $$(call sim_netlist,$(1)) \
	    $$(call tile_netlist,$(1)) $$(call scan_chains,$(1)) --work $$(@D)/run 2>&1 | tee $$(@D)/scan_shift.log
	touch $$@

$($(1)_DIR)/four_state/inputs.sha: $($(1)_LAYOUT) $($(1)_SYNTH) $(call placed_odb,$(1)) $(call tile_placed_odb,$(1)) rtl/cdo_pkg.sv \
    $(call patched_source,$($(1)_BENCH)) scripts/netlist_sim.py tools/sim.mk FORCE
	$$(call stamp,$$(call sim_netlist,$(1)) $$(call tile_sim_netlist,$(1)) $($(1)_BENCH) \
	    $$(filter-out FORCE %.odb $($(1)_BENCH),$$^),$$(NETLIST_SIM_CMD))

$($(1)_DIR)/four_state/passed: $($(1)_DIR)/four_state/inputs.sha $(TILE)/four_state/cases.passed
	rm -f $$@
	for netlist in $($(1)_SYNTH) $$(call sim_netlist,$(1)); do \
	    stage=$$$$(basename $$$$(dirname $$$$netlist)); \
	    echo "== four-state run of $$$$netlist (log $$(@D)/$$$$stage.log)"; \
	    $$(NETLIST_SIM) four-state --simulator '$$(NETLIST_SIM_CMD)' --level $($(1)_DESIGN) --netlist $$$$netlist \
	        $$(call tile_netlist,$(1)) --source rtl/cdo_pkg.sv --bench $($(1)_BENCH) --work $$(@D)/$$$$stage 2>&1 \
	        | tee $$(@D)/$$$$stage.log; \
	done
	touch $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call netlist_sim_level,$(level))))

# Project sign-off scripts
# These measure what the sign-off command leaves to the project: the Vt mix and typical leakage, the top's
# outline and pins, the clock arrival at the port registers, hold and spare cells and flat timing across the
# hierarchy. Each one first runs its generated cases from tests/cases once, where the good case must pass and
# the bad case must fail with every line of its expected.txt. A check reads the latest layout that exists and
# never rebuilds it.
OPENROAD_CMD := openroad -exit -no_splash -no_init -threads $(THREADS)
STA_CMD := sta -exit -no_splash -no_init -threads $(THREADS)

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

# Run a case that cannot run, which must end with status 2 and print every expected line
# The fourth argument says what is run, and the fifth names the case in the messages.
define expect_status_2
	@echo "== $(4), which must fail with status 2"
	if $(1) > $(2) 2>&1; then cat $(2); echo "$(5) passed"; exit 1; else status=$$?; fi; \
	cat $(2); \
	if [ $$status -ne 2 ]; then echo "$(5) ended with status $$status"; exit 1; fi; \
	$(call expect_lines,$(2),$(3),,$(5)); \
	echo "$(5) failed as expected"
endef

# A check given a cut-off DEF must fail with status 2, the status of a check that cannot run
expect_cutoff = $(call expect_status_2,$(1),$(2),$(3),$(4) on a cut-off DEF,the cut-off DEF)

# Vt mix and typical leakage
# A routed level is counted twice: its first closed database (the route) and the recovered one (the final
# layout). A top adds its tiles' leakage from its tile level's own result, so the tile runs first. A missing
# database must fail the cases with status 2.
VT_STAGES := final recover route cts place
VT_CASE := tests/cases/vt_leakage_bad
vt_inputs = $(strip $(if $($(1)_TILE),VT_BLOCK_RESULTS='$($($(1)_TILE)_DESIGN) $(call tile_path,$(1),vt_leakage/result.tcl)'))
.PHONY: vt-leakage-cases
vt-leakage-cases: $(TILE)/vt_leakage/cases.passed

$(TILE)/vt_leakage/cases.sha: scripts/vt_leakage.tcl scripts/check_layout.tcl flow/platform.tcl flow/cdo_tile/settings.tcl $(VT_CASE)/make_case.py \
    $(VT_CASE)/expected.txt $(VT_CASE)/expected_missing.txt FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TILE)/vt_leakage/cases.passed: $(TILE)/vt_leakage/cases.sha
	@echo "== Vt mix check on the cases of $(VT_CASE)"
	rm -f $@
	python3 $(VT_CASE)/make_case.py $(@D)/case
	LEVEL=cdo_tile VT_FIRST_DEF=$(@D)/case/good/first.def VT_RECOVERED_DEF=$(@D)/case/good/recovered.def \
	    VT_OUT=$(@D)/case/good $(OPENROAD_CMD) scripts/vt_leakage.tcl > $(@D)/case/good.log 2>&1 \
	    || { cat $(@D)/case/good.log; exit 1; }
	$(call expect_failure,LEVEL=cdo_tile VT_FIRST_DEF=$(@D)/case/bad/first.def VT_RECOVERED_DEF=$(@D)/case/bad/recovered.def \
	    VT_OUT=$(@D)/case/bad $(OPENROAD_CMD) scripts/vt_leakage.tcl,$(@D)/case/bad.log,$(VT_CASE)/expected.txt)
	$(call expect_status_2,LEVEL=cdo_tile VT_FIRST_DEF=$(@D)/case/missing/first.def VT_RECOVERED_DEF=$(@D)/case/missing/recovered.def \
	    VT_OUT=$(@D)/case/missing $(OPENROAD_CMD) scripts/vt_leakage.tcl,$(@D)/case/missing.log,$(VT_CASE)/expected_missing.txt,Vt mix check with a missing database,the missing database)
	touch $@

define vt_leakage_level
vt-leakage-$(1): $($(1)_DIR)/vt_leakage/passed
.PHONY: vt-leakage-$(1)

$($(1)_DIR)/vt_leakage/inputs.sha: $($(1)_LAYOUT) scripts/vt_leakage.tcl scripts/check_layout.tcl flow/platform.tcl flow/$($(1)_LEVEL)/settings.tcl \
    $(call tile_path,$(1),vt_leakage/passed) FORCE
	$$(call stamp,$$(wildcard $(foreach stage,$(VT_STAGES),$(call level_file,$(1),$(stage),.def)) \
	    $(call tile_path,$(1),vt_leakage/result.tcl) $(call tile_file,$(1),views,.lef _TT.lib)) $$(filter-out FORCE,$$^))

$($(1)_DIR)/vt_leakage/passed: $($(1)_DIR)/vt_leakage/inputs.sha $(TILE)/vt_leakage/cases.passed
	@echo "== Vt mix and typical leakage of $(1) (log $$(@D)/vt_leakage.log)"
	rm -f $$@
	LEVEL=$($(1)_LEVEL) LEVEL_DIR=$($(1)_DIR) VT_BUILD=$(BUILD) $(call vt_inputs,$(1)) \
	    $$(OPENROAD_CMD) scripts/vt_leakage.tcl 2>&1 | tee $$(@D)/vt_leakage.log
	touch $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call vt_leakage_level,$(level))))

# Top outline, tile array and pins
TOP_FLOORPLAN_CASE := tests/cases/top_floorplan_bad

$(TOP)/checks/top_floorplan_cases.sha: scripts/check_top_floorplan.py scripts/check_floorplan.py flow/platform.tcl \
    flow/cdo_top/settings.tcl $(TOP_FLOORPLAN_CASE)/make_case.py $(TOP_FLOORPLAN_CASE)/expected.txt FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/checks/top_floorplan_cases.passed: $(TOP)/checks/top_floorplan_cases.sha
	@echo "== top floorplan check on the cases of $(TOP_FLOORPLAN_CASE)"
	rm -f $@
	python3 $(TOP_FLOORPLAN_CASE)/make_case.py $(@D)/top_floorplan_case
	python3 scripts/check_top_floorplan.py --settings flow/cdo_top/settings.tcl --placed $(@D)/top_floorplan_case/good/top.def \
	    > $(@D)/top_floorplan_case/good.log || { cat $(@D)/top_floorplan_case/good.log; exit 1; }
	$(call expect_failure,python3 scripts/check_top_floorplan.py --settings flow/cdo_top/settings.tcl \
	    --placed $(@D)/top_floorplan_case/bad/top.def,$(@D)/top_floorplan_case/bad.log,$(TOP_FLOORPLAN_CASE)/expected.txt)
	touch $@

define top_floorplan_level
check-floorplan-$(1): $($(1)_DIR)/checks/top_floorplan.passed
.PHONY: check-floorplan-$(1)

$($(1)_DIR)/checks/top_floorplan.sha: scripts/check_top_floorplan.py scripts/check_floorplan.py flow/platform.tcl \
    flow/$($(1)_LEVEL)/settings.tcl FORCE
	$$(call stamp,$$(wildcard $$(call latest_def,$(1),final route cts place) $(call tile_file,$(1),views,.lef)) \
	    $$(filter-out FORCE,$$^))

$($(1)_DIR)/checks/top_floorplan.passed: $($(1)_DIR)/checks/top_floorplan.sha $(TOP)/checks/top_floorplan_cases.passed
	@echo "== outline, tile array and pins of $$(call latest_def,$(1),final route cts place) (log $$(@D)/top_floorplan.log)"
	rm -f $$@
	python3 scripts/check_top_floorplan.py --settings flow/$($(1)_LEVEL)/settings.tcl \
	    --placed $$(call latest_def,$(1),final route cts place) 2>&1 | tee $$(@D)/top_floorplan.log
	touch $$@
endef
$(foreach level,cdo_top cdo_top_fast,$(eval $(call top_floorplan_level,$(level))))

# Clock arrival at the port registers, one corner a session
PORT_CLOCK_CORNERS := SS FF
CLOCK_CASE := tests/cases/port_clocks_bad
.PHONY: port-clocks-cases
port-clocks-cases: $(TILE)/port_clocks/cases.passed

$(TILE)/port_clocks/cases.sha: scripts/port_clocks.tcl scripts/check_layout.tcl flow/platform.tcl flow/cdo_tile/settings.tcl $(CLOCK_CASE)/make_case.py \
    $(CLOCK_CASE)/expected.txt FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TILE)/port_clocks/cases.passed: $(TILE)/port_clocks/cases.sha
	@echo "== port register clock check on the cases of $(CLOCK_CASE)"
	rm -f $@
	python3 $(CLOCK_CASE)/make_case.py $(@D)/case
	LEVEL=cdo_tile CORNER=SS CLOCK_DEF=$(@D)/case/good/tile.def CLOCK_SDC=$(@D)/case/good/func.sdc CLOCK_OUT=$(@D)/case/good \
	    $(OPENROAD_CMD) scripts/port_clocks.tcl > $(@D)/case/good.log 2>&1 || { cat $(@D)/case/good.log; exit 1; }
	$(call expect_failure,LEVEL=cdo_tile CORNER=SS CLOCK_DEF=$(@D)/case/bad/tile.def CLOCK_SDC=$(@D)/case/bad/func.sdc \
	    CLOCK_OUT=$(@D)/case/bad $(OPENROAD_CMD) scripts/port_clocks.tcl,$(@D)/case/bad.log,$(CLOCK_CASE)/expected.txt)
	touch $@

define port_clocks_level
port-clocks-$(1): $($(1)_DIR)/port_clocks/passed
.PHONY: port-clocks-$(1)

$($(1)_DIR)/port_clocks/inputs.sha: $($(1)_LAYOUT) scripts/port_clocks.tcl scripts/check_layout.tcl flow/platform.tcl flow/$($(1)_LEVEL)/settings.tcl \
    constraints/$($(1)_LEVEL)/func.sdc FORCE
	$$(call stamp,$$(wildcard $$(call latest_def,$(1),final route cts) $(call level_file,$(1),final,.spef) \
	    $(call tile_file,$(1),views,.lef _SS.lib _FF.lib)) $$(filter-out FORCE,$$^))

$($(1)_DIR)/port_clocks/passed: $($(1)_DIR)/port_clocks/inputs.sha $(TILE)/port_clocks/cases.passed
	rm -f $$@
	status=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
	    echo "== clock arrival at the port registers of $(1) at $$$$corner (log $$(@D)/$$$$corner.log)"; \
	    LEVEL=$($(1)_LEVEL) LEVEL_DIR=$($(1)_DIR) CLOCK_BUILD=$(BUILD) CORNER=$$$$corner $$(OPENROAD_CMD) scripts/port_clocks.tcl \
	        2>&1 | tee $$(@D)/$$$$corner.log || status=1; \
	done; \
	exit $$$$status
	touch $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call port_clocks_level,$(level))))

# Hold cells by what they fix
# A routed level is read twice, its first closed database (the route) and the final layout, from the DEF that
# each stage writes beside its database. The cases of
# tests/cases/hold_cells_bad run first: the good case must print every line of its expected_good.txt, the bad
# case must fail, and the cut-off DEF must fail with status 2.
HOLD_CASE := tests/cases/hold_cells_bad
hold_reports = { $(strip $(foreach stage,$(1),$(if $(filter-out $(firstword $(1)),$(stage)),echo;) cat $(2)/$(stage).rpt;)) }
.PHONY: hold-cells-cases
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
hold-cells-$(1): $($(1)_DIR)/hold_cells/hold_cells.rpt
.PHONY: hold-cells-$(1)

$($(1)_DIR)/hold_cells/inputs.sha: $($(1)_LAYOUT) scripts/hold_cells.tcl scripts/check_layout.tcl flow/platform.tcl \
    flow/$($(1)_LEVEL)/settings.tcl FORCE
	$$(call stamp,$$(wildcard $(foreach stage,$($(1)_HOLD_STAGES),$(call level_file,$(1),$(stage),.def)) \
	    $(call tile_file,$(1),views,.lef)) $$(filter-out FORCE,$$^))

$($(1)_DIR)/hold_cells/hold_cells.rpt: $($(1)_DIR)/hold_cells/inputs.sha $(TILE)/hold_cells/cases.passed
	rm -f $$@
	for stage in $($(1)_HOLD_STAGES); do \
	    echo "== hold cells of the $$$$stage layout of $(1) (log $$(@D)/$$$$stage.log)"; \
	    LEVEL=$($(1)_LEVEL) HOLD_DEF=$($(1)_DIR)/$$$$stage/$($(1)_LEVEL).def HOLD_BUILD=$(BUILD) HOLD_REPORT=$$(@D)/$$$$stage.rpt \
	        $$(OPENROAD_CMD) scripts/hold_cells.tcl 2>&1 | tee $$(@D)/$$$$stage.log; \
	done
	$$(call hold_reports,$($(1)_HOLD_STAGES),$$(@D)) > $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call hold_cells_level,$(level))))

# Spare cells by kind and region
# Each level's final layout is read from its DEF. The cases of tests/cases/spare_cells_bad run first: the good tile and top must print every line of
# their expected files, each bad tile must fail with the lines of its own, and the cut-off DEF must fail with
# status 2.
SPARE_CASE := tests/cases/spare_cells_bad
SPARE_BAD_CASES := missing_kind unknown_kind wrong_master not_fixed output_net foreign_tie wrong_polarity tie_output \
    tie_load scan_flop no_spares
.PHONY: spare-cells-cases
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
spare-cells-$(1): $($(1)_DIR)/spare_cells/spare_cells.rpt
.PHONY: spare-cells-$(1)

$($(1)_DIR)/spare_cells/inputs.sha: $($(1)_LAYOUT) scripts/spare_cells.tcl scripts/check_layout.tcl flow/platform.tcl \
    flow/$($(1)_LEVEL)/settings.tcl FORCE
	$$(call stamp,$$(wildcard $(call level_file,$(1),final,.def) $(call tile_file,$(1),views,.lef _TT.lib)) \
	    $$(filter-out FORCE,$$^))

$($(1)_DIR)/spare_cells/spare_cells.rpt $($(1)_DIR)/spare_cells/spare_cells.csv &: $($(1)_DIR)/spare_cells/inputs.sha \
    $(TILE)/spare_cells/cases.passed
	@echo "== spare cells of the final layout of $(1) (log $$(@D)/spare_cells.log)"
	LEVEL=$($(1)_LEVEL) SPARE_BUILD=$(BUILD) SPARE_DEF=$(call level_file,$(1),final,.def) SPARE_REPORT=$$(@D)/spare_cells.rpt \
	    $$(OPENROAD_CMD) scripts/spare_cells.tcl 2>&1 \
	    | tee $$(@D)/spare_cells.log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call spare_cells_level,$(level))))

# Flat timing of the engine, one mode and corner a session
# A top's routed netlist and parasitics are timed with every tile's own from the tile level's hand-off views. A
# top that is only placed is timed with FLAT_TOP_STAGE=place, on wires estimated from its placement. The good
# case of tests/cases/flat_timing_bad must also print every line of its expected_good.txt.
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_CASE := tests/cases/flat_timing_bad
flat_case = LEVEL=cdo_top FLAT_TOP_STAGE=final FLAT_TOP_NETLIST=$(1)/cdo_top.v FLAT_TOP_SPEF=$(1)/cdo_top.spef \
    FLAT_BLOCK_NETLIST=$(1)/cdo_tile.v FLAT_BLOCK_SPEF=$(1)/cdo_tile.spef FLAT_SDC=$(1)/func.sdc FLAT_OUT=$(1)/out CORNER=FF
flat_inputs = LEVEL=$($(1)_LEVEL) LEVEL_DIR=$($(1)_DIR) FLAT_BUILD=$(BUILD) FLAT_TOP_STAGE=$($(1)_FLAT_STAGE) \
    FLAT_BLOCK_LEVEL=$($(1)_TILE) FLAT_BLOCK_DESIGN=$($($(1)_TILE)_DESIGN)
flat_session = $(word $(2),$(subst _, ,$(1)))
.PHONY: flat-timing flat-timing-cases
flat-timing: flat-timing-cdo_top
flat-timing-cases: $(TOP)/flat_timing/cases.passed

$(TOP)/flat_timing/cases.sha: scripts/flat_timing.tcl scripts/check_layout.tcl flow/platform.tcl flow/cdo_top/settings.tcl $(FLAT_CASE)/make_case.py \
    $(FLAT_CASE)/expected.txt $(FLAT_CASE)/expected_good.txt FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/flat_timing/cases.passed: $(TOP)/flat_timing/cases.sha
	@echo "== flat timing on the cases of $(FLAT_CASE)"
	rm -f $@
	python3 $(FLAT_CASE)/make_case.py $(@D)/case
	$(call flat_case,$(@D)/case/good) $(STA_CMD) scripts/flat_timing.tcl > $(@D)/case/good.log 2>&1 \
	    || { cat $(@D)/case/good.log; exit 1; }
	$(call expect_lines,$(@D)/case/good.log,$(FLAT_CASE)/expected_good.txt)
	@echo "the good case passed"
	$(call expect_failure,$(call flat_case,$(@D)/case/bad) $(STA_CMD) scripts/flat_timing.tcl,$(@D)/case/bad.log,$(FLAT_CASE)/expected.txt)
	touch $@

define flat_timing_level
flat-timing-$(1): $(foreach session,$(FLAT_SESSIONS),$($(1)_DIR)/flat_timing/$(session).passed)
.PHONY: flat-timing-$(1)

$($(1)_DIR)/flat_timing/inputs.sha: $($(1)_LAYOUT) scripts/flat_timing.tcl scripts/check_layout.tcl flow/platform.tcl flow/$($(1)_LEVEL)/settings.tcl \
    $(wildcard constraints/$($(1)_LEVEL)/*.sdc) FORCE
	$$(call stamp,$$(wildcard $(call level_file,$(1),$($(1)_FLAT_STAGE),.v .spef .def) \
	    $(call tile_file,$(1),handoff,.v _SS.spef _FF.spef)) $$(filter-out FORCE,$$^),stage=$($(1)_FLAT_STAGE))

$($(1)_DIR)/flat_timing/estimate.done: $($(1)_DIR)/flat_timing/inputs.sha
	rm -f $$@
	if [ $($(1)_FLAT_STAGE) != final ]; then \
	    echo "== wires of the $($(1)_FLAT_STAGE) $(1) estimated from its placement (log $$(@D)/estimate.log)"; \
	    $(call flat_inputs,$(1)) CORNER=SS FLAT_STEP=estimate $$(OPENROAD_CMD) scripts/flat_timing.tcl 2>&1 \
	        | tee $$(@D)/estimate.log; \
	fi
	touch $$@

$(foreach session,$(FLAT_SESSIONS),$($(1)_DIR)/flat_timing/$(session).passed): $($(1)_DIR)/flat_timing/%.passed: \
    $($(1)_DIR)/flat_timing/estimate.done $(TOP)/flat_timing/cases.passed
	@echo "== flat timing of $(1) and its tiles in $$(call flat_session,$$*,1) mode at $$(call flat_session,$$*,2) (log $$(@D)/$$*.log)"
	rm -f $$@
	MODE=$$(call flat_session,$$*,1) CORNER=$$(call flat_session,$$*,2) $(call flat_inputs,$(1)) $$(STA_CMD) scripts/flat_timing.tcl \
	    2>&1 | tee $$(@D)/$$*.log
	touch $$@
endef
$(foreach level,$(TOP_CHECK_LEVELS),$(eval $(call flat_timing_level,$(level))))

# Project checks of the 1.1 GHz grade
LEVEL_CHECKS := scan-shift four-state port-clocks hold-cells spare-cells vt-leakage
.PHONY: fast-checks
fast-checks: $(foreach level,cdo_tile_fast cdo_top_fast,$(foreach check,$(LEVEL_CHECKS),$(check)-$(level))) \
    flat-timing-cdo_top_fast check-floorplan-cdo_top_fast
