`verilator_config

// Kit models are not ours to lint
lint_off -file "*ihp-sg13g2/*"

// abort is the unit port name throughout
lint_off -rule SYMRSVDWORD -file "*rtl/*" -match "*'abort'*"

// Outputs and bits that the top level leaves unused on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/iddingsite_ssb.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/iddingsite_ssb.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ssb_apb.sv" -match "*'paddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ssb_apb.sv" -match "*'result_data'*"
