# Iddingsite-SSB synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
# Map with ABC's area script less its buffering step, which here buffered
# about every second net. The resizer buffers by placement instead.
export ABC_AREA = 1
export ABC_SCRIPT = $(FLOW_DIR)/abc.script
export REMOVE_ABC_BUFFERS = 1
# The sine and twiddle tables are 512-entry ROMs that map to logic, and the
# stock limit would stop synthesis on them.
export SYNTH_MEMORY_MAX_BITS = 8192
