# a bound on a port that the block does not have
set_input_delay 1.0 -clock clk [get_ports smp_strobe]
