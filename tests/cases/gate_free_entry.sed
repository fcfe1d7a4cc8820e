/lsq_clock_gate alloc_gate (/,/\.enable/ s/\.enable(allocate)/.enable(allocate | (k == 5 \&\& !live[k]))/
