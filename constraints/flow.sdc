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

# scan_en's setup is checked over nine clk periods (9.999 ns), and its hold at the launch edge as
# before. Reason: the tester changes scan_en only between shift and capture, at the 100 MHz shift
# rate, so it has one shift period (10 ns) to settle before the next clock edge, as the
# integration notes state; the block offers no at-speed launch from scan_en. Sign-off holds
# scan_en constant in both modes (0 in func, 1 in shift), so this check in the flow is the only
# one that sizes its tree. At one clk period the repairs after the tree spent their iterations
# on that tree: run r28 stopped at -202.7 ps on a clock gate's SE pin, with 6,280 endpoints
# short, most of them scan enables.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
set_input_delay {*}$outside 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[7]}]
