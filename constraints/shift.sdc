# Hemipode-VDC scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Mode
# Every scan flop takes SI and every clock gate is open; the reset pins reach the flops
# directly, past their synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# hold checks both grow by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Ports of the clk domain
# Every port takes the 4 ns shift budget. Chains 0 to 6 shift on clk, and rst_n is driven by
# the tester like any other input while test_mode bypasses its synchroniser.
set outside [at_mean_arrival clk]
set pclk_names [lmap port [get_ports {apb_* presetn scan_in[7] scan_out[7]}] {get_full_name $port}]
set held_names {clk pclk scan_en test_mode}
set clk_inputs [lmap port [get_ports -filter {direction == input} *] {
  if {[get_full_name $port] in [concat $pclk_names $held_names]} continue
  set port
}]
set clk_outputs [lmap port [all_outputs] {
  if {[get_full_name $port] in $pclk_names} continue
  set port
}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Ports of the pclk domain: APB, presetn and chain 7
set apb_outside [at_mean_arrival pclk]
set pclk_inputs [get_ports -filter {direction == input} {apb_* presetn scan_in[7]}]
set pclk_outputs [get_ports -filter {direction == output} {apb_* scan_out[7]}]
set_input_delay {*}$apb_outside -max 4000 $pclk_inputs
set_input_delay {*}$apb_outside -min 0 $pclk_inputs
set_output_delay {*}$apb_outside -max 4000 $pclk_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_outputs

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
# the synchronised handshake selects it. Each direction is bounded to one clk period of the
# functional mode from the registers of one clock to the endpoints of the other that they
# reach, and has no hold requirement, since the clocks are asynchronous.

# pclk to clk: request synchroniser and held access
set_max_delay 1111 -ignore_clock_latency -from $pclk_registers -to $pclk_to_clk
set_false_path -hold -from $pclk_registers -to $pclk_to_clk

# clk to pclk: acknowledge and ready synchronisers, and the answer
set_max_delay 1111 -ignore_clock_latency -from $clk_sources -to $clk_to_pclk
set_false_path -hold -from $clk_sources -to $clk_to_pclk
