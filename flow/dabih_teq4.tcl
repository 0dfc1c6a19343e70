# setup
# the derivative takes the block's port budgets alone, without the later budgets
# of the base's next stepping
set flow_sdc {}

# floorplan
# the first placement at four lanes holds 778,400 um2 of cells. the base grew by
# 1.056 from placement to routing, so the routed cells take about 822,100 um2,
# and with the SRAMs the core needs 3,890,000 um2 at 52%, 2,646.24 by 1,470.42 um
# at 1.8:1. the 89 um of added width go to the centre column
set core_sites 5513
set core_rows 389
set centre_column 529.44

# clock tree
# buffers and inverters of drive 4, 8 and 16. left to itself the tree builder keeps
# to the buffers alone and reaches 2.74 ns of insertion with 0.46 ns of skew; with
# inverters beside the buffers each level takes the cell whose delay fits, which
# gave 2.28 ns and 0.25 ns for about the same tree area and power
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
