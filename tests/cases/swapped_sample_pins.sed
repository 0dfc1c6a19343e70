# smp_i[0] and smp_i[1] change places
s/^north,smp_i\[0\],Metal4,/north,smp_i[1],Metal4,/; t
s/^north,smp_i\[1\],Metal4,/north,smp_i[0],Metal4,/
