# Hemipode-VDC functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Mode
# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate. Their setup and
# hold checks both grow by 10%, which makes the input hold 55 ps.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Load/store ports
set outside [at_mean_arrival clk]
set core_inputs [get_ports -filter {direction == input} {ls0_* ls1_*}]
set core_outputs [get_ports -filter {direction == output} {ls0_* ls1_*}]
set_input_delay {*}$outside -max 450 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Walker request
set walk_inputs [get_ports -filter {direction == input} plb_req_*]
set walk_outputs [get_ports -filter {direction == output} plb_req_*]
set_input_delay {*}$outside -max 450 $walk_inputs
set_input_delay {*}$outside -min 0 $walk_inputs
set_output_delay {*}$outside -max 500 $walk_outputs
set_output_delay {*}$outside -min 0 $walk_outputs

# Refill
set refill_inputs [get_ports -filter {direction == input} plb_fill_*]
set refill_outputs [get_ports -filter {direction == output} plb_fill_*]
set_input_delay {*}$outside -max 500 $refill_inputs
set_input_delay {*}$outside -min 0 $refill_inputs
set_output_delay {*}$outside -max 500 $refill_outputs
set_output_delay {*}$outside -min 0 $refill_outputs

# Memory links
set link_inputs [get_ports -filter {direction == input} mem_*]
set link_outputs [get_ports -filter {direction == output} mem_*]
set_input_delay {*}$outside -max 600 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter {direction == input} apb_*]
set apb_outputs [get_ports -filter {direction == output} apb_*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# In functional mode the tester holds the scan inputs low, and scan_out is the last flop of its
# chain ANDed with scan_en, so it stays low too. The SI checks of the scan flops apply only while
# SE is high. No external delay is set here; shift mode times these ports at their budget.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Resets
# rst_n and presetn are asserted asynchronously at the pins and each enters its domain
# through a two-flop synchroniser. The zero input delay only names the domain: the pin
# path is bounded to one clk period, whatever the clock latency, and has no hold requirement.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set reset_pins [get_ports {rst_n presetn}]
set_max_delay 1111 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Crossings between clk and pclk
# Registers of each clock and the endpoints of the other clock that they reach
set pclk_registers [all_registers -clock pclk]
set pclk_data [all_registers -clock pclk -data_pins]
set clk_data [all_registers -clock clk -data_pins]

set pclk_outputs [get_pins -of_objects $pclk_registers -filter {direction == output}]
set pclk_to_clk {}
foreach pin [sta::get_fanout -from $pclk_outputs -endpoints_only -flat] {
  if {[lsearch -exact $clk_data $pin] >= 0} {
    lappend pclk_to_clk $pin
  }
}

set clk_clock_pins [all_registers -clock clk -clock_pins]
set clk_sources {}
foreach pin [get_fanin -to $pclk_data -startpoints_only -flat] {
  if {[lsearch -exact $clk_clock_pins $pin] >= 0} {
    lappend clk_sources [get_cells -of_objects $pin]
  }
}
set clk_source_outputs [get_pins -of_objects $clk_sources -filter {direction == output}]
set clk_to_pclk {}
foreach pin [sta::get_fanout -from $clk_source_outputs -endpoints_only -flat] {
  if {[lsearch -exact $pclk_data $pin] >= 0} {
    lappend clk_to_pclk $pin
  }
}

if {![llength $pclk_to_clk] || ![llength $clk_to_pclk]} {
  error "clk and pclk crossings not found"
}

# The APB handshake crosses in both directions: the request and the acknowledge through
# two-flop synchronisers, the held access and the answer as data that is stable while
# the synchronised handshake selects it. Each direction is bounded to one clk period from
# the registers of one clock to the endpoints of the other that they reach, and has no
# hold requirement, since the clocks are asynchronous.

# pclk to clk: request synchroniser and held access
set_max_delay 1111 -ignore_clock_latency -from $pclk_registers -to $pclk_to_clk
set_false_path -hold -from $pclk_registers -to $pclk_to_clk

# clk to pclk: acknowledge and ready synchronisers, and the answer
set_max_delay 1111 -ignore_clock_latency -from $clk_sources -to $clk_to_pclk
set_false_path -hold -from $clk_sources -to $clk_to_pclk
