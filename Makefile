DESIGN := dabih_teq
BUILD := build/$(DESIGN)
THREADS := 4
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
PACKAGE := rtl/teq_pkg.sv
RTL := $(PACKAGE) $(sort $(filter-out $(PACKAGE),$(wildcard rtl/*.sv)))
FLOW := flow/settings.tcl flow/setup.tcl constraints/func.sdc
LANES_RANGE := 2 3 4 5 6

include tools/tools.mk

.PHONY: synth floorplan pdn scan place eqcheck early check-floorplan check-floorplan-bad lanes-count clean FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb

# a stage is redone when the content of its inputs changes, so each stamp holds
# their hashes and is rewritten only when these differ
INPUTS_synth = $(RTL) tools/synth.tcl constraints/func.sdc
INPUTS_floorplan = $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW)
INPUTS_pdn = $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW)
INPUTS_scan = $(BUILD)/3_pdn.odb flow/scan.tcl $(FLOW)
INPUTS_place = $(BUILD)/4_scan.odb flow/place.tcl $(FLOW)
INPUTS_eqcheck = $(BUILD)/5_place.v $(RTL) scripts/drop_outputs.py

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

eqcheck: $(BUILD)/eqcheck/passed

$(BUILD)/eqcheck/passed: $(BUILD)/eqcheck.stamp
	$(call equivalence,$(BUILD)/eqcheck,$(BUILD)/5_place.v,$(BUILD)/stages)
	touch $@

early: $(BUILD)/5_place.def
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff/$(DESIGN).early -j $(THREADS)

check-floorplan: $(BUILD)/5_place.def
	python3 scripts/check_floorplan.py $< flow/settings.tcl

# the bad case must fail the check
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def flow/settings.tcl; then \
	  echo "check_floorplan.py passed a bad floorplan"; false; \
	else \
	  echo "check_floorplan.py failed the bad floorplan, as it must"; \
	fi

lanes-count: $(foreach lanes,$(LANES_RANGE),build/lanes/$(lanes)/1_synth.v)
	@for lanes in $(LANES_RANGE); do \
	  printf '%s ' $$lanes; grep -E '^ +[0-9]+ +[0-9.]+ cells' build/lanes/$$lanes/synth/cells.txt; \
	done | tee build/lanes/counts.txt

build/lanes/%/synth.stamp: $(INPUTS_synth) FORCE
	$(stamp)

build/lanes/%/1_synth.v: build/lanes/%/synth.stamp
	sed -E 's/(parameter int LANES = )[0-9]+/\1$*/' $(PACKAGE) > $(@D)/teq_pkg.sv
	$(call synthesize,$(@D)/teq_pkg.sv $(filter-out $(PACKAGE),$(RTL)),$@,$(@D)/stages,$(@D)/synth)

clean:
	rm -rf $(BUILD) build/lanes build/signoff/$(DESIGN).early
