# Iddingsite-SSB, flat block: implementation
include = ["signoff/iddingsite_ssb.limits.toml", "signoff/iddingsite_ssb.sources.toml"]
design = "design.json"

# Tool time-outs for a flat block of 73,000 cells
patience = 4

# SB0, SB1 and MB0 to MB3
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# WB0 and WB1
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's extra rule decks are left out, as a release of a block of over
# 10,000 cells leaves them out. On the first GDS (run r21) two of them had
# not ended after two hours, while the main decks had reported.
[decks]
extra_rules = false

[files]
synth = "build/iddingsite_ssb/synth.v"
odb = "build/iddingsite_ssb/final.odb"
gds = "build/iddingsite_ssb/final.gds"

[[mode]]
name = "func"
sdc = "constraints/iddingsite_ssb_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/iddingsite_ssb_shift.sdc"

# Scan flops replace the flops after the floorplan, and the chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and functional use holds scan_en and scan_mode at 0"

# Scan ports in functional use, on the core clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.3]

# Every port during a shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at the block's edge
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# APB byte address, of which bits 1:0 are ignored
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, and the interface guide ignores the byte offset"

# Scan lockup latch at the chain's one step from clk to pclk
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "flow/stitch.tcl puts an sg13g2_dllrq_1 where a chain passes from clk flops to pclk flops, so that the pclk flop samples the bit launched by clk half a cycle later"

# Command strobes and status between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.abort_req", "u_apb.clear_req", "u_apb.ended_shown", "u_apb.result_req", "u_apb.start_req", "u_apb.u_abort_seen.q", "u_apb.u_clear_seen.q", "u_apb.u_result_req_seen.q", "u_apb.u_start_seen.q", "u_ctrl.core_busy", "u_ctrl.core_done"]
reason = "level requests and acknowledges of the four-phase handshakes, each through a two-flop ssb_sync"

# Resets
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst.u_sync.meta", "u_apb_rst.u_sync.q"]
modes = ["func"]
reason = "APB reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.u_sync.meta", "u_core_rst.u_sync.q", "u_apb.u_core_rst_pclk.u_sync.meta", "u_apb.u_core_rst_pclk.u_sync.q", "u_*_rst.staged_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through the core synchronizer, its pclk copy and the unit release flops"

[[crossing]]
scheme = "reset"
from = ["u_apb_rst.u_sync.q"]
modes = ["func"]
reason = "released APB reset, which the core side sees through the abort handshake"

# Configuration, held in pclk registers while a search runs
[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_*"]
modes = ["func"]
reason = "CONFIG and NCO_FREQ are copied into the core on the synchronized start, while the NCO reads NCO_DRIFT and the burst gap reads BURST_INTERVAL in place. Writes to all four are refused while a search runs. presetn clears them at once and aborts the search through the synchronized APB reset, so only the few core cycles before the abort arrives see the cleared words, and no packet is built from them"

# Results, held in clk registers until the APB side acknowledges
[[crossing]]
scheme = "qualified"
from = ["u_apb.result_hold*"]
modes = ["func"]
reason = "result words are copied on the synchronized result request and held until its acknowledge"

# Power and IR drop over the full candidate sweep, the heaviest load state
[power]
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
