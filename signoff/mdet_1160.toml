include = ["signoff/mdet.limits.toml", "signoff/mdet_design.toml"]

# The 1,160 MHz revision: timing ECO rounds on the routed base layout
[vars]
round = "1"

[files]
synth = "build/flow/synth/mdet.v"
def = "build/eco1160/round$round/mdet_final.def"
gds = "build/eco1160/round$round/mdet_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/mdet_func.sdc"]
vars = { CORE_PERIOD = "862.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/mdet_shift.sdc"]

# The frozen base layout
[frozen]
start = "build/flow/mdet_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the revision keeps the base's function, floorplan, macro and cell placement, pins and clock tree; its rounds only change threshold voltages and sizes in place and add buffers"

# Workload activity at the revision's period
[power]
workload = "test=workload +period_ns=0.862"

# Core clock of the revision, 1,160 MHz (58 x 20 MHz) on a 0.1 ps grid
[[goal]]
figure = "period_ns"
max = 0.8620
