include = "signoff/dgm_part.limits.toml"
design = "designs/dgm_part.json"

# a scratch build can be judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/dgm_part/1_synth.v"
def = "$build/dgm_part/final.def"
gds = "$build/dgm_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dgm_part_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dgm_part_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/dgm_part_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dgm_part_mbist.sdc"]

# The partition's own budgets: 60% of each period outside, except at
# scan_out, which leaves a lockup latch on the falling edge of tck. The
# top drives every pin from a 4x buffer or weaker and loads each output
# with its first repeater and about 80 um of route.
# the seed table belongs to the top, whose RTL the testbench runs around
# the partition
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "adc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "mrg_*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pair_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "wb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "adc_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = "mrg_*"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "cfg_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "pair_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "wb_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = "bist_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 16.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_sample_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in test mode the reset synchronizer is bypassed, so the pin drives every register's reset for scan capture"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
modes = ["func", "mbist"]
reason = "the top's synchronized sample reset, synchronized again in the partition"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held at one value in each mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another or leaves a partition"

# The partition's own pins show four changes that the top never makes
# visible (a held command address, a repeated table read, pair outputs
# between answers, the reset release); this bench drives dgm_part alone and
# checks them (Verification, Mutants).
[[extra_bench]]
top = "tb_dgm_part_pins"
files = ["tests/unit/part/tb_dgm_part_pins.sv"]
plusargs = ["+test=pins"]
