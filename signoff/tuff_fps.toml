include = "signoff/tuff_fps.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tuff_fps.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tuff_fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tuff_fps_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
