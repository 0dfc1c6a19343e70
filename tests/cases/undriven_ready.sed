s/\.X(smp_ready))/.X(smp_ready_cut))/
