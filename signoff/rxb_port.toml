include = "signoff/rxb_port.limits.toml"
design = "designs/rxb_port.json"

# Folder of the layouts, so that a run can read another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rxb_port/synth/rxb_port.v"
def = "$build/rxb_port/final.def"
gds = "$build/rxb_port/final.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n"]
to = ["u_link_reset_sync.stage_first"]
reason = "port reset into the core: assertion and release both pass a plain two-flop synchronizer, so no half-cleared message or register write is captured"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
to = ["g_lane_clock[*].u_lane_reset_sync.stage_first", "g_lane_clock[*].u_lane_reset_sync.stage_second", "u_core_reset_sync.stage_first", "u_core_reset_sync.stage_second"]
reason = "outside resets: asynchronous assertion, release synchronized on each lane clock and on the core clock"

[[crossing]]
scheme = "reset"
from = ["g_lane_clock[*].u_lane_reset_sync.stage_second"]
reason = "lane write-side reset state; the core side takes it through its own two-flop synchronizer, so a lane whose clock has not started keeps its read side in reset"

[[crossing]]
scheme = "synchroniser"
from = ["pm_l1"]
to = ["u_pm.u_l1_sync.stage_first"]
reason = "L1 level from the PHY, asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_eb.rd_ptr_gray", "g_lane[*].u_eb.wr_ptr_gray"]
reason = "elastic-buffer Gray pointers: one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_eb.entry"]
to = ["u_deskew.g_lane[*].fifo"]
reason = "elastic-buffer words, read only once the synchronized write pointer shows them"

# The testbench is the top's, with the SRAM model around the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan chains are stitched after global placement and drive scan_out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched by location after global placement"

# The testbench's runs beyond the twelve that the design description holds
[[extra_bench]]
top = "rxb_tb"
files = ["rtl/macros/fakeregfile_128x64.sv", "tb/rxb_tb_pkg.sv", "tb/rxb_tb.sv"]
plusargs = ["+test=deskew +seed=13", "+test=vendor +seed=14",
            "+test=config_order +seed=37", "+test=replay_ahead +seed=38", "+test=lane_pause +seed=39",
            "+test=hdm_carry +seed=41", "+test=granted_write +seed=42",
            "+test=header_burst +seed=43", "+test=completion_refill +seed=44"]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"
