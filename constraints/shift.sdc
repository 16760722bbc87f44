set clock_period 10000
set reset_bound 943

# CORE CLOCK
create_clock -name clk -period $clock_period [get_ports clk]

# REGISTER CLOCK
# With test_mode set, the divider's gate passes every clk edge, so both domains shift on one clock.
# The clock is declared so for the whole mode, also while test_mode is timed as an input.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 1 -combinational \
  [get_pins *register_clock_gate.gate/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift and the change to capture. test_mode and scan_en are left free, so their paths to
# every scan flop's SE pin, every clock gate's test enable and the register clock gate are timed
# at the shift clock, with the budget of the scan ports below.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_2048x39 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_reg [at_mean_arrival clk_reg]

proc set_port_budget {reference ports budget} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# STREAMS
set_port_budget $outside {s_pix_* s_prev_* m_hash_* m_cmd_*} 3000

# REGISTERS
set_port_budget $outside_reg {s_axil_aw* s_axil_w* s_axil_b* s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_arready s_axil_r*} 3000

# SCAN AND PHASE
set_port_budget $outside {reg_clk_phase test_mode scan_en scan_in* scan_out*} 3000

# RESETS
set resets [get_ports {rst_n s_axil_aresetn}]
set_input_delay 0 {*}$outside $resets

# Both resets are asynchronous at the pins and only feed their synchronizers' first stages,
# so they keep the functional bound from the pin instead of a clock relation.
set_max_delay -ignore_clock_latency $reset_bound -from $resets

# No hold relation exists for an asynchronous input.
set_false_path -hold -from $resets
