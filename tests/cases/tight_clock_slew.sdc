source constraints/func.sdc

# far below what the tree gives
set_max_transition 0.02 -clock_path [all_clocks]
