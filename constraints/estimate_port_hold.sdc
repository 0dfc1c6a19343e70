# sample, extrinsic and LLR inputs, hold on estimated wires
# the tree and global-route stages time the hold of these inputs from 0.25 ns, so
# that their 0.15 ns margin on estimates does not pad the port buffers of flops
# that stand at their pins. the last repair, on sign-off's corner parasitics, reads
# the real 0 ns and pads them to the 0.10 ns margin
set_input_delay {*}$at_clk -min 0.25 [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*] llr_ready ext_valid ext_llr[*] ext_last}]
