DESIGN := dabih_teq
BUILD := build/$(DESIGN)
THREADS := 8
CPUS := 0-7
PIN := taskset -c $(CPUS)
VARIANT :=
export THREADS BUILD VARIANT
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
PACKAGE := rtl/teq_pkg.sv
PACKAGE_SOURCE := $(PACKAGE)
# a layout built from a copy of the RTL names the copy's folder
RTL_DIR := rtl
RTL := $(PACKAGE_SOURCE) $(sort $(filter-out $(RTL_DIR)/teq_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
FLOW := flow/settings.tcl $(if $(VARIANT),flow/$(VARIANT).tcl) flow/setup.tcl flow/corner_rc.tcl flow/extract.tcl tools/router.tcl constraints/func.sdc constraints/eco_func.sdc constraints/flow_margins.sdc \
  constraints/estimate_port_hold.sdc
LANES_RANGE := 2 3 4 5 6

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORNERS := slow fast
MODES := func shift
SPEF_CORNERS := _slow.spef _fast.spef _typ.spef
FUNC_SDC := constraints/func.sdc
# the layout whose pin sides the floorplan check expects
LAYOUT_NAME = $(if $(VARIANT),$(VARIANT),$(DESIGN))

include tools/tools.mk

.PHONY: synth floorplan pdn scan place cts groute route finish gds layouts signoff base-signoff port-flops checks checks-bad picture \
  check-clocks check-layout check-eco check-reset-sim check-scan-sim corners corner-slack tree-figures tree-corner \
  check-clocks-bad check-eco-bad check-reset-sim-bad check-scan-sim-bad clock-corner equivalence \
  equivalence-release equivalence-release-bad release-equivalence-run early check-floorplan check-floorplan-bad lanes-count clean FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
finish: $(BUILD)/9_final.def
gds: $(BUILD)/9_final.gds

# a stage is redone when the content of its inputs changes, so each stamp holds
# their hashes and is rewritten only when these differ
INPUTS_synth = $(RTL) tools/synth.tcl constraints/func.sdc
INPUTS_floorplan = $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW)
INPUTS_pdn = $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW)
INPUTS_scan = $(BUILD)/3_pdn.odb flow/scan.tcl $(FLOW)
INPUTS_place = $(BUILD)/4_scan.odb flow/place.tcl $(FLOW)
INPUTS_cts = $(BUILD)/5_place.odb flow/cts.tcl $(FLOW)
INPUTS_groute = $(BUILD)/6_cts.odb flow/groute.tcl $(FLOW)
INPUTS_route = $(BUILD)/7_groute.odb flow/route.tcl flow/incremental.tcl tools/route_repair.tcl tools/route_finish.tcl $(FLOW)
INPUTS_finish = $(BUILD)/8_route.odb flow/finish.tcl $(FLOW)
INPUTS_equivalence = $(BUILD)/5_place.v $(RTL) scripts/drop_outputs.py

define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%.stamp: $$(INPUTS_$$*) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(call synthesize,$(RTL),$@,$(BUILD)/stages,$(BUILD)/synth)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call route,floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	$(call route,pdn)

$(BUILD)/4_scan.odb: $(BUILD)/scan.stamp
	$(call route,scan)

$(BUILD)/5_place.odb $(BUILD)/5_place.def $(BUILD)/5_place.v &: $(BUILD)/place.stamp
	$(call route,place)

$(BUILD)/6_cts.odb: $(BUILD)/cts.stamp
	$(call route,cts)

$(BUILD)/7_groute.odb: $(BUILD)/groute.stamp
	$(call route,groute)

$(BUILD)/8_route.odb: $(BUILD)/route.stamp
	$(call route,route)

$(addprefix $(BUILD)/9_final,.odb .def .v $(SPEF_CORNERS)) &: $(BUILD)/finish.stamp
	$(call route,finish)

$(BUILD)/9_final.gds: $(BUILD)/9_final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd out=$@ -rd tech=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef" \
	  -rd gds="$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(SRAM).gds"

equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/passed: $(BUILD)/equivalence.stamp
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/5_place.v,$(BUILD)/stages)
	touch $@

# the synthesized netlist against the RTL of release 1.2, taken from git
RELEASE := 07b9ce4
RELEASE_DIR = $(BUILD)/rtl_$(RELEASE)
RELEASE_RTL = $(RELEASE_DIR)/$(PACKAGE) $(addprefix $(RELEASE_DIR)/,$(sort $(filter-out $(PACKAGE),$(filter %.sv,$(shell git ls-tree --name-only $(RELEASE) rtl/)))))
INPUTS_equivalence_release = $(BUILD)/1_synth.v $(RELEASE_DIR)/$(PACKAGE) scripts/drop_outputs.py
GATE_ENABLE_BAD = $(BUILD)/flag_gate_stuck_high

$(BUILD)/rtl_%/$(PACKAGE):
	rm -rf $(BUILD)/rtl_$* && mkdir -p $(BUILD)/rtl_$*
	git archive $* rtl | tar -x -C $(BUILD)/rtl_$*

equivalence-release: $(BUILD)/equivalence_release/passed

$(BUILD)/equivalence_release/passed: $(BUILD)/equivalence_release.stamp
	$(call release_equivalence,$(@D),$(RELEASE_RTL),$(BUILD)/1_synth.v,$(BUILD)/stages)
	touch $@

release-equivalence-run:
	$(call release_equivalence,$(CHECK_FOLDER),$(RELEASE_RTL),$(CHECK_NETLIST),$(CHECK_STAGES))

# the preamble line's flags load on every edge, not only when the line shifts
$(GATE_ENABLE_BAD)/1_synth.v: $(RTL) tests/cases/flag_gate_stuck_high.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < tests/cases/flag_gate_stuck_high.patch
	$(call synthesize,$(addprefix $(@D)/,$(RTL)),$@,$(@D)/stages,$(@D)/synth)

equivalence-release-bad: $(GATE_ENABLE_BAD)/1_synth.v $(RELEASE_DIR)/$(PACKAGE)
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,release-equivalence-run CHECK_FOLDER=$(GATE_ENABLE_BAD)/equivalence CHECK_NETLIST=$< CHECK_STAGES=$(GATE_ENABLE_BAD)/stages,flag_gate_stuck_high)
	$(call expect_difference,$(GATE_ENABLE_BAD)/equivalence)

early: $(BUILD)/5_place.def
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff/$(DESIGN).early -j $(THREADS)

check-floorplan: $(BUILD)/5_place.def
	python3 scripts/check_floorplan.py $< flow/settings.tcl $(LAYOUT_NAME)

# the bad case must fail every check, a core filled just above the band must fail
# utilization, and the check must stop without FLOW_HOME
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def flow/settings.tcl $(DESIGN) > $(BUILD)/checks/bad_floorplan.log; then \
	  echo "check_floorplan.py passed a bad floorplan"; false; \
	fi
	@grep "^FAIL" $(BUILD)/checks/bad_floorplan.log
	@for check in outline utilization macros halos pins chains layers topmetal2; do \
	  grep -q "^FAIL $$check:" $(BUILD)/checks/bad_floorplan.log || { echo "the bad floorplan passed $$check"; exit 1; }; \
	done
	@echo "check_floorplan.py failed the bad floorplan, as it must"
	@if python3 scripts/check_floorplan.py tests/cases/crowded_core.def flow/settings.tcl $(DESIGN) > $(BUILD)/checks/crowded_core.log; then \
	  echo "check_floorplan.py passed a crowded core"; false; \
	fi
	@grep "^FAIL utilization:" $(BUILD)/checks/crowded_core.log
	@echo "check_floorplan.py failed a core filled above the band, as it must"
	@if env -u FLOW_HOME python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def flow/settings.tcl $(DESIGN) > $(BUILD)/checks/no_flow_home.log 2>&1; then \
	  echo "check_floorplan.py ran without FLOW_HOME"; false; \
	fi
	@grep "FLOW_HOME is not set" $(BUILD)/checks/no_flow_home.log
	@echo "check_floorplan.py stopped without FLOW_HOME, as it must"

lanes-count: $(foreach lanes,$(LANES_RANGE),build/lanes/$(lanes)/1_synth.v)
	@for lanes in $(LANES_RANGE); do \
	  printf '%s ' $$lanes; grep -E '^ +[0-9]+ +[0-9.]+ cells' build/lanes/$$lanes/synth/cells.txt; \
	done | tee build/lanes/counts.txt

build/lanes/%/synth.stamp: $(INPUTS_synth) FORCE
	$(stamp)

build/lanes/%/1_synth.v: build/lanes/%/synth.stamp
	sed -E 's/(parameter int LANES = )[0-9]+/\1$*/' $(PACKAGE) > $(@D)/teq_pkg.sv
	$(call synthesize,$(@D)/teq_pkg.sv $(filter-out $(PACKAGE),$(RTL)),$@,$(@D)/stages,$(@D)/synth)

picture: runs/layout.png runs/layout_units.png

# 1.5 um a pixel gives 1,719 pixels across the die
runs/layout.png: $(BUILD)/9_final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef" \
	  DEF=$< SCALE=1.5 IMAGE=$@ openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; false; }

runs/layout_units.png: $(BUILD)/9_final.def scripts/unit_image.py
	python3 scripts/unit_image.py $< $@ $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef --scale 1.5 | tee $(BUILD)/layout_units.txt

# sign-off and the own checks
# the four layouts are built, then judged side by side, each on its own cores (base,
# ECO, revision, derivative), with the hand-off views of all four written and read
# back beside them (make handoff). The RTL views are then held to the input hashes
# of the finished runs, and the own checks follow.
# a log of each run stands beside its folder in build/signoff
SIGNOFF_CPUS := 0-3 4-7 8-10 11-14
SIGNOFF_THREADS := 4
SIGNOFF_NAMES := $(DESIGN) $(DESIGN)_eco $(DESIGN)_fix $(DESIGN)4
TEQ4_BUILD_CPUS := 8-14

# the base with its ECO and revision on CPUS, the derivative beside them on its own
# cores, with the same thread count, so that each layout repeats exactly
layouts:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory gds eco fix > build/signoff/layouts_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory teq4 TEQ4_CPUS=$(TEQ4_BUILD_CPUS) > build/signoff/layouts_teq4.log 2>&1 & derivative=$$!; \
	status=0; \
	wait $$base || { tail -30 build/signoff/layouts_base.log; status=1; }; \
	wait $$derivative || { tail -30 build/signoff/layouts_teq4.log; status=1; }; \
	echo "layouts built, logs build/signoff/layouts_base.log and layouts_teq4.log"; exit $$status

signoff: layouts
	@set -- $(SIGNOFF_CPUS); jobs=""; \
	for name in $(SIGNOFF_NAMES); do \
	  taskset -c $$1 signoff run signoff/$$name.toml --out build/signoff/$$name -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    > build/signoff/$$name.log 2>&1 & jobs="$$jobs $$!"; shift; \
	done; \
	$(MAKE) --no-print-directory handoff > build/signoff/handoff.log 2>&1 & handoff=$$!; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for name in $(SIGNOFF_NAMES); do tail -n 1 build/signoff/$$name.log; done; \
	if wait $$handoff; then echo "hand-off views and pin comparisons passed, log build/signoff/handoff.log"; \
	else tail -20 build/signoff/handoff.log; echo "hand-off views or pin comparisons FAILED, log build/signoff/handoff.log"; status=1; fi; \
	$(foreach name,$(SIGNOFF_NAMES),$(call rtl_check,build/$(name),--require-record) || status=1;) \
	$(MAKE) --no-print-directory checks eco-checks fix-checks teq4-checks || status=1; exit $$status

# one layout at a time
base-signoff: $(BUILD)/9_final.gds
	$(PIN) signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory checks || status=1; exit $$status

checks: check-clocks check-layout check-eco check-reset-sim check-scan-sim

check-clocks: $(BUILD)/9_final.odb
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=$(FUNC_SDC); \
	  LAYOUT=$< MODE=$$mode CORNER=$$corner SDC=$$sdc $(MAKE) --no-print-directory clock-corner || exit 1; \
	done; done

clock-corner:
	@mkdir -p $(BUILD)/checks
	$(call time_layout,scripts/check_clocks.tcl,$(BUILD)/checks/clocks_$(MODE)_$(CORNER).log)

# figures of the clock tree on a stage database (6_cts or 7_groute), on the wire
# estimate of that stage, one corner a session
TREE_STAGE ?= 7_groute
TREE_ESTIMATE = $(if $(filter 7_groute,$(TREE_STAGE)),global_routing,placement)

tree-figures: $(BUILD)/$(TREE_STAGE).odb
	@mkdir -p $(BUILD)/tree
	@for corner in slow fast typ; do \
	  LAYOUT=$< CORNER=$$corner ESTIMATE=$(TREE_ESTIMATE) $(MAKE) --no-print-directory tree-corner || exit 1; \
	done > $(BUILD)/tree/$(TREE_STAGE).txt; status=$$?; cat $(BUILD)/tree/$(TREE_STAGE).txt; exit $$status

tree-corner:
	$(call time_layout,scripts/tree_figures.tcl,$(BUILD)/tree/$(notdir $(basename $(LAYOUT)))_$(CORNER).log)

# the flow's own slack in every mode and corner, one corner a session
corners: $(BUILD)/9_final.odb
	@mkdir -p $(BUILD)/corners
	@for mode in $(MODES); do for corner in $(CORNERS) typ; do \
	  sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=$(FUNC_SDC); \
	  LAYOUT=$< MODE=$$mode CORNER=$$corner SDC=$$sdc $(MAKE) --no-print-directory corner-slack || exit 1; \
	done; done | tee $(BUILD)/corners.txt

corner-slack:
	$(call time_layout,scripts/report_corners.tcl,$(BUILD)/corners/$(MODE)_$(CORNER).log)

ROUTED_DEF = $(BUILD)/9_final.def

check-layout: $(ROUTED_DEF)
	python3 scripts/check_floorplan.py $< flow/settings.tcl $(LAYOUT_NAME)

check-eco: $(BUILD)/9_final.odb
	@mkdir -p $(BUILD)/checks
	LAYOUT=$< $(call time_layout,scripts/check_eco.tcl,$(BUILD)/checks/eco.log)

# the kit's models switch in zero time, so each flop gets a clock-to-output delay
# to keep the clock tree's buffers from racing the data
$(BUILD)/sim/cells.v: $(KIT)/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.2 (\2, /' $< > $@

NETLIST = $(BUILD)/9_final.v
SIM_MODELS = $(BUILD)/sim/cells.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/$(SRAM).v
CHAIN_LENGTHS = $$(sed -nE 's/^scan: chain ([0-9]+) holds ([0-9]+) flops/+length_\1=\2/p' $(BUILD)/scan.log)

check-reset-sim: $(NETLIST) $(BUILD)/sim/cells.v
	$(call simulate,$(BUILD)/sim/reset_xprop.log,reset_xprop_tb,$(SIM_MODELS) $< tests/reset_xprop_tb.sv)

check-scan-sim: $(NETLIST) $(BUILD)/sim/cells.v
	$(call simulate,$(BUILD)/sim/scan_shift.log,scan_shift_tb,$(SIM_MODELS) $< tests/scan_shift_tb.sv $(CHAIN_LENGTHS))

# each own check must fail its bad case
define expect_failure
	@if $(MAKE) --no-print-directory $(1) > $(BUILD)/checks/$(2).log 2>&1; then \
	  echo "$(1) passed the bad case $(2)"; false; \
	else \
	  grep -E "FAIL|ERROR|failed" $(BUILD)/checks/$(2).log | head -5; echo "$(1) failed the bad case $(2), as it must"; \
	fi
endef

checks-bad: check-floorplan-bad check-layout-bad check-clocks-bad check-eco-bad check-reset-sim-bad check-scan-sim-bad

.PHONY: check-layout-bad
check-layout-bad: $(BUILD)/9_final.def
	@mkdir -p $(BUILD)/checks
	sed -f tests/cases/topmetal2_wire.sed $< > $(BUILD)/checks/topmetal2_wire.def
	$(call expect_failure,check-layout ROUTED_DEF=$(BUILD)/checks/topmetal2_wire.def,topmetal2_wire)

check-clocks-bad: $(BUILD)/9_final.odb
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,clock-corner LAYOUT=$< MODE=func CORNER=slow SDC=tests/cases/tight_clock_slew.sdc,tight_clock_slew)

check-eco-bad: $(BUILD)/9_final.odb
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,check-eco ECO_BUDGETS=tests/cases/late_sample_budget.txt,late_sample_budget)

$(BUILD)/sim/%.v: $(BUILD)/9_final.v tests/cases/%.sed
	sed -f tests/cases/$*.sed $< > $@

check-reset-sim-bad: $(BUILD)/sim/undriven_ready.v $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,check-reset-sim NETLIST=$<,undriven_ready)

check-scan-sim-bad: $(BUILD)/sim/broken_chain.v $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,check-scan-sim NETLIST=$<,broken_chain)

# the SRAM pin check of the bench's workload run, on the RTL and on a copy with
# the first extrinsic SRAM's read enable tied high, which it must fail
SRAM_PINS_RUN = $(BUILD)/sim/cells.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/$(SRAM).v \
  $(1) tb/sram_pins.sv tb/dabih_teq_tb.sv +test=workload

.PHONY: sram-pins sram-pins-run sram-pins-bad
sram-pins: $(BUILD)/sim/cells.v
	$(call bench_run,$(BUILD)/sim/sram_pins.log,$(call SRAM_PINS_RUN,$(RTL)))

sram-pins-run:
	$(call bench_run,$(LOG),$(call SRAM_PINS_RUN,$(SOURCES)))

sram-pins-bad: $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/checks && rm -rf $(BUILD)/all_15 && mkdir -p $(BUILD)/all_15
	cp -r rtl $(BUILD)/all_15/
	patch -s -d $(BUILD)/all_15 -p1 < tests/cases/all_15.patch
	$(call expect_failure,sram-pins-run SOURCES="$(addprefix $(BUILD)/all_15/,$(RTL))" LOG=$(BUILD)/all_15/sim.log,all_15)

clean:
	rm -rf $(BUILD) build/lanes build/signoff/$(DESIGN).early
include ci.mk
include eco.mk
include revision.mk
include paths.mk
include views.mk
include derivative.mk

# distance of each port flop from its pin, and with PORT_FLOP_REGIONS=1 each in
# the region that holds its port's flops by the pins
PORT_FLOP_REGIONS ?= 0
PORT_FLOP_LAYOUT ?= $(BUILD)/9_final.odb
PORT_FLOP_NAME ?= $(notdir $(basename $(PORT_FLOP_LAYOUT)))
port-flops: $(PORT_FLOP_LAYOUT)
	@mkdir -p $(BUILD)/checks
	LAYOUT=$< REGIONS=$(PORT_FLOP_REGIONS) REPORT=$(BUILD)/checks/port_flops_$(PORT_FLOP_NAME).txt \
	  $(call time_layout,scripts/port_flops.tcl,$(BUILD)/checks/port_flops_$(PORT_FLOP_NAME).log)
	@cat $(BUILD)/checks/port_flops_$(PORT_FLOP_NAME).txt

# hold padding of the port inputs on the layout's parasitics, one corner a session:
# no delay cell or hold buffer in a port input's fan-out beyond what the 0.10 ns
# margin asks, with the padding of the SRAM inputs counted beside them, not held
PORT_INPUT_LAYOUT ?= $(BUILD)/9_final.odb
PORT_INPUT_NAME ?= $(notdir $(basename $(PORT_INPUT_LAYOUT)))
port-inputs: $(PORT_INPUT_LAYOUT)
	@mkdir -p $(BUILD)/checks
	@for corner in fast slow; do \
	  LAYOUT=$< CORNER=$$corner SDC=$(FUNC_SDC) REPORT=$(BUILD)/checks/port_inputs_$(PORT_INPUT_NAME)_$$corner.txt \
	    $(MAKE) --no-print-directory port-inputs-run LOG=$(BUILD)/checks/port_inputs_$(PORT_INPUT_NAME)_$$corner.log || exit 1; \
	done
	python3 scripts/port_inputs_table.py $(BUILD)/checks/port_inputs_$(PORT_INPUT_NAME)_fast.txt \
	  $(BUILD)/checks/port_inputs_$(PORT_INPUT_NAME)_slow.txt | tee $(BUILD)/checks/port_inputs_$(PORT_INPUT_NAME).txt

.PHONY: port-inputs port-inputs-run
port-inputs-run:
	$(call time_layout,scripts/port_inputs.tcl,$(LOG))
