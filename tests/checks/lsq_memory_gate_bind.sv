bind ancona_lsq lsq_memory_gate_check memory_gate_check (.*);
