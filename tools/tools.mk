# synthesis: $(call synthesize,SOURCES,NETLIST,STAGES,REPORTS)
define synthesize
	@mkdir -p $(dir $(2)) $(3) $(4)
	gatesyn tools/synth.tcl $(2) $(3) $(4) $(1) > $(4)/synthesis.log 2>&1 || { tail -30 $(4)/synthesis.log; false; }
	@grep -E "FLOW-040|Error" $(4)/synthesis.log || true
endef

# a flow stage of the router: $(call route,STAGE)
define route
	$(PIN) laypnr -threads $(THREADS) -no_splash -exit -log $(BUILD)/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(BUILD)/$(1).log; false; }
endef

# equivalence of the placed netlist, scan shifting off and scan outputs dropped
# $(call equivalence,FOLDER,NETLIST,STAGES)
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) --threads $(THREADS) --remove-port scan_out \
	  --lib $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; false; }
	python3 scripts/drop_outputs.py $(2) $(1)/in/net.v scan_out
	cp -r $(3) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['$(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0, cfg_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status
endef

# equivalence of a netlist against the RTL of an earlier release, scan shifting off and
# scan outputs dropped: $(call release_equivalence,FOLDER,RELEASE_SOURCES,NETLIST,STAGES)
# the netlist's clock gates stand for the load enables of the older RTL. Registers are
# compared free, because the reference leaves some unnamed and a paired run ends without
# an answer even against its own RTL.
define release_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(PIN) gatesyn ref --top $(DESIGN) --threads $(THREADS) --remove-port scan_out \
	  --lib $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; false; }
	python3 scripts/drop_outputs.py $(3) $(1)/in/net.v scan_out
	cp -r $(4) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['$(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib']" \
	  "mode: replace" \
	  "clock_gates: as_enables" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0, cfg_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 2400" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
	cd $$(realpath $(1)) || exit 1; $(PIN) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; echo $$status > exit_code; \
	  grep -E "diagnosis|Verdict" eqcheck.out | cut -c 1-600; exit $$status
endef

# the run in FOLDER must have ended in a difference. No answer (exit 2) fails as a pass
# does, because a search that ran out of budget has not shown the fault.
define expect_difference
	@case "$$(cat $(1)/exit_code 2>/dev/null)" in \
	  1) grep -E "Found difference for|suspect:" $(1)/eqcheck.out | cut -c 1-300; \
	     echo "eqcheck found a difference in $(1)";; \
	  2) echo "eqcheck gave no answer in $(1), so the bad case is not shown to differ"; false;; \
	  0) echo "eqcheck passed the bad case in $(1)"; false;; \
	  *) echo "eqcheck did not judge the bad case in $(1)"; false;; \
	esac
endef

# a timing script of the router, its settings in the environment: $(call time_layout,SCRIPT,LOG)
define time_layout
	$(PIN) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null || { grep -E "^ *(pass|FAIL|Error)" $(2); false; }
	@grep -E "^(pass|FAIL|group|smp|llr|budgets|slack|tree|     )" $(2)
endef

# four-state simulation of a netlist with the kit's cell models: $(call simulate,LOG,TOP,FILES)
# a run of the testbench in the simulator, which must end in BENCH PASS: $(call bench_run,LOG,FILES AND PLUSARGS)
define bench_run
	@mkdir -p $(dir $(1))
	poppy sim --top dabih_teq_tb -nospecify -DFUNCTIONAL $(2) > $(1) 2>&1 || { grep -E "ERROR|error" $(1) | head -10; false; }
	@grep -q "^BENCH PASS" $(1) || { echo "no BENCH PASS in $(1)"; false; }
	@tail -1 $(1)
endef

define simulate
	@mkdir -p $(dir $(1))
	poppy sim --top $(2) -nospecify -DFUNCTIONAL $(3) > $(1) 2>&1 || { grep -E "ERROR|error|passed" $(1) | head -20; false; }
	@grep -E "passed|flops" $(1)
endef
