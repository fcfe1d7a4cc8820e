/lsq_clock_gate write_gate (/,/\.enable/ s/\.enable(write_enable)/.enable(write_enable | read_enable)/
