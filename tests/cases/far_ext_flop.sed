# the ext_ready flop placed at x = 2,480 um, west of the extrinsic port strip
# and inside the back region
/^ *- u_ext_in\.ext_ready\$_DFF_PP0_ sg13g2_/ s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 2480000 \1 )/
