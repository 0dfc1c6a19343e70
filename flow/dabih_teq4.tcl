# setup
# the derivative goes to the next stepping's top, whose sample-in and LLR
# budgets are its functional constraints. the flow keeps no margin beyond them:
# at placement, with ideal clocks, llr_ready keeps 1.81 ns and the extrinsic
# input 1.76 ns at these budgets, far above the 0.41 ns that the block keeps,
# and a later budget would only make repair buffer ports that already meet
set sdc constraints/eco_func.sdc
set flow_sdc {}
set estimate_sdc {constraints/estimate_port_hold.sdc}

# floorplan
# the first placement at four lanes holds 778,400 um2 of cells. the base grew by
# 1.056 from placement to routing, so the routed cells take about 822,100 um2,
# and with the SRAMs the core needs 3,890,000 um2 at 52%, 2,646.24 by 1,470.42 um
# at 1.8:1. the 89 um of added width go to the centre column
set core_sites 5513
set core_rows 389
set centre_column 529.44

# pins and port regions
# the sample-in pins stand on the north edge over the west band, as the base's
# ECO puts them, and the sample region becomes a strip under them. the extrinsic
# port flops and the LLR output stage leave the back region for strips at their
# east pins
set sample_pin_edge north
set sample_region_height 60.0
set sample_region_margin 40.0
set ext_port_units {u_ext_in.*}
set llr_port_units {u_demapper.llr_* u_demapper.stall* u_demapper.pass_done* u_demapper.spare_* u_demapper.u_spare_gate.*}
set port_logic_in_regions 1

# clock tree
# buffers and inverters of drive 4, 8 and 16. on release 1.5's placement the tree
# builder, left to itself, kept to the buffers alone and reached 2.74 ns of
# insertion with 0.46 ns of skew; with inverters beside the buffers each level
# takes the cell whose delay fits, which gave 2.28 ns and 0.25 ns there for about
# the same tree area and power, and gives 2.01 ns and 0.22 ns here
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# route
# the last repair pads only the ends that miss its margin. padding ends that met it
# took the extrinsic input's buffer from a 0.15 ns hold to 0.26 ns in release 1.7,
# for 0.31 ns of its setup
set hold_pad_met_ends 0

# finish
# the router reaches the Q pin of this flop on Metal1 with patches that break the
# Metal1 spacing rule, which its own check, on its gcell grid, passes and
# sign-off's routing check finds. the finish stage routes the net again from
# Metal2 up, so that only vias reach the pins
set reroute_nets [list {u_dfe.tap_q[2][2]}]

# the tree and global-route stages pad the tag filter's paths from the sample
# inputs to port_valid and smp_ready on estimates, beyond the hold margin that
# sign-off's parasitics ask (make port-inputs). the finish stage takes each cell
# down to the smallest size that keeps 0.11 ns at fast
set resize_cells {hold19975 sg13g2_buf_1 hold19985 sg13g2_dlygate4sd1_1 hold19986 sg13g2_dlygate4sd1_1}
