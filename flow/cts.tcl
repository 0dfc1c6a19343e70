source flow/settings.tcl
set input $build/5_place.odb
source flow/setup.tcl

# tree
set cts_cells {}
if {[info exists cts_buffers]} {
  set cts_cells [list -buf_list $cts_buffers]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none {*}$cts_cells {*}$cts_tool_options
set_propagated_clock [all_clocks]

# port budgets from the built tree
set clock_tree_built 1
read_sdc $sdc
foreach file [concat $flow_sdc $estimate_sdc] {
  read_sdc $file
}
estimate_parasitics -placement

# repair
# scan_en is left free here so that the shift paths along the chains get hold
# repair, which the functional constraints alone would hide
unset_case_analysis [get_ports scan_en]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

# reports
report_clock_skew > $build/6_cts_skew.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 -fields {slew cap fanout} -digits 3 > $build/6_cts_setup.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 30 -digits 3 > $build/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_cts_electrical.rpt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

write_db $build/6_cts.odb
