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
