# smp_valid back on the west edge, where release 1.5 placed it
/^ *- smp_valid + NET smp_valid/,/;/ s/FIXED ( [0-9]* [0-9]* ) N/FIXED ( 0 1473100 ) E/
