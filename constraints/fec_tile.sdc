# fec_tile constraints, in ps and fF

set mode full
if {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
}

# core_clk
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "shift"} {
    # Shift mode holds the chains in shift, so only the scan paths are timed.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode has scan and test logic switched off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads of the top
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets against the tile's mean clock arrival
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival core_clk]

# fold: from the input stage, to the fold combine
set fold_in [get_ports {fold_data[*] fold_valid fold_word[*] fold_enable tile_id[*]}]
set_input_delay {*}$reference -max 400 $fold_in
set_input_delay {*}$reference -min 20 $fold_in
set_output_delay {*}$reference -max 600 [get_ports {ship_data[*]}]
set_output_delay {*}$reference -min 0 [get_ports {ship_data[*]}]

# turns: schedule and anchor mirror from top registers, read data straight from the bank macros
set schedule_in [get_ports {cycle_count[*] turn_valid turn_index[*] turn_frame[*] turn_lowpower anchor_mirror[*]}]
set_input_delay {*}$reference -max 400 $schedule_in
set_input_delay {*}$reference -min 20 $schedule_in
set bank_in [get_ports {read_data_a[*] read_data_b[*] read_valid_a read_valid_b}]
set_input_delay {*}$reference -max 500 $bank_in
set_input_delay {*}$reference -min 20 $bank_in

# commits: deltas and flips to the crossbars, through the clamps of tiles 4 to 7
set lane_out [get_ports {delta_valid[*] delta_word[*] delta_data[*] flip_valid[*] flip_address[*] flip_bit_a[*] flip_bit_b[*] flip_bit_b_valid[*] lane_commit[*] lane_correct[*] lane_withdraw[*]}]
set_output_delay {*}$reference -max 600 $lane_out
set_output_delay {*}$reference -min 0 $lane_out

# reset and test inputs, fanned out inside the tile
set control_in [get_ports {rst scan_en test_mode}]
set_input_delay {*}$reference -max 400 $control_in
set_input_delay {*}$reference -min 20 $control_in

# scan chains
set_input_delay {*}$reference -max [expr {0.45 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[*]}]
