include = "signoff/iex.limits.toml"
design = "design.json"

[files]
synth = "build/iex/synth/iex_synth.v"
def = "build/iex/final/iex_final.def"
gds = "build/iex/final/iex_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]
