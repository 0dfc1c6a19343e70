# every data input, hold before the last repair
# the tree and global-route stages on estimated wires, and the router's repair on
# its own extraction, pad hold to 0.15 ns, which would give the port buffers delay
# cells that sign-off's parasitics do not ask for. they time these inputs from
# 0.25 ns, and the last repair, on sign-off's corner parasitics, reads the real
# 0 ns and pads them to the 0.10 ns margin
set_input_delay {*}$at_clk -min 0.25 [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*] llr_ready ext_valid ext_llr[*] ext_last}]
set_input_delay {*}$at_clk -min 0.25 [get_ports {bst_start bst_slots[*] bst_tag[*]}]
set_input_delay {*}$at_clk -min 0.25 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$at_cfg -min 0.25 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[8]}]
