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
