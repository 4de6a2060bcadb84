include = ["signoff/mdet.limits.toml", "signoff/mdet_design.toml"]

[files]
synth = "build/flow/synth/mdet.v"
def = "build/flow/mdet_final.def"
gds = "build/flow/mdet_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mdet_shift.sdc"]
