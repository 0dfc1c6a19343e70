# laypnr's own settings and options, sourced by flow/setup.tcl in every stage

# no buffers against crosstalk, which no limit asks for
set_signoff_parts -noise_cures 0

# the tree builder spends skew on timing unless bounded, and the case ports
# (scan_en, test_mode) get buffer trees only when named
set cts_tool_options [list -max_skew $cts_max_skew]
set repair_design_tool_options {-case_ports}
set route_tool_options [list -droute_time_limit $route_time_limit]

# the last repair keeps nothing in hand at ends that meet its margin, where the
# settings turn off padding of those ends
set last_repair_tool_options [expr {$hold_pad_met_ends ? {} : {-hold_missed_only}}]
