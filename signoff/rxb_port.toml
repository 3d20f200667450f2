include = "signoff/rxb_port.limits.toml"
design = "designs/rxb_port.json"

[files]
synth = "build/rxb_port/synth/rxb_port.v"
def = "build/rxb_port/final.def"
gds = "build/rxb_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_port_shift.sdc"]

# Partition budgets, derived from the top's in the functional SDC
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "q_data*"
modes = ["func"]
output_ns = [0.0, 0.48]
load_ff = 6.0

[[timing.port]]
name = "q_*"
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "cfgo_*"
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "q_empty"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Shift: a fifth of the scan period on every timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
