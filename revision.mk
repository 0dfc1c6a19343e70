# the metal-only revision: the lock check of eco/lock_check.patch on a copy of the RTL,
# with its bench on the base cases and those of eco/cases

FIX := build/$(DESIGN)_fix
FIX_SRC := $(FIX)/src
FIX_RTL := $(addprefix $(FIX_SRC)/,$(RTL))
FIX_INPUTS := $(RTL) tb/dabih_teq_tb.sv design.json eco/lock_check.patch eco/bench.patch \
  $(wildcard tests/cases/*/*) $(wildcard eco/cases/*/*)

.PHONY: fix-bench fix-synth fix-cells

$(FIX_SRC)/design.json: $(FIX_INPUTS)
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)/tests
	cp -r rtl tb $(FIX_SRC)/
	cp -r tests/cases $(FIX_SRC)/tests/
	patch -s -d $(FIX_SRC) -p1 < eco/lock_check.patch
	patch -s -d $(FIX_SRC) -p1 < eco/bench.patch
	cp -r eco/cases/. $(FIX_SRC)/tests/cases/
	sed -E 's#"(rtl|tb|tests)/#"$(FIX_SRC)/\1/#' design.json > $@

fix-bench: $(FIX_SRC)/design.json
	signoff run signoff/$(DESIGN)_fix_bench.toml --only lock,design,bench --out build/signoff/$(DESIGN)_fix.bench -j $(THREADS)

fix-synth: $(FIX)/1_synth.v

$(FIX)/synth.stamp: $(INPUTS_synth) eco/lock_check.patch FORCE
	$(stamp)

$(FIX)/1_synth.v: $(FIX)/synth.stamp | $(FIX_SRC)/design.json
	$(call synthesize,$(FIX_RTL),$@,$(FIX)/stages,$(FIX)/synth)

# cells of the revision against the base, both synthesized from their RTL
fix-cells: $(BUILD)/1_synth.v $(FIX)/1_synth.v
	@for build in $(BUILD) $(FIX); do \
	  printf '%s ' $$build; grep -E '^ +[0-9]+ +[0-9.]+ cells' $$build/synth/cells.txt; \
	done | tee $(FIX)/cells.txt
