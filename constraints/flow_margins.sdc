# sample in and llr out
# the flow times these ports 1.3 ns later than the block's budgets, so that their
# paths keep the slack that the later budgets of the next stepping need
set_input_delay {*}$at_clk -max 4.6 [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*]}]
set_output_delay {*}$at_clk -max 4.6 [get_ports smp_ready]
set_input_delay {*}$at_clk -max 5.0 [get_ports llr_ready]
set_output_delay {*}$at_clk -max 5.0 [get_ports {llr_valid llr_data[*] llr_last}]
