# Iddingsite-SSB scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks in phase at 25 MHz, so clk and pclk are timed
# together and a chain may cross from one to the other.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# Hold scan_en and scan_mode high for the whole shift. This opens every clock
# gate through its SCE pin and hands every flop reset to the raw reset ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port groups
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast irq}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Scan ports
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$core_outside -max 10.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs

# The last chain ends on the APB flops, so its output is timed against pclk
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_outputs [get_ports {scan_out[7]}]
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$apb_outside -max 10.0 $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_outputs

# Functional ports
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Asynchronous resets
# The resets reach the flops directly while scan_mode is high and are held
# inactive during a shift. Half a shift period bounds their spread, and their
# hold side has no meaning.
set_input_delay {*}$core_outside 0.0 [get_ports {rst_n presetn}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Functional paths from pclk to clk
# No chain passes from pclk to clk, so during a shift these paths end only on
# functional D pins, which scan_en deselects. They keep a bound of half a
# shift period, and their hold side has no meaning.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
