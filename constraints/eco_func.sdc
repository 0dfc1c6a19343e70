source constraints/func.sdc

# sample in, next stepping
set_input_delay {*}$at_clk -max 4.1 [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*]}]
set_output_delay {*}$at_clk -max 4.1 [get_ports smp_ready]

# llr out, next stepping
set_input_delay {*}$at_clk -max 4.5 [get_ports llr_ready]
set_output_delay {*}$at_clk -max 4.5 [get_ports {llr_valid llr_data[*] llr_last}]
