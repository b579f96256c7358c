include = "signoff/pfp_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Plan review R5: a lost cycle must fail the bench
[[fault]]
patch = "tests/faults/extra_readout_stage.patch"
fails = "bench"
