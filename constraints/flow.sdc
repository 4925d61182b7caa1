# Hemipode-VDC constraints for the flow's repairs after the clock tree, in ps and fF
# The functional constraints with scan_en left free, so that timing repair also sees the shift
# paths (QN to SI) and mends their hold. Sign-off reads func.sdc and shift.sdc.
source [file join [file dirname [info script]] func.sdc]

# Scan ports
# scan_en changes only between shift and capture; a zero external delay keeps its paths in view.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$outside 0 [get_ports scan_en]

# scan_en is timed against clk only, to size its buffer tree. Its pclk endpoints (the APB flops
# and clock gates) hang on the same tree and are timed in shift mode by sign-off, where scan_en
# is held, so the clk to pclk paths from it are left out here.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
set_input_delay {*}$outside 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[7]}]
