# The compact derivative: the release 1.2 RTL, bench and boundary at the
# 800 MHz level's clocks and budgets, laid out afresh from RTL in 80% of
# the release's die at the same 1.6:1. Its hand-off views stand in
# views/compact, apart from the other levels'.
include = ["signoff/ancona_lsq_compact.limits.toml", "signoff/ancona_lsq_common.toml"]
design = "design.json"
patience = 3

# MODES
# The functional constraints take the derivative's periods and port
# budgets from their table by LSQ_LEVEL, where they are the 800 MHz
# level's.

[[mode]]
name = "func"
sdc = ["constraints/ancona_lsq_func.sdc"]
vars = { LSQ_LEVEL = "ancona_lsq_compact" }

[[mode]]
name = "shift"
sdc = ["constraints/ancona_lsq_shift.sdc"]

# SETUP GOAL
# The 800 MHz level's: setup at SS at least +60 ps in func.

[[goal]]
figure = "setup_slack_ns"
min = 0.060

[vars]
layout = "build/compact/release/final"

[files]
synth = "build/compact/synth/ancona_lsq.v"
def = "$layout/ancona_lsq.def"
gds = "$layout/ancona_lsq.gds"

# THE RELEASE'S PINS
# The parent gives the derivative a smaller slot, so its pins move, but
# each keeps its edge and its place in that edge's order. The start is
# release 1.2's pins and its 13 macros, as its final DEF gives them; the
# macros are there because a start without cells is refused.

[frozen]
start = "views/compact/release12_pins.def"
keep = ["ports", "pin_order"]
reason = "the derivative's outline is smaller than release 1.2's, so pin positions follow its edges; ports, their edges and their order on each edge stay as in release 1.2"

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/compact/ancona_lsq*.lib"
built = "build/compact/handoff/ancona_lsq*.lib"

[[rebuilt]]
committed = "views/compact/ancona_lsq.lef"
built = "build/compact/handoff/ancona_lsq.lef"

[[rebuilt]]
committed = "views/compact/ancona_lsq_*.sdc"
built = "build/compact/handoff/ancona_lsq_*.sdc"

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
