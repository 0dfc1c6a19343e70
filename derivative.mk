# Dabih-TEQ4: the frozen RTL at four lanes, laid out by the same flow with the
# settings of flow/dabih_teq4.tcl over those of the base

TEQ4 := build/$(DESIGN)4
TEQ4_SRC := $(TEQ4)/src
TEQ4_LANES := 4
TEQ4_CPUS := $(CPUS)
TEQ4_MAKE = $(MAKE) --no-print-directory BUILD=$(TEQ4) VARIANT=$(DESIGN)4 PACKAGE_SOURCE=$(TEQ4_SRC)/teq_pkg.sv \
  CPUS=$(TEQ4_CPUS) THREADS=$(THREADS)

.PHONY: teq4 teq4-synth teq4-place teq4-bench teq4-early teq4-signoff teq4-checks teq4-corners teq4-picture teq4-worst-paths \
  teq4-floorplan-check teq4-equivalence teq4-views teq4-check-views teq4-area

# the package with the lane count replaced, and a design description that names it
$(TEQ4_SRC)/teq_pkg.sv: $(PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$(TEQ4_LANES);/' $< > $@
	grep -q "parameter int LANES = $(TEQ4_LANES);" $@

$(TEQ4_SRC)/design.json: design.json $(TEQ4_SRC)/teq_pkg.sv
	sed 's#"$(PACKAGE)"#"$(TEQ4_SRC)/teq_pkg.sv"#' $< > $@
	grep -q '"$(TEQ4_SRC)/teq_pkg.sv"' $@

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

teq4-equivalence: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) equivalence

teq4-corners: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) corners

# the base's own checks of clocks, layout and simulation, without the ECO headroom,
# which holds the next stepping's budgets that the derivative does not take
teq4-checks: $(TEQ4_SRC)/design.json
	$(TEQ4_MAKE) check-clocks check-layout check-reset-sim check-scan-sim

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
$(eval $(call view_rules,$(TEQ4),constraints/func.sdc))
endif

teq4-views: teq4
	$(MAKE) --no-print-directory $(call view_files,$(TEQ4))
	$(call prune_views,$(TEQ4))

teq4-check-views: teq4-views
	$(call view_checks,$(TEQ4),constraints/func.sdc,derivative)

# worst paths by group, on the parasitics of the derivative's sign-off
teq4-worst-paths:
	@$(MAKE) --no-print-directory worst-paths PATHS_LAYOUT=$(TEQ4)/9_final.odb \
	  PATHS_PARASITICS=build/signoff/$(DESIGN)4/parasitics PATHS_OUT=$(TEQ4)/paths
