# Hemipode-VDC constraints for the flow's repairs after the clock tree, in ps and fF
# The functional constraints with scan_en left free, so that timing repair also sees the shift
# paths (QN to SI) and mends their hold. Sign-off reads func.sdc and shift.sdc.
source [file join [file dirname [info script]] func.sdc]

# Scan ports
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$outside 0 [get_ports scan_en]

# scan_en settling
# The tester changes scan_en only between shift and capture, at the 100 MHz shift rate, so it
# has one shift period (10 ns) to settle at every scan flop and clock gate before the next
# clock edge, as the integration notes state, and its hold is checked at the launch edge. The
# block offers no at-speed launch from scan_en. Sign-off holds scan_en constant in both modes
# (0 in func, 1 in shift), so these bounds, checked here by the flow's repairs and on the routed
# database by scripts/scan_enable_timing.tcl, are the only ones that size and time its tree.
# At clk endpoints the setup is checked over nine clk periods (9.999 ns). At one clk period the
# repairs after the tree spent their iterations on that tree: run r28 stopped at -202.7 ps on a
# clock gate's SE pin, with 6,280 endpoints short, most of them scan enables.
set_multicycle_path -setup 9 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 8 -from [get_ports scan_en] -to [get_clocks clk]

# At pclk endpoints (chain 7's flops, the APB clock gates and chain 7's scan_out gate) the
# input delay's clk edge has no fixed relation to pclk, so the same shift period is given as a
# delay from that edge to the pclk edge that captures it.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks pclk]
set_min_delay 0 -from [get_ports scan_en] -to [get_clocks pclk]

# Scan data ports
set_input_delay {*}$outside 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[7]}]
