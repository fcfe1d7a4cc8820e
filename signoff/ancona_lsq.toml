include = ["signoff/ancona_lsq.limits.toml", "signoff/ancona_lsq_common.toml",
           "signoff/ancona_lsq_800.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/release/final"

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

# RESET RELEASE
# The reset release bench: a one-cycle core reset and a configuration reset
# that land on waiting results. It counts for coverage and mutants.

[[extra_bench]]
top = "reset_release_tb"
files = ["tests/reset_release/reset_release_tb.sv"]
plusargs = ["+test=core_reset", "+test=core_reset_long", "+test=cfg_reset"]
timescale = "1ns/1ps"

# RESET RELEASE PATCH
# The release layout is the release 1.2 layout with ten gates added beside
# the cells that they serve and only their nets routed again. Every cell of
# release 1.2 stays where it was, with its ports, pins, outline and clock
# tree, and the synthesis netlist of the new RTL is the reference of the
# equivalence check.

[frozen]
start = "build/eco/final/ancona_lsq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the reset release patch adds gates beside the release 1.2 cells and routes only the nets that it touches"
