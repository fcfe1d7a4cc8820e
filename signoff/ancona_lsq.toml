include = ["signoff/ancona_lsq.limits.toml", "signoff/ancona_lsq_common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/ancona_lsq.v"
def = "$layout/ancona_lsq.def"
gds = "$layout/ancona_lsq.gds"

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/ancona_lsq*.lib"
built = "build/handoff/ancona_lsq*.lib"

[[rebuilt]]
committed = "views/ancona_lsq.lef"
built = "build/handoff/ancona_lsq.lef"

[[rebuilt]]
committed = "views/ancona_lsq_*.sdc"
built = "build/handoff/ancona_lsq_*.sdc"

# CONTROL BIT 2
# The train_disable bench. It counts for coverage and mutants.

[[extra_bench]]
top = "train_disable_tb"
files = ["tests/train_disable/train_disable_tb.sv"]
plusargs = ["+test=apply", "+test=training", "+test=reset"]
timescale = "1ns/1ps"
