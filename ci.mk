# checks run on every landing

CI_OUT := build/signoff/$(DESIGN).ci

.PHONY: ci model-test bench-signoff check-placed check-placed-bad

ci: model-test bench-signoff fix-bench fix-other-tags-bad fix-carry-proof fix-carry-proof-bad sram-pins sram-pins-bad check-placed check-placed-bad \
  check-floorplan check-floorplan-bad equivalence early teq4-bench teq4-floorplan-check teq4-floorplan-check-bad \
  teq4-port-flops-placed teq4-port-flops-bad teq4-early teq4-no-check-bad teq4-stalled-distance-bad teq4-id-bad
	@echo "ci: every check passed"

model-test:
	python3 -m pytest -q model

bench-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT) -j $(THREADS)

# unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies in the placed design
check-placed: $(BUILD)/5_place.odb
	$(call route,check_placed)

# each bad input must fail the check above
check-placed-bad: $(BUILD)/5_place.odb
	@mkdir -p build/ci
	grep -v set_output_delay constraints/func.sdc > build/ci/no_output_delay.sdc
	cat constraints/func.sdc tests/cases/unmatched_constraint.sdc > build/ci/unmatched.sdc
	@for bad in no_output_delay unmatched; do \
	  if CHECK_SDC=build/ci/$$bad.sdc $(MAKE) --no-print-directory -s check-placed-run > build/ci/$$bad.log 2>&1; then \
	    echo "the placed-design check passed a bad input ($$bad)"; exit 1; \
	  else \
	    echo "the placed-design check failed the bad input $$bad, as it must"; \
	  fi; \
	done

.PHONY: check-placed-run
check-placed-run:
	$(call route,check_placed)

# the bench at every lane count from 2 to 6, outside CI (DR-11). tee would hide the
# script's exit status, so the status is kept in a file of its own
.PHONY: lanes-check
lanes-check:
	@mkdir -p build
	{ python3 scripts/lanes_check.py 2 3 4 5 6; echo $$? > build/lanes_check.status; } | tee build/lanes_check.txt
	@exit $$(cat build/lanes_check.status)
