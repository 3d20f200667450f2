include = "signoff/rxb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rxb_top/synth/rxb_top.v"
def = "build/rxb_top/final.def"
gds = "build/rxb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rxb_port"
lef = "build/rxb_port/views/rxb_port.lef"
gds = "build/rxb_port/final.gds"
lib = { slow = "build/rxb_port/views/rxb_port_slow.lib", fast = "build/rxb_port/views/rxb_port_fast.lib", typical = "build/rxb_port/views/rxb_port_typical.lib" }

# Every port: the driver and load that the SDC sets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Shift: a fifth of the scan period on every timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
