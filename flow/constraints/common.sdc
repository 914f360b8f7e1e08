# Laager-BIE clocks, interfaces and crossings

# clocks
create_clock -name mclk -period $mclk_period [get_ports mclk]
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 40 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# A flow may set ::test_pins_free to 1, so that repair also sees the scan and bypass paths.
if {!([info exists ::test_pins_free] && $::test_pins_free)} {
  # Hold scan_en at the mode's value: 0 captures functional data, 1 shifts the chains.
  set_case_analysis $test_value [get_ports scan_en]
  # Hold test_mode at the mode's value: 1 bypasses the reset synchronizers. The clock gates' test enable is scan_en.
  set_case_analysis $test_value [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10%.
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]
set fclk_outside [at_mean_arrival fclk]

# CXL controller, west, mclk
set delay [dict get $port_budget cxl]
set_input_delay {*}$mclk_outside -max $delay [get_ports -filter "direction == input" cxl_*]
set_input_delay {*}$mclk_outside -min 0 [get_ports -filter "direction == input" cxl_*]
set_output_delay {*}$mclk_outside -max $delay [get_ports -filter "direction == output" cxl_*]
set_output_delay {*}$mclk_outside -min 0 [get_ports -filter "direction == output" cxl_*]

# memory controller, east, mclk
set delay [dict get $port_budget mc]
set_input_delay {*}$mclk_outside -max $delay [get_ports -filter "direction == input" mc_*]
set_input_delay {*}$mclk_outside -min 0 [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$mclk_outside -max $delay [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$mclk_outside -min 0 [get_ports -filter "direction == output" mc_*]

# accelerator, north, mclk
set delay [dict get $port_budget acc]
set_input_delay {*}$mclk_outside -max $delay [get_ports -filter "direction == input" acc_*]
set_input_delay {*}$mclk_outside -min 0 [get_ports -filter "direction == input" acc_*]
set_output_delay {*}$mclk_outside -max $delay [get_ports -filter "direction == output" acc_*]
set_output_delay {*}$mclk_outside -min 0 [get_ports -filter "direction == output" acc_*]

# AHB-Lite configuration slave, south, fclk
set delay [dict get $port_budget ahb]
set_input_delay {*}$fclk_outside -max $delay [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fclk_outside -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fclk_outside -max $delay [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fclk_outside -min 0 [get_ports -filter "direction == output" ahb_*]

# read-return through bus, west in and east out, fclk
set delay [dict get $port_budget rr]
set_input_delay {*}$fclk_outside -max $delay [get_ports -filter "direction == input" rr_*]
set_input_delay {*}$fclk_outside -min 0 [get_ports -filter "direction == input" rr_*]
set_output_delay {*}$fclk_outside -max $delay [get_ports -filter "direction == output" rr_*]
set_output_delay {*}$fclk_outside -min 0 [get_ports -filter "direction == output" rr_*]

# scan chains 0 to 6 and the mclk reset
set delay [dict get $port_budget mclk_other]
set mclk_test_in [get_ports {mrst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set mclk_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$mclk_outside -max $delay $mclk_test_in
set_input_delay {*}$mclk_outside -min 0 $mclk_test_in
set_output_delay {*}$mclk_outside -max $delay $mclk_test_out
set_output_delay {*}$mclk_outside -min 0 $mclk_test_out

# scan chain 7 and the fclk reset
set delay [dict get $port_budget fclk_other]
set fclk_test_in [get_ports {frst_n scan_in[7]}]
set fclk_test_out [get_ports {scan_out[7]}]
set_input_delay {*}$fclk_outside -max $delay $fclk_test_in
set_input_delay {*}$fclk_outside -min 0 $fclk_test_in
set_output_delay {*}$fclk_outside -max $delay $fclk_test_out
set_output_delay {*}$fclk_outside -min 0 $fclk_test_out

# scan enable and test mode, which reach both domains
set_input_delay {*}$mclk_outside -max [dict get $port_budget mclk_other] [get_ports {scan_en test_mode}]
set_input_delay {*}$mclk_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fclk_outside -max [dict get $port_budget fclk_other] -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fclk_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

# clock crossings
# Only the settings and status handshakes cross, each toggle through the first stage of a bie_sync
# and each data word held stable until the other side has taken it. The paths are bounded to one
# period of the faster clock, so that a word has settled before its synchronized toggle enables the
# capture, and have no hold check because the two clocks are asynchronous.
set crossing_bound [expr {min($mclk_period, $fclk_period)}]
set settings_word [get_cells *settings_mclk*]
set status_word [get_cells *status_fclk*]

# The first stages are named by their side, because each also takes its own domain's reset.
set mclk_sync_inputs [get_cells {*u_settings_req_sync.first_stage* *u_status_ack_sync.first_stage*}]
set fclk_sync_inputs [get_cells {*u_settings_ack_sync.first_stage* *u_status_req_sync.first_stage* *u_mclk_live.first_stage*}]

# Bound the settings toggle and the status acknowledge, fclk into mclk synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to $mclk_sync_inputs
# Drop hold on the same paths, since fclk and mclk have no phase relation.
set_false_path -hold -from [get_clocks fclk] -to $mclk_sync_inputs

# Bound the status toggle, the settings acknowledge and the mclk reset level, mclk into fclk synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mclk] -to $fclk_sync_inputs
# Drop hold on the same paths, since mclk and fclk have no phase relation.
set_false_path -hold -from [get_clocks mclk] -to $fclk_sync_inputs

# Bound the held settings word, captured on mclk two synchronizer stages after its toggle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to $settings_word
# Drop hold on the settings word, which stays stable while the toggle is in flight.
set_false_path -hold -from [get_clocks fclk] -to $settings_word

# Bound the held status word, captured on fclk two synchronizer stages after its toggle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mclk] -to $status_word
# Drop hold on the status word, which stays stable while the toggle is in flight.
set_false_path -hold -from [get_clocks mclk] -to $status_word

# asynchronous reset pins
# mrst_n and frst_n are asserted asynchronously and sampled only by the first stage of their
# bie_reset_sync. They are bounded to one period of their own clock and have no hold check.
# A pin reaches only the first stage of its synchronizer, so the whole instance can be named.
set mrst_input [get_cells u_mrst_sync.*]
set frst_input [get_cells u_frst_sync.*]

# Bound mrst_n into its reset synchronizer.
set_max_delay $mclk_period -ignore_clock_latency -from [get_ports mrst_n] -to $mrst_input
# Drop hold on mrst_n, which may change at any time against mclk.
set_false_path -hold -from [get_ports mrst_n] -to $mrst_input

# Bound frst_n into its reset synchronizer.
set_max_delay $fclk_period -ignore_clock_latency -from [get_ports frst_n] -to $frst_input
# Drop hold on frst_n, which may change at any time against fclk.
set_false_path -hold -from [get_ports frst_n] -to $frst_input
