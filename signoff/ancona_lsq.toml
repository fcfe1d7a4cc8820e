include = ["signoff/ancona_lsq.limits.toml", "signoff/ancona_lsq_common.toml",
           "signoff/ancona_lsq_800.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/eco/final"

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

# METAL-ONLY ECO
# Release 1.2 is the base layers of release 1.1 with CONTROL bit 2 wired
# onto their spare cells. Only M1 to M5 and V0 to V4 may differ from the
# base, and the synthesis netlist of the new RTL is the reference of the
# equivalence check.

[frozen]
start = "build/base/final/ancona_lsq.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "the CONTROL bit 2 patch of release 1.2 is metal only: it reconnects spare cells of the base layers and routes on M5 and below"
