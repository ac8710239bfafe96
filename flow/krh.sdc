# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set krh_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set krh_mode $::env(SIGNOFF_MODE)
} else {
  set krh_mode func
}
if {$krh_mode ni {func shift}} {
  error "krh.sdc: unknown mode '$krh_mode', expected func or shift"
}

# CLOCKS
# Both clocks enter on their own ports with rising edges aligned. In shift
# both ports carry the 100 MHz test clock.
if {$krh_mode eq "func"} {
  set core_period 937.5
  set control_period 1875.0
  set control_setup_uncertainty 56.0
} else {
  set core_period 10000.0
  set control_period 10000.0
  set control_setup_uncertainty 28.0
}
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name ctl_clk -period $control_period -waveform [list 0 [expr {$control_period / 2}]] [get_ports ctl_clk]

set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_clock_uncertainty -setup $control_setup_uncertainty [get_clocks ctl_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ctl_clk]

# The two clock ports arrive over separate SoC branches whose skew is held
# within 20 ps at the ports. Paths between the domains carry that skew on
# top of the capturing clock's own uncertainty, for setup and for hold.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -setup [expr {$control_setup_uncertainty + 20.0}]
set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -setup 48.0
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -hold 28.0
set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -hold 28.0

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
if {$krh_mode eq "func"} {
  # Functional mode: scan_en is held low whenever the chains are not shifting.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: the tester holds the scan enable high for the whole shift.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the tester holds both resets inactive, so the synchronizers
  # and every synchronous reset stay quiet while the chains shift.
  set_case_analysis 1 [get_ports {rst_n ctl_rst_n}]
}

# DRIVERS AND LOADS
# Timing views are written without a driving cell, which the views would
# otherwise count into every arc from the clock port.
if {![info exists ::krh_no_driving_cell] || !$::krh_no_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have typical views only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

# PORT DELAYS
# Budgets count from the mean clock arrival at the registers. The neighbours'
# logic and wires do not scale with the test clock, so shift keeps the same
# values on the functional ports.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]

# Match streams on clk
set match_inputs [get_ports -filter "direction == input" match_*]
set match_outputs [get_ports -filter "direction == output" match_*]
set_input_delay {*}$core_outside -max 420.0 $match_inputs
set_input_delay {*}$core_outside -min 0.0 $match_inputs
set_output_delay {*}$core_outside -max 420.0 $match_outputs
set_output_delay {*}$core_outside -min 0.0 $match_outputs

# AXI4 read master on clk
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 375.0 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 375.0 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# NoC pass-through on clk
set_input_delay {*}$core_outside -max 470.0 [get_ports noc_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports noc_in*]
set_output_delay {*}$core_outside -max 470.0 [get_ports noc_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports noc_out*]

# AXI4-Lite slave on ctl_clk
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$control_outside -max 750.0 $axil_inputs
set_input_delay {*}$control_outside -min 0.0 $axil_inputs
set_output_delay {*}$control_outside -max 750.0 $axil_outputs
set_output_delay {*}$control_outside -min 0.0 $axil_outputs

# RESETS
if {$krh_mode eq "func"} {
  set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
  set_input_delay {*}$control_outside 0.0 [get_ports ctl_rst_n]
  # rst_n and ctl_rst_n are asynchronous and reach only the first flop of
  # their two-flop synchronizers. The wire is bounded to one core period,
  # since an edge that misses a clock is simply taken one cycle later.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ctl_rst_n}]
  # Same reason: a synchronizer input has no hold requirement.
  set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
}

# SCAN
if {$krh_mode eq "shift"} {
  # A chain holds flops of one clock only and both ports carry the test
  # clock, so every scan port is timed against both clocks and each chain
  # meets the tester budget of its own domain.
  set_input_delay {*}$core_outside -max 4000.0 [get_ports scan_in*]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
  set_input_delay {*}$control_outside -max 4000.0 -add_delay [get_ports scan_in*]
  set_input_delay {*}$control_outside -min 0.0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$core_outside -max 4000.0 [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
  set_output_delay {*}$control_outside -max 4000.0 -add_delay [get_ports scan_out*]
  set_output_delay {*}$control_outside -min 0.0 -add_delay [get_ports scan_out*]
} else {
  # Functional mode: the scan ports sit beside the match streams on the west
  # edge and take their budget.
  set_input_delay {*}$core_outside -max 420.0 [get_ports scan_in*]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$core_outside -max 420.0 [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
}
