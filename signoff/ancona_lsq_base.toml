# The base layers of release 1.2: the release 1.1 RTL laid out with spare
# islands, before the metal-only ECO. The configuration carries the block's
# name, so that the lock holds it to the block's limits and the record
# check compares it with the block's figures.
include = ["signoff/ancona_lsq.limits.toml", "signoff/ancona_lsq_common.toml"]
name = "ancona_lsq"
design = "build/base/design.json"
patience = 3

[vars]
layout = "build/base/final"

[files]
synth = "build/base/synth/ancona_lsq.v"
def = "$layout/ancona_lsq.def"
gds = "$layout/ancona_lsq.gds"
