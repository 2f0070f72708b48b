# Iddingsite-SSB, flat block: implementation
include = "signoff/iddingsite_ssb.limits.toml"
design = "design.json"

# SB0, SB1 and MB0 to MB3
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# WB0 and WB1
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
