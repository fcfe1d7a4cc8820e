include = "signoff/ancona_lsq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ancona_lsq.v"
def = "build/flow/final/ancona_lsq.def"
gds = "build/flow/final/ancona_lsq.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ancona_lsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ancona_lsq_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"
