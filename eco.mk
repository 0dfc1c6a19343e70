# the next stepping's ECO on the routed metal-only revision of the base, with its own sign-off

ECO := build/$(DESIGN)_eco
BASE := $(BUILD)
ECO_START := build/$(DESIGN)_fix
CELL_LIB := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco eco-signoff eco-budget eco-budget-bad eco-budget-run eco-checks eco-clock-corner

# the ECO's function is the revision's: its sign-off reads the revision's RTL and netlist
eco: $(ECO)/9_final.gds eco-budget $(ECO_START)/src/design.json $(ECO_START)/1_synth.v

ECO_FINAL := $(addprefix $(ECO)/9_final,.odb .def .v $(SPEF_CORNERS))
$(ECO_FINAL) &: private BUILD := $(ECO)
$(ECO_FINAL) &: $(ECO_START)/9_final.odb $(addprefix $(ECO_START)/9_final,$(SPEF_CORNERS)) \
  flow/eco.tcl flow/incremental.tcl tools/route_finish.tcl constraints/eco_func.sdc $(FLOW)
	@mkdir -p $(ECO)
	$(call route,eco)
	@grep -E "^(ports|  |sample-in|nets rerouted|kept as|cells of the revision|removed by)" $(ECO)/eco.log

$(ECO)/9_final.gds: $(ECO)/9_final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd out=$@ -rd tech=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef" \
	  -rd gds="$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(SRAM).gds"

eco-signoff: eco
	$(PIN) signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/$(DESIGN)_eco -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory eco-checks || status=1; exit $$status

# at most 4% of the revision's cells added or moved, and no flop added
eco-budget: $(ECO)/9_final.def
	python3 scripts/check_eco_budget.py $(ECO_START)/9_final.def $< $(CELL_LIB)

# a renamed flop reads as an added one, which the budget check must fail
eco-budget-bad: $(ECO)/9_final.def
	@mkdir -p $(ECO)/checks $(BUILD)/checks
	sed -f tests/cases/eco_added_flop.sed $< > $(ECO)/checks/added_flop.def
	$(call expect_failure,eco-budget-run ECO_DEF=$(ECO)/checks/added_flop.def,eco_added_flop)

eco-budget-run:
	python3 scripts/check_eco_budget.py $(ECO_START)/9_final.def $(ECO_DEF) $(CELL_LIB)

# clock insertion, skew and slew of the ECO layout, as for the base, and the
# floorplan check with the ECO's pin sides
eco-checks: $(ECO)/9_final.odb $(ECO)/9_final.def
	python3 scripts/check_floorplan.py $(ECO)/9_final.def flow/settings.tcl $(DESIGN)_eco
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=constraints/eco_func.sdc; \
	  $(MAKE) --no-print-directory eco-clock-corner LAYOUT=$< MODE=$$mode CORNER=$$corner SDC=$$sdc || exit 1; \
	done; done

eco-clock-corner: private BUILD := $(ECO)
eco-clock-corner:
	@mkdir -p $(ECO)/checks
	$(call time_layout,scripts/check_clocks.tcl,$(ECO)/checks/clocks_$(MODE)_$(CORNER).log)
