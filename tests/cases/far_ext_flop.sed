# the ext_ready flop placed 1,000 um west of its pin
/^ *- u_ext_in\.ext_ready\$_DFF_PP0_ sg13g2_/ s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 1600000 \1 )/
