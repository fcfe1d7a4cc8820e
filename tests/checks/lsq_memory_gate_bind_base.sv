// The base layers carry the release 1.1 RTL, which has no CONTROL bit 2.
bind ancona_lsq lsq_memory_gate_check memory_gate_check (.*, .train_disable(1'b0));
