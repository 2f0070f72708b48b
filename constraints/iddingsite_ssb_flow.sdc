# Iddingsite-SSB flow constraints

source [file join $::env(CONSTRAINTS_DIR) iddingsite_ssb_func.sdc]

# Scan enables
# Free scan_en and scan_mode, so that the flow times the scan data paths and
# repairs their hold time, which it would not do in a mode that it does not
# run. Both are static in functional use, so only their trees are sized here.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside 0.0 [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
