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
