# hand-off views of the routed base, the ECO, the metal-only revision and the derivative, written
# beside each layout in views/ and read back as the top reads them

VIEW_NAMES := .gds .lef _slow.lib _fast.lib .v _power.v _slow.spef _fast.spef _typ.spef _func.sdc _shift.sdc _pins.csv
rtl_view_files = $(addprefix $(1)/views/rtl/,$(notdir $(RTL)))
view_files = $(addprefix $(1)/views/$(DESIGN),$(VIEW_NAMES)) $(call rtl_view_files,$(1))
VIEW_SCRIPTS := flow/views.tcl flow/settings.tcl
RC_CORNERS := slow fast typ
FAST_CELL_LIB := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
BAD_VIEWS := $(BUILD)/view_checks/bad

.PHONY: handoff views eco-views fix-views check-views check-eco-views check-fix-views compare-pins check-views-bad \
  view-session view-text-run view-lef-run view-lib-run view-spef-run liberty-figures-run liberty-compare-run compare-pins-run \
  rtl-view-run check-rtl-views-bad

handoff: views eco-views fix-views check-views check-eco-views check-fix-views compare-pins check-views-bad teq4-check-views \
  teq4-compare-pins check-rtl-views-bad
	python3 scripts/check_views_liberty.py base $(BUILD)/view_checks ECO $(ECO)/view_checks revision $(FIX)/view_checks \
	  derivative $(TEQ4)/view_checks \
	  > $(BUILD)/view_checks/liberty_table.txt; \
	  status=$$?; cat $(BUILD)/view_checks/liberty_table.txt; exit $$status

views: $(call view_files,$(BUILD))
	$(call prune_views,$(BUILD))

eco-views: $(call view_files,$(ECO))
	$(call prune_views,$(ECO))

fix-views: $(call view_files,$(FIX))
	$(call prune_views,$(FIX))

# files of earlier view sets are removed, so that the folder holds the views alone
define prune_views
	@for file in $(1)/views/* $(1)/views/rtl/*; do \
	  case " rtl $(patsubst $(1)/views/%,%,$(call view_files,$(1))) " in *" $${file#$(1)/views/} "*) ;; *) rm -f $$file; echo "removed $$file";; esac; \
	done
	ls $(1)/views $(1)/views/rtl
endef

# the RTL of each layout, as its sign-off configuration's design description names it,
# with the patches that made the layout's copy
RTL_PATCHES_$(DESIGN) :=
RTL_PATCHES_$(DESIGN)_fix = $(FIX_PATCHES)
RTL_PATCHES_$(DESIGN)_eco = $(FIX_PATCHES)
RTL_PATCHES_$(DESIGN)4 = $(TEQ4_PATCHES)
rtl_description = $(shell sed -nE 's/^design = "(.*)"$$/\1/p' signoff/$(1).toml)

# the views are held to the report.json of each layout's sign-off run where one exists
RTL_RECORDS := build/signoff
# $(call rtl_check,LAYOUT,OPTIONS), with --require-record once the sign-off runs have ended
rtl_check = python3 scripts/rtl_views.py check $(2) $(if $(RTL_RECORDS),--record $(RTL_RECORDS)/$(notdir $(1))/report.json) \
  signoff/$(notdir $(1)).toml $(1)/views/rtl $(RTL_PATCHES_$(notdir $(1)))

# writing, one router session for each view: the abstract with the netlists and
# the pin order, the constraints of each mode, and the timing model of each corner
# $(call view_rules,LAYOUT,FUNCTIONAL_SDC)
define view_rules
$(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).v $(1)/views/$(DESIGN)_power.v $(1)/views/$(DESIGN)_pins.csv &: \
  $(1)/9_final.odb $(VIEW_SCRIPTS)
	$$(MAKE) --no-print-directory view-session VIEW_BUILD=$(1) VIEW=abstract

$(1)/views/$(DESIGN)_func.sdc: $(1)/9_final.odb $(2) $(VIEW_SCRIPTS)
	$$(MAKE) --no-print-directory view-session VIEW_BUILD=$(1) VIEW=func VIEW_SDC=$(2)

$(1)/views/$(DESIGN)_shift.sdc: $(1)/9_final.odb constraints/shift.sdc $(VIEW_SCRIPTS)
	$$(MAKE) --no-print-directory view-session VIEW_BUILD=$(1) VIEW=shift VIEW_SDC=constraints/shift.sdc

$(1)/views/$(DESIGN)_%.lib: $(1)/9_final.odb $(1)/9_final_%.spef $(1)/views/$(DESIGN)_func.sdc $(VIEW_SCRIPTS)
	$$(MAKE) --no-print-directory view-session VIEW_BUILD=$(1) VIEW=$$*

$(1)/views/$(DESIGN)_%.spef: $(1)/9_final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/$(DESIGN).gds: $(1)/9_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call rtl_view_files,$(1)) &: $(call rtl_description,$(notdir $(1))) $(RTL) $(RTL_PATCHES_$(notdir $(1))) \
  signoff/$(notdir $(1)).toml scripts/rtl_views.py
	python3 scripts/rtl_views.py write signoff/$(notdir $(1)).toml $(1)/views/rtl $(RTL_PATCHES_$(notdir $(1)))
endef

$(eval $(call view_rules,$(BUILD),constraints/func.sdc))
$(eval $(call view_rules,$(ECO),constraints/eco_func.sdc))
$(eval $(call view_rules,$(FIX),constraints/func.sdc))

view-session: override BUILD = $(VIEW_BUILD)/view_checks/$(VIEW)
view-session:
	@mkdir -p $(BUILD)
	$(call route,views)

# reading back, and the timing model against flat timing of the layout at the
# same budgets, one corner a session
# $(call view_checks,LAYOUT,FUNCTIONAL_SDC,LABEL)
define view_checks
	@mkdir -p $(1)/view_checks
	python3 scripts/check_views.py $(1)/views $(CELL_LIB) $(FAST_CELL_LIB)
	$(call rtl_check,$(1))
	@$(MAKE) --no-print-directory view-lef-run LEF=$(1)/views/$(DESIGN).lef PINS=$(1)/views/$(DESIGN)_pins.csv \
	  LOG=$(1)/view_checks/lef.log
	@for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory view-lib-run LIBERTY=$(1)/views/$(DESIGN)_$$corner.lib NETLIST=$(1)/views/$(DESIGN).v \
	    LOG=$(1)/view_checks/lib_$$corner.log || exit 1; \
	done
	@for rc in $(RC_CORNERS); do \
	  $(MAKE) --no-print-directory view-spef-run NETLIST=$(1)/views/$(DESIGN).v SPEF=$(1)/views/$(DESIGN)_$$rc.spef RC=$$rc \
	    LOG=$(1)/view_checks/spef_$$rc.log || exit 1; \
	done
	@for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory liberty-figures-run SIDE=flat CORNER=$$corner VIEW_BUILD=$(1) SDC=$(2) \
	    FIGURES=$(1)/view_checks/liberty_flat_$$corner.txt LOG=$(1)/view_checks/liberty_flat_$$corner.log && \
	  $(MAKE) --no-print-directory liberty-figures-run SIDE=model CORNER=$$corner SDC=$(1)/views/$(DESIGN)_func.sdc \
	    MODEL=$(1)/views/$(DESIGN)_$$corner.lib WRAPPER=$(1)/view_checks/wrapper_$$corner.v \
	    FIGURES=$(1)/view_checks/liberty_model_$$corner.txt LOG=$(1)/view_checks/liberty_model_$$corner.log || exit 1; \
	done
	@$(MAKE) --no-print-directory liberty-compare-run LIBERTY_FOLDERS="$(3) $(1)/view_checks"
endef

check-views: $(call view_files,$(BUILD))
	$(call view_checks,$(BUILD),constraints/func.sdc,base)

check-eco-views: $(call view_files,$(ECO))
	$(call view_checks,$(ECO),constraints/eco_func.sdc,ECO)

check-fix-views: $(call view_files,$(FIX))
	$(call view_checks,$(FIX),constraints/func.sdc,revision)

# the ECO moves the 24 sample-in pins and no other
compare-pins: $(BUILD)/views/$(DESIGN)_pins.csv $(ECO)/views/$(DESIGN)_pins.csv
	python3 scripts/compare_pins.py $^

view-text-run:
	python3 scripts/check_views.py $(VIEWS) $(CELL_LIB) $(FAST_CELL_LIB)

view-lef-run:
	$(call time_layout,scripts/check_views_lef.tcl,$(LOG))

view-lib-run:
	$(call time_layout,scripts/check_views_lib.tcl,$(LOG))

view-spef-run:
	$(call time_layout,scripts/check_views_parasitics.tcl,$(LOG))

liberty-figures-run:
	$(call time_layout,scripts/compare_liberty.tcl,$(LOG))

liberty-compare-run:
	python3 scripts/check_views_liberty.py $(LIBERTY_FOLDERS)

compare-pins-run:
	python3 scripts/compare_pins.py $(BASE_PINS) $(ECO_PINS)

rtl-view-run:
	python3 scripts/rtl_views.py check $(OPTIONS) $(if $(RECORD),--record $(RECORD)) $(CONFIG) $(RTL_VIEWS) $(PATCHES)

# each check of the views must fail its bad case, made from the views
check-views-bad: check-views $(ECO)/views/$(DESIGN)_pins.csv
	@mkdir -p $(BUILD)/checks $(BAD_VIEWS)/views $(BAD_VIEWS)/slow_as_fast
	@for view in $(VIEW_NAMES); do ln -sf $(abspath $(BUILD)/views/$(DESIGN))$$view $(BAD_VIEWS)/views/; done
	rm -f $(BAD_VIEWS)/views/$(DESIGN)_func.sdc
	sed -f tests/cases/library_driver.sed $(BUILD)/views/$(DESIGN)_func.sdc > $(BAD_VIEWS)/views/$(DESIGN)_func.sdc
	$(call expect_failure,view-text-run VIEWS=$(BAD_VIEWS)/views,library_driver)
	sed -f tests/cases/covered_supply_pins.sed $(BUILD)/views/$(DESIGN).lef > $(BAD_VIEWS)/covered_supply_pins.lef
	$(call expect_failure,view-lef-run LEF=$(BAD_VIEWS)/covered_supply_pins.lef PINS=$(BUILD)/views/$(DESIGN)_pins.csv LOG=$(BAD_VIEWS)/covered_supply_pins.log,covered_supply_pins)
	sed -f tests/cases/renamed_llr_ready.sed $(BUILD)/views/$(DESIGN)_slow.lib > $(BAD_VIEWS)/renamed_llr_ready.lib
	$(call expect_failure,view-lib-run LIBERTY=$(BAD_VIEWS)/renamed_llr_ready.lib NETLIST=$(BUILD)/views/$(DESIGN).v LOG=$(BAD_VIEWS)/renamed_llr_ready.log,renamed_llr_ready)
	sed -f tests/cases/dropped_net.sed $(BUILD)/views/$(DESIGN)_slow.spef > $(BAD_VIEWS)/dropped_net.spef
	$(call expect_failure,view-spef-run NETLIST=$(BUILD)/views/$(DESIGN).v SPEF=$(BAD_VIEWS)/dropped_net.spef RC=slow LOG=$(BAD_VIEWS)/dropped_net.log,dropped_net)
	sed -f tests/cases/slow_as_fast.sed $(BUILD)/views/$(DESIGN)_slow.lib > $(BAD_VIEWS)/slow_as_fast.lib
	cp $(BUILD)/view_checks/liberty_flat_slow.txt $(BUILD)/view_checks/liberty_flat_fast.txt \
	  $(BUILD)/view_checks/liberty_model_slow.txt $(BAD_VIEWS)/slow_as_fast/
	@$(MAKE) --no-print-directory liberty-figures-run SIDE=model CORNER=fast SDC=$(BUILD)/views/$(DESIGN)_func.sdc \
	  MODEL=$(BAD_VIEWS)/slow_as_fast.lib WRAPPER=$(BAD_VIEWS)/slow_as_fast/wrapper.v \
	  FIGURES=$(BAD_VIEWS)/slow_as_fast/liberty_model_fast.txt LOG=$(BAD_VIEWS)/slow_as_fast/model.log
	$(call expect_failure,liberty-compare-run LIBERTY_FOLDERS="slow_as_fast $(BAD_VIEWS)/slow_as_fast",slow_as_fast)
	sed -f tests/cases/moved_llr_pin.sed $(ECO)/views/$(DESIGN)_pins.csv > $(BAD_VIEWS)/moved_llr_pin.csv
	$(call expect_failure,compare-pins-run BASE_PINS=$(BUILD)/views/$(DESIGN)_pins.csv ECO_PINS=$(BAD_VIEWS)/moved_llr_pin.csv,moved_llr_pin)

# the RTL check must fail each bad set: the base's RTL given as Dabih-TEQ4's, the
# revision's without the lock check, a file missing or extra, a header dropped or
# carrying the base's lane count, a sign-off record of the base's RTL or with an RTL
# file more, a record missing where one is required, and
# Dabih-TEQ4's set written as if its copy took the lock check from outside its patch list
RTL_BAD = $(BUILD)/view_checks/bad_rtl

# $(call rtl_bad_case,CASE,LAYOUT,MESSAGE,SETTINGS)
define rtl_bad_case
	$(call expect_failure,rtl-view-run CONFIG=signoff/$(notdir $(2)).toml RTL_VIEWS=$(RTL_BAD)/$(1) PATCHES="$(RTL_PATCHES_$(notdir $(2)))" $(4),rtl_$(1))
	@grep "$(3)" $(BUILD)/checks/rtl_$(1).log || { echo "the RTL check did not fail $(1) with '$(3)'"; false; }
endef

check-rtl-views-bad: $(call rtl_view_files,$(BUILD)) $(call rtl_view_files,$(FIX)) $$(call rtl_view_files,$$(TEQ4))
	@mkdir -p $(BUILD)/checks && rm -rf $(RTL_BAD) && mkdir -p $(RTL_BAD)
	cp -r $(BUILD)/views/rtl $(RTL_BAD)/base_as_teq4
	$(call rtl_bad_case,base_as_teq4,$(TEQ4),^FAIL content: teq_dfe.sv differs)
	@grep "^FAIL lanes: teq_pkg.sv is marked" $(BUILD)/checks/rtl_base_as_teq4.log
	cp -r $(FIX)/views/rtl $(RTL_BAD)/no_lock_check
	{ head -n 2 $(FIX)/views/rtl/teq_dfe.sv; tail -n +3 $(BUILD)/views/rtl/teq_dfe.sv; } > $(RTL_BAD)/no_lock_check/teq_dfe.sv
	$(call rtl_bad_case,no_lock_check,$(FIX),^FAIL content: teq_dfe.sv differs)
	cp -r $(TEQ4)/views/rtl $(RTL_BAD)/missing_file && rm $(RTL_BAD)/missing_file/teq_sync.sv
	$(call rtl_bad_case,missing_file,$(TEQ4),^FAIL files: missing from .*teq_sync.sv)
	cp -r $(TEQ4)/views/rtl $(RTL_BAD)/extra_file && cp $(BUILD)/views/rtl/teq_dfe.sv $(RTL_BAD)/extra_file/teq_dfe_base.sv
	$(call rtl_bad_case,extra_file,$(TEQ4),^FAIL files: not in the design description .*teq_dfe_base.sv)
	cp -r $(TEQ4)/views/rtl $(RTL_BAD)/no_header && tail -n +3 $(TEQ4)/views/rtl/teq_lane.sv > $(RTL_BAD)/no_header/teq_lane.sv
	$(call rtl_bad_case,no_header,$(TEQ4),^FAIL header: teq_lane.sv does not begin)
	cp -r $(TEQ4)/views/rtl $(RTL_BAD)/base_lanes
	{ head -n 1 $(TEQ4)/views/rtl/teq_lane.sv; sed -n 2p $(BUILD)/views/rtl/teq_lane.sv; tail -n +3 $(TEQ4)/views/rtl/teq_lane.sv; } \
	  > $(RTL_BAD)/base_lanes/teq_lane.sv
	$(call rtl_bad_case,base_lanes,$(TEQ4),^FAIL lanes: teq_lane.sv is marked)
	cp -r $(TEQ4)/views/rtl $(RTL_BAD)/base_record
	sha256sum $(RTL) | sed -E -e 's#^([0-9a-f]+)  rtl/(.*)#  "$(TEQ4_SRC)/rtl/\2": "\1"#' -e '$$!s/$$/,/' -e '1i {"inputs": {' -e '$$a }}' \
	  > $(RTL_BAD)/base_record.json
	$(call rtl_bad_case,base_record,$(TEQ4),^FAIL record: teq_dfe.sv,RECORD=$(RTL_BAD)/base_record.json)
	cp -r $(TEQ4)/views/rtl $(RTL_BAD)/extra_record
	{ echo '{"inputs": {'; echo '  "$(TEQ4_SRC)/rtl/teq_extra.sv": "0",'; \
	  echo '  "$(TEQ4_SRC)/design.json": "'$$(sha256sum $(TEQ4_SRC)/design.json | cut -c1-64)'",'; \
	  sha256sum $(addprefix $(TEQ4_SRC)/,$(RTL)) | sed -E -e 's#^([0-9a-f]+)  (.*)#  "\2": "\1"#' -e '$$!s/$$/,/'; echo '}}'; } \
	  > $(RTL_BAD)/extra_record.json
	$(call rtl_bad_case,extra_record,$(TEQ4),^FAIL record: .*read RTL that the description does not list: .*teq_extra.sv,RECORD=$(RTL_BAD)/extra_record.json)
	cp -r $(TEQ4)/views/rtl $(RTL_BAD)/no_record
	$(call rtl_bad_case,no_record,$(TEQ4),^FAIL record: no sign-off record at,RECORD=$(RTL_BAD)/no_record.json OPTIONS=--require-record)
	python3 scripts/rtl_views.py write signoff/$(DESIGN)4.toml $(RTL_BAD)/unlisted_patch $(filter-out eco/lock_check.patch,$(TEQ4_PATCHES))
	$(call rtl_bad_case,unlisted_patch,$(TEQ4),^FAIL source: rtl/teq_dfe.sv at,PATCHES="$(filter-out eco/lock_check.patch,$(TEQ4_PATCHES))")
