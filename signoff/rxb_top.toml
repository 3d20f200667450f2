include = "signoff/rxb_top.limits.toml"
design = "design.json"
patience = 4

# Folder of the layouts, so that a run can read another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rxb_top/synth/rxb_top.v"
def = "$build/rxb_top/final.def"
gds = "$build/rxb_top/final.gds"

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
lef = "$build/rxb_port/views/rxb_port.lef"
gds = "$build/rxb_port/final.gds"
lib = { slow = "$build/rxb_port/views/rxb_port_slow.lib", fast = "$build/rxb_port/views/rxb_port_fast.lib", typical = "$build/rxb_port/views/rxb_port_typical.lib" }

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

# The top's own flops are stitched into scan_out[39:32] after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains of the top's own flops are stitched by location after global placement"

# Bumps, modelled as feed points on the M9 straps: one VDD and one VSS point over the centre of
# each host's SRAM group, on the straps nearest to it (the floorplan's M9 pitch is 25.2 um)
[power]
sources.VDD = [["M9", 60.08, 128.7], ["M9", 160.88, 128.7], ["M9", 261.68, 128.7], ["M9", 362.48, 128.7], ["M9", 463.28, 128.7], ["M9", 564.08, 128.7], ["M9", 664.88, 128.7], ["M9", 765.68, 128.7]]
sources.VSS = [["M9", 57.48, 128.7], ["M9", 158.28, 128.7], ["M9", 259.08, 128.7], ["M9", 359.88, 128.7], ["M9", 460.68, 128.7], ["M9", 561.48, 128.7], ["M9", 662.28, 128.7], ["M9", 763.08, 128.7]]

# The deskew and vendor runs of the testbench, beyond the twelve that the design description holds
[[extra_bench]]
top = "rxb_tb"
files = ["tb/rxb_tb_pkg.sv", "tb/rxb_tb.sv"]
plusargs = ["+test=deskew +seed=13", "+test=vendor +seed=14"]
