s/^\( *- \)u_sample_in\.smp_ready\$_DFF_PP0_ /\1u_sample_in.smp_ready_copy /
