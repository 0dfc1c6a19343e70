# Dabih-TEQ4: the frozen RTL with the lock check of the metal-only revision and its own
# ID, at four lanes, laid out by the same flow with the settings of flow/dabih_teq4.tcl over those
# of the base

TEQ4 := build/$(DESIGN)4
TEQ4_SRC := $(TEQ4)/src
TEQ4_LANES := 4
TEQ4_CPUS := $(CPUS)
TEQ4_FUNC_SDC := constraints/eco_func.sdc
TEQ4_MAKE = $(MAKE) --no-print-directory BUILD=$(TEQ4) VARIANT=$(DESIGN)4 RTL_DIR=$(TEQ4_SRC)/rtl \
  PACKAGE_SOURCE=$(TEQ4_SRC)/rtl/teq_pkg.sv FUNC_SDC=$(TEQ4_FUNC_SDC) CPUS=$(TEQ4_CPUS) THREADS=$(THREADS)
TEQ4_PATCHES := eco/lock_check.patch eco/bench.patch eco/other_tags.patch eco/other_tags_bench.patch \
  eco/teq4_id.patch eco/teq4_bench.patch
TEQ4_INPUTS := $(wildcard rtl/*.sv) tb/dabih_teq_tb.sv design.json $(TEQ4_PATCHES) \
  $(wildcard tests/cases/*/*) $(wildcard eco/cases/*/*)

.PHONY: teq4 teq4-synth teq4-place teq4-bench teq4-early teq4-signoff teq4-checks teq4-corners teq4-picture teq4-worst-paths \
  teq4-floorplan-check teq4-floorplan-check-bad teq4-port-flops-placed teq4-port-flops-bad teq4-equivalence teq4-views \
  teq4-check-views teq4-compare-pins

# a copy of the RTL with the revision's lock check and tag filter and the derivative's ID patched in
# and the lane count replaced, the revision's bench and cases with it, and a design
# description that names them. rtl/ stays the frozen RTL of the base
$(TEQ4_SRC)/design.json: $(TEQ4_INPUTS)
	rm -rf $(TEQ4_SRC) && mkdir -p $(TEQ4_SRC)/tests
	cp -r rtl tb $(TEQ4_SRC)/
	cp -r tests/cases $(TEQ4_SRC)/tests/
	for patch in $(TEQ4_PATCHES); do patch -s --fuzz=0 -d $(TEQ4_SRC) -p1 < $$patch || exit 1; done
	cp -r eco/cases/. $(TEQ4_SRC)/tests/cases/
	sed -i 's#"build/$(DESIGN)_fix/src/tests/cases/"#"$(TEQ4_SRC)/tests/cases/"#' $(TEQ4_SRC)/tb/dabih_teq_tb.sv
	grep -q '"$(TEQ4_SRC)/tests/cases/"' $(TEQ4_SRC)/tb/dabih_teq_tb.sv
	sed -i -E 's/(parameter int LANES = )[0-9]+;/\1$(TEQ4_LANES);/' $(TEQ4_SRC)/rtl/teq_pkg.sv
	grep -q "parameter int LANES = $(TEQ4_LANES);" $(TEQ4_SRC)/rtl/teq_pkg.sv
	sed -E 's#"(rtl|tb|tests)/#"$(TEQ4_SRC)/\1/#' design.json > $@

teq4-synth: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) synth

teq4-place: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) place

teq4: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) gds

teq4-bench: $(TEQ4_SRC)/design.json
	signoff run signoff/$(DESIGN)4.toml --only lock,design,bench --out build/signoff/$(DESIGN)4.bench -j $(THREADS)

teq4-early: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) $(TEQ4)/5_place.def
	signoff run signoff/$(DESIGN)4.toml --early $(TEQ4)/5_place.def --out build/signoff/$(DESIGN)4.early -j $(THREADS)

teq4-floorplan-check: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) check-floorplan

# a sample-in pin put back on the west edge must fail the pin sides, and so must the
# derivative's settings with sample_pin_edge west, which the check holds against its table
teq4-floorplan-check-bad: teq4-floorplan-check
	@mkdir -p $(TEQ4)/checks
	sed -f tests/cases/west_sample_pin.sed $(TEQ4)/5_place.def > $(TEQ4)/checks/west_sample_pin.def
	@if VARIANT=$(DESIGN)4 python3 scripts/check_floorplan.py $(TEQ4)/checks/west_sample_pin.def flow/settings.tcl $(DESIGN)4 \
	  > $(TEQ4)/checks/west_sample_pin.log; then echo "check_floorplan.py passed a sample-in pin on the west edge"; false; fi
	@grep -q "^FAIL pins:" $(TEQ4)/checks/west_sample_pin.log && \
	  grep -q "smp_valid is on the west edge, not the north" $(TEQ4)/checks/west_sample_pin.log || \
	  { cat $(TEQ4)/checks/west_sample_pin.log; echo "the pin check did not name smp_valid"; false; }
	@echo "check_floorplan.py failed the sample-in pin on the west edge, as it must"
	sed -E 's/^set sample_pin_edge north$$/set sample_pin_edge west/' flow/$(DESIGN)4.tcl > $(TEQ4)/checks/west_setting.tcl
	@grep -q "^set sample_pin_edge west" $(TEQ4)/checks/west_setting.tcl
	@if VARIANT=../$(TEQ4)/checks/west_setting python3 scripts/check_floorplan.py $(TEQ4)/5_place.def flow/settings.tcl $(DESIGN)4 \
	  > $(TEQ4)/checks/west_setting.log; then echo "check_floorplan.py passed the derivative's settings with the sample-in pins west"; false; fi
	@grep -q "^FAIL pins:" $(TEQ4)/checks/west_setting.log && \
	  grep -q "the setting sample_pin_edge is west, where the specification puts the sample-in pins of $(DESIGN)4 on the north edge" \
	  $(TEQ4)/checks/west_setting.log || { cat $(TEQ4)/checks/west_setting.log; echo "the pin check did not name the setting"; false; }
	@echo "check_floorplan.py failed the derivative's settings with the sample-in pins west, as it must"

# port flops at their pins: each in the strip of its pins
teq4-port-flops-placed: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) port-flops PORT_FLOP_LAYOUT=$(TEQ4)/5_place.odb PORT_FLOP_REGIONS=1

teq4-port-flops-bad: teq4-port-flops-placed
	sed -f tests/cases/far_ext_flop.sed $(TEQ4)/5_place.def > $(TEQ4)/checks/far_ext_flop.def
	@if $(TEQ4_MAKE) port-flops PORT_FLOP_LAYOUT=$(TEQ4)/checks/far_ext_flop.def PORT_FLOP_REGIONS=1 \
	  > $(TEQ4)/checks/far_ext_flop.log 2>&1; then echo "the port-flop check passed an ext_ready flop outside its strip"; false; fi
	@grep "^FAIL group ext_ready" $(TEQ4)/checks/far_ext_flop.log
	@echo "the port-flop check failed the ext_ready flop outside its strip, as it must"

teq4-equivalence: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) equivalence

teq4-corners: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) corners

# the base's own checks of clocks, layout and simulation and the distance of the
# port flops from their pins. the ECO headroom does not apply, since the
# derivative's constraints are the next stepping's budgets themselves
teq4-checks: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) check-clocks check-layout check-reset-sim check-scan-sim port-flops PORT_FLOP_REGIONS=1 port-inputs
	$(MAKE) --no-print-directory teq4-port-inputs-bad

# three padding cells made the largest delay cell must each fail the port-input check:
# the extrinsic input's buffer made the largest delay cell, as release 1.7's route
# stage left it, the delay cell of ext_llr[3] made the largest, and a buffer of
# llr_ready's fan-out that lies off that input's worst hold path made a delay cell
.PHONY: teq4-port-inputs-bad
teq4-port-inputs-bad: teq4
	@mkdir -p $(TEQ4)/checks
	sed -f tests/cases/padded_port_inputs.sed $(TEQ4)/9_final.def > $(TEQ4)/checks/padded_port_inputs.def
	@test $$(diff $(TEQ4)/9_final.def $(TEQ4)/checks/padded_port_inputs.def | grep -c '^>') -eq 3 || \
	  { echo "tests/cases/padded_port_inputs.sed did not change three cells"; false; }
	for corner in fast slow; do cp $(TEQ4)/9_final_$$corner.spef $(TEQ4)/checks/padded_port_inputs_$$corner.spef; done
	@if $(TEQ4_MAKE) port-inputs PORT_INPUT_LAYOUT=$(TEQ4)/checks/padded_port_inputs.def \
	  > $(TEQ4)/checks/padded_port_inputs.log 2>&1; then echo "the port-input check passed the padded port inputs"; false; fi
	@grep "^FAIL port ext_valid: input39 sg13g2_dlygate4sd3_1" $(TEQ4)/checks/padded_port_inputs.log
	@grep "^FAIL port ext_llr\[3\]: hold20272 sg13g2_dlygate4sd3_1" $(TEQ4)/checks/padded_port_inputs.log
	@grep "^FAIL port llr_ready: fanout13888 sg13g2_dlygate4sd3_1" $(TEQ4)/checks/padded_port_inputs.log
	@echo "the port-input check failed each padded port input, as it must"

teq4-signoff: teq4
	taskset -c $(TEQ4_CPUS) signoff run signoff/$(DESIGN)4.toml --out build/signoff/$(DESIGN)4 -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory teq4-checks || status=1; exit $$status

teq4-picture: teq4
	$(TEQ4_MAKE) runs/$(DESIGN)4_layout.png runs/$(DESIGN)4_units.png

runs/$(DESIGN)4_layout.png: $(TEQ4)/9_final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef" \
	  DEF=$< SCALE=1.5 IMAGE=$@ openroad -no_splash -exit scripts/layout_image.tcl > $(TEQ4)/picture.log 2>&1 || { tail -5 $(TEQ4)/picture.log; false; }

runs/$(DESIGN)4_units.png: $(TEQ4)/9_final.def scripts/unit_image.py
	python3 scripts/unit_image.py $< $@ $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef --scale 1.5 | tee $(TEQ4)/layout_units.txt

# hand-off views, written and read back as those of the base
# the make that builds the derivative already has them as the rules of its BUILD
ifneq ($(BUILD),$(TEQ4))
$(eval $(call view_rules,$(TEQ4),$(TEQ4_FUNC_SDC)))
endif

teq4-views: teq4
	$(MAKE) --no-print-directory $(call view_files,$(TEQ4))
	$(call prune_views,$(TEQ4))

teq4-check-views: teq4-views
	$(call view_checks,$(TEQ4),$(TEQ4_FUNC_SDC),derivative)

# the sample-in pins stand where the base's ECO puts them, and two swapped pins fail
teq4-compare-pins: teq4-views $(ECO)/views/$(DESIGN)_pins.csv
	python3 scripts/compare_pins.py --same 'smp_*' $(ECO)/views/$(DESIGN)_pins.csv $(TEQ4)/views/$(DESIGN)_pins.csv
	@mkdir -p $(TEQ4)/checks
	sed -f tests/cases/swapped_sample_pins.sed $(TEQ4)/views/$(DESIGN)_pins.csv > $(TEQ4)/checks/swapped_sample_pins.csv
	@if python3 scripts/compare_pins.py --same 'smp_*' $(ECO)/views/$(DESIGN)_pins.csv $(TEQ4)/checks/swapped_sample_pins.csv \
	  > $(TEQ4)/checks/swapped_sample_pins.log; then echo "compare_pins.py passed two swapped sample-in pins"; false; fi
	@grep "^FAIL pins: smp_i\[0\]" $(TEQ4)/checks/swapped_sample_pins.log
	@echo "compare_pins.py failed the swapped sample-in pins, as it must"

# worst paths by group, on the parasitics of the derivative's sign-off
teq4-worst-paths:
	@$(MAKE) --no-print-directory worst-paths PATHS_LAYOUT=$(TEQ4)/9_final.odb \
	  PATHS_PARASITICS=build/signoff/$(DESIGN)4/parasitics PATHS_FUNC_SDC=$(TEQ4_FUNC_SDC) PATHS_OUT=$(TEQ4)/paths

# the revision's cases tell the check from its absence at four lanes: a copy of the
# derivative's RTL with the revision's patch taken out again must fail the carrier run,
# which holds the lock cases
TEQ4_COPY_RTL = $(COPY)/rtl/teq_pkg.sv $(sort $(filter-out %/teq_pkg.sv,$(wildcard $(COPY)/rtl/*.sv)))

.PHONY: teq4-no-check-bad teq4-bench-copy-run
teq4-no-check-bad: $(TEQ4_SRC)/design.json $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/checks && rm -rf $(TEQ4)/no_check && mkdir -p $(TEQ4)/no_check
	cp -r $(TEQ4_SRC)/rtl $(TEQ4)/no_check/
	patch -s -R --fuzz=0 -d $(TEQ4)/no_check -p1 < eco/lock_check.patch
	@! grep -q hand_on $(TEQ4)/no_check/rtl/teq_dfe.sv
	$(call expect_failure,teq4-bench-copy-run COPY=$(TEQ4)/no_check RUN=+test=carrier,teq4_no_check)

teq4-bench-copy-run:
	$(call bench_run,$(COPY)/bench.log,$(SIM_MODELS) $(TEQ4_COPY_RTL) $(TEQ4_SRC)/tb/dabih_teq_tb.sv $(RUN))

# the pass distance summed in stalled cycles too (tests/cases/stalled_distance.patch)
# must fail the back-pressure run, which holds lock cases under LLR back-pressure
.PHONY: teq4-stalled-distance-bad
teq4-stalled-distance-bad: $(TEQ4_SRC)/design.json $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/checks && rm -rf $(TEQ4)/stalled_distance && mkdir -p $(TEQ4)/stalled_distance
	cp -r $(TEQ4_SRC)/rtl $(TEQ4)/stalled_distance/
	patch -s --fuzz=0 -d $(TEQ4)/stalled_distance -p1 < tests/cases/stalled_distance.patch
	$(call expect_failure,teq4-bench-copy-run COPY=$(TEQ4)/stalled_distance RUN="+test=backpressure +seed=1",stalled_distance)

# the base's ID in the derivative's RTL must fail the register run, after power-on and
# after its bursts alike
.PHONY: teq4-id-bad
teq4-id-bad: $(TEQ4_SRC)/design.json $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/checks && rm -rf $(TEQ4)/base_id && mkdir -p $(TEQ4)/base_id
	cp -r $(TEQ4_SRC)/rtl $(TEQ4)/base_id/
	patch -s -R --fuzz=0 -d $(TEQ4)/base_id -p1 < eco/teq4_id.patch
	@grep -q "ID_VALUE = 16'h7E01;" $(TEQ4)/base_id/rtl/teq_regs.sv
	$(call expect_failure,teq4-bench-copy-run COPY=$(TEQ4)/base_id RUN=+test=registers,teq4_base_id)
	@grep "after power-on: register 0x00 reads 7e01, expected 7e41" $(TEQ4)/base_id/bench.log && \
	  grep "ID after three bursts: register 0x00 reads 7e01, expected 7e41" $(TEQ4)/base_id/bench.log || \
	  { echo "the register run did not fail on the ID read"; false; }
