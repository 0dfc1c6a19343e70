# worst paths by group of a routed layout, timed on the parasitics that sign-off
# extracted from it

PATHS_LAYOUT ?= $(BUILD)/9_final.odb
PATHS_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
PATHS_FUNC_SDC ?= constraints/func.sdc
PATHS_OUT ?= $(BUILD)/paths
PATHS_SESSIONS := func:slow:slow_1p08V_125C func:fast:fast_1p32V_m40C shift:fast:fast_1p32V_m40C

.PHONY: worst-paths worst-paths-eco worst-paths-corner worst-paths-bad path-detail path-detail-headroom lock-check-paths

# the layout is not rebuilt here, because the parasitics must be those of this
# very layout
worst-paths:
	@mkdir -p $(PATHS_OUT)
	@rm -f $(PATHS_OUT)/table_*.rst $(PATHS_OUT)/worst_paths.rst
	@for session in $(PATHS_SESSIONS); do \
	  mode=$${session%%:*}; rest=$${session#*:}; corner=$${rest%%:*}; spef=$${rest#*:}; \
	  sdc=constraints/shift.sdc; [ $$mode = func ] && sdc=$(PATHS_FUNC_SDC); \
	  LAYOUT=$(PATHS_LAYOUT) SPEF=$(PATHS_PARASITICS)/$$spef.spef MODE=$$mode CORNER=$$corner SDC=$$sdc \
	    TABLE=$(PATHS_OUT)/table_$${mode}_$${corner}.rst $(MAKE) --no-print-directory worst-paths-corner || exit 1; \
	done
	@{ printf '%s\n' '.. list-table::' '   :header-rows: 1' '' '   * - group' '     - check' '     - slack (ns)' \
	    '     - start' '     - end' '     - cells and wire (ns)' '     - skew (ns)'; \
	  cat $(PATHS_OUT)/table_func_slow.rst $(PATHS_OUT)/table_func_fast.rst $(PATHS_OUT)/table_shift_fast.rst; \
	} > $(PATHS_OUT)/worst_paths.rst
	@echo "table of $(PATHS_LAYOUT) in $(PATHS_OUT)/worst_paths.rst"
	@cat $(PATHS_OUT)/worst_paths.rst

worst-paths-eco:
	@$(MAKE) --no-print-directory worst-paths PATHS_LAYOUT=build/$(DESIGN)_eco/9_final.odb \
	  PATHS_PARASITICS=build/signoff/$(DESIGN)_eco/parasitics PATHS_FUNC_SDC=constraints/eco_func.sdc \
	  PATHS_OUT=build/$(DESIGN)_eco/paths

worst-paths-corner:
	@mkdir -p $(PATHS_OUT)
	$(call time_layout,scripts/worst_paths.tcl,$(PATHS_OUT)/worst_paths_$(MODE)_$(CORNER).log)

# every stage of the worst paths of the traced groups, with both clock trees and
# the cell places, to compare two layouts line by line
PATHS_DETAIL_SPEF ?= $(PATHS_PARASITICS)/slow_1p08V_125C.spef
PATHS_CONSTRAINTS_FIRST ?= 0
PATHS_CLOCKS ?= propagated
PATHS_CHECK ?= setup

path-detail:
	@mkdir -p $(PATHS_OUT)
	LAYOUT=$(PATHS_LAYOUT) SPEF=$(PATHS_DETAIL_SPEF) SDC=$(PATHS_FUNC_SDC) CONSTRAINTS_FIRST=$(PATHS_CONSTRAINTS_FIRST) \
	  CLOCKS=$(PATHS_CLOCKS) CHECK=$(PATHS_CHECK) REPORT=$(PATHS_OUT)/path_detail.txt $(call time_layout,scripts/path_detail.tcl,$(PATHS_OUT)/path_detail.log)

# the ports as the headroom check times them, on the flow's own extraction beside
# the layout and with the constraints read ahead of the parasitics
path-detail-headroom:
	@$(MAKE) --no-print-directory path-detail PATHS_DETAIL_SPEF=$(basename $(PATHS_LAYOUT))_slow.spef \
	  PATHS_CONSTRAINTS_FIRST=1 PATHS_OUT=$(PATHS_OUT)/headroom

# a group whose registers the netlist does not hold must fail the report
worst-paths-bad:
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,worst-paths-corner LAYOUT=$(PATHS_LAYOUT) SPEF=$(PATHS_PARASITICS)/slow_1p08V_125C.spef \
	  MODE=func CORNER=slow PATH_GROUPS=tests/cases/unmatched_path_group.tcl PATHS_OUT=$(PATHS_OUT)/bad \
	  TABLE=$(PATHS_OUT)/bad/table.rst,unmatched_path_group)

# the carrier loop's paths that the lock check touches, at slow in func, on the
# parasitics that sign-off extracted from the layout
LOCK_PATHS_OUT ?= $(BUILD)/lock_paths
lock-check-paths:
	@mkdir -p $(LOCK_PATHS_OUT)
	@LAYOUT=$(PATHS_LAYOUT) SPEF=$(PATHS_PARASITICS)/slow_1p08V_125C.spef MODE=func CORNER=slow SDC=$(PATHS_FUNC_SDC) \
	  PATH_GROUPS=scripts/lock_check_groups.tcl TABLE=$(LOCK_PATHS_OUT)/lock_check_paths.rst \
	  $(MAKE) --no-print-directory worst-paths-corner PATHS_OUT=$(LOCK_PATHS_OUT)
	@grep -A4 "^group" $(LOCK_PATHS_OUT)/worst_paths_func_slow.log
