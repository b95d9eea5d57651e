include = "signoff/dgm_top.limits.toml"
design = "design.json"

# the top holds four partitions and the RLS engine, so every tool gets twice
# its time
patience = 2

# a scratch build can be judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/dgm_top/1_synth.v"
def = "$build/dgm_top/final.def"
gds = "$build/dgm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dgm_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dgm_top_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/dgm_top_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dgm_top_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dgm_part"
lef = "$build/dgm_part/views/dgm_part.lef"
gds = "$build/dgm_part/final.gds"
lib = { slow = "$build/dgm_part/views/dgm_part_slow.lib", typical = "$build/dgm_part/views/dgm_part_typ.lib", fast = "$build/dgm_part/views/dgm_part_fast.lib" }
report = "$build/signoff/dgm_part/report.json"

# The neighbours drive every input from a 4x buffer or weaker and buffer
# their own pins, so each output sees one buffer input and about 30 um of
# route. In the scan modes the tester times every port on tck.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "mrg_*"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "ahb_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "u_part0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low and takes scan_in straight to u_part0, whose scan_in pins the stitching moves behind the top's first chain segments, so they are held at 0 with the ports"

[[crossing]]
scheme = "other"
from = ["rst_sample_n", "rst_fabric_n", "trst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in test mode the reset synchronizers are bypassed, so the pins drive every register's reset for scan capture"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_fabric_n", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset is released through a synchronizer in its own domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held at one value in each mode"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_sample.stage2", "u_reset_sync_fabric.stage2"]
to = ["u_bridge.u_sample_reset_to_fabric.stage1", "u_bridge.u_fabric_reset_to_sample.stage1"]
modes = ["func", "mbist"]
reason = "each domain's synchronized reset also resets the other half of the bridge, through a plain two-stage synchronizer on that half's clock, so that the half is cleared on its own clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_fabric.req", "u_bridge.u_sample.ack"]
reason = "bridge request and acknowledge, four-phase, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_fabric.req_addr", "u_bridge.u_fabric.req_write", "u_bridge.u_fabric.req_wdata", "u_bridge.u_sample.ack_rdata"]
reason = "address and write data are loaded as the request rises and read data as the acknowledge rises; none has a reset, each is held until the next transfer loads it, and each is taken on the synchronized handshake, also in the cycles in which a reset of the sending side has cleared the handshake but not yet reached the receiving side"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request"]
reason = "memory test start from the tap, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.start_select"]
reason = "controller select is loaded as the start request rises and has no reset, so it is held until the next start request, also through a TAP reset, and taken on the synchronized request's rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["gen_part_mbist[*].u_mbist.done", "gen_part_mbist[*].u_mbist.fail", "u_mbist_rls.done", "u_mbist_rls.fail", "u_mbist_sync.status_busy"]
reason = "memory test busy, done and fail flags are held and read by the tap through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["func", "mbist"]
reason = "scan path from a lockup latch: it carries data only in shift, where every register is on tck"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "an AHB-Lite slave with single-word transfers and no protection: burst, protection and lock carry nothing for it, and htrans[1] alone tells an active transfer from IDLE and BUSY"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another or leaves a partition"

[[extra_bench]]
top = "dgm_extra_tb"
files = ["tb/dgm_extra_tb.sv"]
plusargs = ["+test=datapath", "+test=tap", "+test=seed", "+test=writeback"]

# At this size the kit's extra DRC rules are left out, as a release does;
# the partitions' own runs take them in.
[decks]
extra_rules = false
