# the metal-only revision: the lock check of eco/lock_check.patch and the sample port's
# tag filter of eco/other_tags.patch on a copy of the RTL, with its bench on the base
# cases and those of eco/cases

FIX := build/$(DESIGN)_fix
FIX_SRC := $(FIX)/src
FIX_RTL := $(addprefix $(FIX_SRC)/,$(RTL))
FIX_PATCHES := eco/lock_check.patch eco/bench.patch eco/other_tags.patch eco/other_tags_bench.patch
FIX_INPUTS := $(RTL) tb/dabih_teq_tb.sv design.json $(FIX_PATCHES) \
  $(wildcard tests/cases/*/*) $(wildcard eco/cases/*/*)

.PHONY: fix fix-bench fix-synth fix-cells fix-signoff fix-checks fix-clock-corner fix-corners fix-corner-slack \
  fix-bench-copy fix-start-phase-bad fix-other-tags-bad fix-carry-proof fix-carry-proof-run fix-carry-proof-bad

$(FIX_SRC)/design.json: $(FIX_INPUTS)
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)/tests
	cp -r rtl tb $(FIX_SRC)/
	cp -r tests/cases $(FIX_SRC)/tests/
	for patch in $(FIX_PATCHES); do patch -s --fuzz=0 -d $(FIX_SRC) -p1 < $$patch || exit 1; done
	cp -r eco/cases/. $(FIX_SRC)/tests/cases/
	sed -E 's#"(rtl|tb|tests)/#"$(FIX_SRC)/\1/#' design.json > $@

fix-bench: $(FIX_SRC)/design.json
	signoff run signoff/$(DESIGN)_fix.toml --only lock,design,bench --out build/signoff/$(DESIGN)_fix.bench -j $(THREADS)

# one run of the revision's bench in the simulator, on a copy of its RTL with PATCH applied
FIX_COPY = $(FIX)/$(basename $(notdir $(PATCH)))
RUN = +test=workload

fix-bench-copy: $(FIX_SRC)/design.json $(BUILD)/sim/cells.v
	rm -rf $(FIX_COPY) && mkdir -p $(FIX_COPY) && cp -r $(FIX_SRC)/rtl $(FIX_COPY)/
	patch -s -d $(FIX_COPY) -p1 < $(PATCH)
	$(call bench_run,$(FIX_COPY)/bench.log,$(SIM_MODELS) $(addprefix $(FIX_COPY)/,$(RTL)) $(FIX_SRC)/tb/dabih_teq_tb.sv $(RUN))

# a start phase one unit low must fail the bench
fix-start-phase-bad: $(FIX_SRC)/design.json $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,fix-bench-copy PATCH=tests/cases/start_phase_low.patch,start_phase_low)

# samples of other tags held behind the burst's at the port must fail the run of
# other tags, on its wait check
fix-other-tags-bad: $(FIX_SRC)/design.json $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,fix-bench-copy PATCH=tests/cases/other_tags_held.patch RUN=+test=other_tags,other_tags_held)
	@grep -m 1 "cycles at a low smp_ready" $(FIX)/other_tags_held/bench.log || \
	  { echo "the run of other tags failed, but not on its wait check"; false; }

# the carry that step 2'd2 of the start-phase sum reads is clear in every reachable state
fix-carry-proof: $(FIX_SRC)/design.json
	$(MAKE) --no-print-directory fix-carry-proof-run PREAMBLE=$(FIX_SRC)/rtl/teq_preamble.sv PROOF=$(FIX)/carry_proof

# the formal front end reads no concurrent assertion, so the copy goes without the preamble's own
fix-carry-proof-run:
	rm -rf $(PROOF) && mkdir -p $(PROOF)
	grep -v "assert property" $(PREAMBLE) > $(PROOF)/teq_preamble.sv
	cp $(dir $(PREAMBLE))teq_pkg.sv tests/preamble_carry.sv tests/formal_clock_gate.sv tests/preamble_carry.sby $(PROOF)/
	(cd $(PROOF) && sby -f preamble_carry.sby > sby.log 2>&1) || { grep -E "ERROR|failed|FAIL" $(PROOF)/sby.log | head -5; false; }
	@tail -1 $(PROOF)/sby.log

fix-carry-proof-bad: $(FIX_SRC)/design.json
	@mkdir -p $(BUILD)/checks && rm -rf $(FIX)/carry_kept && mkdir -p $(FIX)/carry_kept
	cp -r $(FIX_SRC)/rtl $(FIX)/carry_kept/
	patch -s -d $(FIX)/carry_kept -p1 < tests/cases/finish_carry_kept.patch
	$(call expect_failure,fix-carry-proof-run PREAMBLE=$(FIX)/carry_kept/rtl/teq_preamble.sv PROOF=$(FIX)/carry_kept/proof,finish_carry_kept)

fix-synth: $(FIX)/1_synth.v

$(FIX)/synth.stamp: $(INPUTS_synth) eco/lock_check.patch eco/other_tags.patch FORCE
	$(stamp)

$(FIX)/1_synth.v: $(FIX)/synth.stamp | $(FIX_SRC)/design.json
	$(call synthesize,$(FIX_RTL),$@,$(FIX)/stages,$(FIX)/synth)

# cells of the revision against the base, both synthesized from their RTL
fix-cells: $(BUILD)/1_synth.v $(FIX)/1_synth.v
	@for build in $(BUILD) $(FIX); do \
	  printf '%s ' $$build; grep -E '^ +[0-9]+ +[0-9.]+ cells' $$build/synth/cells.txt; \
	done | tee $(FIX)/cells.txt

# the layout: spare cells of the routed base rewired in metal, by a stage of its own
FIX_FINAL := $(addprefix $(FIX)/9_final,.odb .def .v $(SPEF_CORNERS))
$(FIX_FINAL) &: private BUILD := $(FIX)
$(FIX_FINAL) &: $(BASE)/9_final.odb flow/fix.tcl flow/incremental.tcl tools/route_finish.tcl $(FLOW)
	@mkdir -p $(FIX)
	$(call route,fix)
	@grep -E "^(fix: [0-9]|slack|cells of the base)" $(FIX)/fix.log

$(FIX)/9_final.gds: $(FIX)/9_final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd out=$@ -rd tech=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef" \
	  -rd gds="$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(SRAM).gds"

fix: $(FIX)/9_final.gds $(FIX)/1_synth.v

fix-signoff: fix
	$(PIN) signoff run signoff/$(DESIGN)_fix.toml --out build/signoff/$(DESIGN)_fix -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory fix-checks || status=1; exit $$status

# the base's own checks on the revision's layout and netlist
fix-checks: $(FIX)/9_final.odb $(FIX)/9_final.v $(BUILD)/sim/cells.v
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory fix-clock-corner LAYOUT=$(FIX)/9_final.odb MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc || exit 1; \
	done; done
	python3 scripts/check_floorplan.py $(FIX)/9_final.def flow/settings.tcl $(DESIGN)_fix
	BUILD=$(FIX) LAYOUT=$(FIX)/9_final.odb $(call time_layout,scripts/check_eco.tcl,$(FIX)/checks/eco.log)
	$(call simulate,$(FIX)/sim/reset_xprop.log,reset_xprop_tb,$(SIM_MODELS) $(FIX)/9_final.v tests/reset_xprop_tb.sv)
	$(call simulate,$(FIX)/sim/scan_shift.log,scan_shift_tb,$(SIM_MODELS) $(FIX)/9_final.v tests/scan_shift_tb.sv $(CHAIN_LENGTHS))

fix-clock-corner: private BUILD := $(FIX)
fix-clock-corner:
	@mkdir -p $(FIX)/checks
	$(call time_layout,scripts/check_clocks.tcl,$(FIX)/checks/clocks_$(MODE)_$(CORNER).log)

# the flow's own slack of the revision in every mode and corner
fix-corners: $(FIX)/9_final.odb
	@mkdir -p $(FIX)/corners
	@for mode in $(MODES); do for corner in $(CORNERS) typ; do \
	  $(MAKE) --no-print-directory fix-corner-slack LAYOUT=$< MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc || exit 1; \
	done; done | tee $(FIX)/corners.txt

fix-corner-slack: private BUILD := $(FIX)
fix-corner-slack:
	$(call time_layout,scripts/report_corners.tcl,$(FIX)/corners/$(MODE)_$(CORNER).log)

# the revision's bench with the lock cases on the patched RTL of the revision, the
# ECO and Dabih-TEQ4 at every lane count (DQ-35). The derivative's ID patch is left
# out, so the bench expects the ID of the two-lane parts at every count
.PHONY: lanes-check-patched lanes-check-patched-bad
lanes-check-patched: $(FIX_SRC)/design.json
	{ python3 scripts/lanes_check.py --design $(FIX_SRC)/design.json 2 3 4 5 6; \
	  echo $$? > build/lanes_check_patched.status; } | tee build/lanes_check_patched.txt
	@exit $$(cat build/lanes_check_patched.status)

# the pass distance summed in stalled cycles too must fail the back-pressure run at
# four lanes
LANES_BAD := build/stalled_distance/src
lanes-check-patched-bad: $(FIX_SRC)/design.json
	rm -rf $(LANES_BAD) && mkdir -p $(LANES_BAD)
	cp -r $(FIX_SRC)/rtl $(FIX_SRC)/tb $(LANES_BAD)/
	patch -s --fuzz=0 -d $(LANES_BAD) -p1 < tests/cases/stalled_distance.patch
	sed 's#"$(FIX_SRC)/\(rtl\|tb\)/#"$(LANES_BAD)/\1/#' $(FIX_SRC)/design.json > $(LANES_BAD)/design.json
	@grep -q '"$(LANES_BAD)/rtl/teq_dfe.sv"' $(LANES_BAD)/design.json
	@if python3 scripts/lanes_check.py --design $(LANES_BAD)/design.json 4 > build/stalled_distance/lanes_check.txt 2>&1; then \
	  cat build/stalled_distance/lanes_check.txt; echo "lanes_check.py passed the stalled distance sum"; false; fi
	@grep "^failed: LANES 4 +test=backpressure +seed=1" build/stalled_distance/lanes_check.txt || \
	  { cat build/stalled_distance/lanes_check.txt; echo "lanes_check.py did not fail the back-pressure run"; false; }
	@tail -1 build/stalled_distance/lanes_check.txt
	@echo "lanes_check.py failed the stalled distance sum, as it must"
