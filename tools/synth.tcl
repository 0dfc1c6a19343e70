# netlist, stages folder, report folder, then the sources
lassign $argv netlist stages reports
set sources [lrange $argv 3 end]

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count 4

# libraries, macros last
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $kit/lef/$sram.lef

# scan twins, clock gates, latches and delay cells are placed by the flow, never by synthesis
set_dont_use {sg13g2_sdfrbp* sg13g2_sdfrbpq* sg13g2_lgcp_1 sg13g2_dl* sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_tie_cells -per_port -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# registers as written, for the register-level checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top dabih_teq -ignore_assertions $sources
link_design dabih_teq
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $stages
write_netlist $netlist

report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 -group_count 20 > $reports/timing.txt
report_wns > $reports/wns.txt
report_tns >> $reports/wns.txt
