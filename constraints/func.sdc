set clock_period 943

# CORE CLOCK
create_clock -name clk -period $clock_period [get_ports clk]

# REGISTER CLOCK
# The divider's gate passes every other clk pulse whole, so clk_reg keeps the high time of clk (edges 1, 2, 5).
# It is combinational so that its latency follows the gate's clock pin and never the divider flop.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} -combinational \
  [get_pins *register_clock_gate.gate/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode: no scan shift, register clock divided. The flow leaves both ports free so that
  # repair also sees the shift paths.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  # In the flow only: scan_en and test_mode change at the shift clock, 10 ns, never within a core
  # cycle, so their setup to every scan flop is left to the shift mode. Hold stays.
  set_false_path -setup -from [get_ports {test_mode scan_en}]
  # SI pins keep their setup check at the core clock. Holding scan_en at 0 does not remove the
  # scan flop's SI to CLK check, so sign-off's functional mode times every SI path at 943 ps
  # (scan_in[16] to regs.write_data[4]/SI missed by 25.6 ps in run 013, where the flow had left
  # SI pins free of setup and hung 13 hold buffers on that path).
}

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

# PIXEL STREAM
set_port_budget $outside {s_pix_*} 380

# PREVIOUS HASHES
set_port_budget $outside {s_prev_*} 520

# CURRENT HASHES
set_port_budget $outside {m_hash_*} 470

# COMMANDS
set_port_budget $outside {m_cmd_*} 425

# REGISTERS
set_port_budget $outside_reg {s_axil_aw* s_axil_w* s_axil_b* s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_arready s_axil_r*} 940

# TEST AND PHASE
set_port_budget $outside {reg_clk_phase test_mode scan_en scan_in* scan_out*} 470

# RESETS
set resets [get_ports {rst_n s_axil_aresetn}]
set_input_delay 0 {*}$outside $resets

# Both resets are asynchronous at the pins and only feed their synchronizers' first stages,
# so they are bounded by one core period from the pin instead of a clock relation.
set_max_delay -ignore_clock_latency $clock_period -from $resets

# No hold relation exists for an asynchronous input.
set_false_path -hold -from $resets
