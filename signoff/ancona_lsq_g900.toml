# The 900 MHz grade: the release 1.2 RTL, bench and boundary, laid out
# afresh from RTL in build/g900 and closed at a 1.111 ns core clock. Its
# hand-off views stand in views/g900, apart from the 800 MHz level's.
include = ["signoff/ancona_lsq_g900.limits.toml", "signoff/ancona_lsq_common.toml"]
design = "build/g900/design.json"
patience = 3

# MODES
# The functional constraints take the grade's periods and port budgets
# from their table by LSQ_LEVEL.

[[mode]]
name = "func"
sdc = ["constraints/ancona_lsq_func.sdc"]
vars = { LSQ_LEVEL = "ancona_lsq_g900" }

[[mode]]
name = "shift"
sdc = ["constraints/ancona_lsq_shift.sdc"]

# SETUP GOAL
# Setup at SS at least 0 in func, with the 40 ps uncertainty and 5% OCV
# that both levels share. The 800 MHz level's +60 ps goal is not the grade's.

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[vars]
layout = "build/g900/release/final"

[files]
synth = "build/g900/synth/ancona_lsq.v"
def = "$layout/ancona_lsq.def"
gds = "$layout/ancona_lsq.gds"

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/g900/ancona_lsq*.lib"
built = "build/g900/handoff/ancona_lsq*.lib"

[[rebuilt]]
committed = "views/g900/ancona_lsq.lef"
built = "build/g900/handoff/ancona_lsq.lef"

[[rebuilt]]
committed = "views/g900/ancona_lsq_*.sdc"
built = "build/g900/handoff/ancona_lsq_*.sdc"

# CONTROL BIT 2
# The train_disable bench, as at the 800 MHz level. It counts for coverage
# and mutants.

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
