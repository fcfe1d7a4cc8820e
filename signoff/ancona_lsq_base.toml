# The base layers of release 1.2: the release 1.1 RTL laid out with spare
# islands, before the metal-only ECO. It includes the block's locked limits
# but goes by a name of its own, because the open rows of release 1.2 (the
# locked axi case against CONTROL bit 2) do not apply to the release 1.1
# RTL, and a row under which nothing fails is an error. The lock therefore
# does not judge which limits it includes.
include = ["signoff/ancona_lsq.limits.toml", "signoff/ancona_lsq_common.toml",
           "signoff/ancona_lsq_800.toml"]
name = "ancona_lsq_base"
design = "build/base/design.json"
patience = 3

[vars]
layout = "build/base/final"

[files]
synth = "build/base/synth/ancona_lsq.v"
def = "$layout/ancona_lsq.def"
gds = "$layout/ancona_lsq.gds"
