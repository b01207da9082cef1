# pichincha_fec constraints, in ps and fF

set mode full
if {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
}

# core_clk
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# tck
set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# modes
set bist_select [get_pins -of_objects [get_cells {u_bank_*.active* u_codeword_*.active*}] -filter "direction == output"]
switch $mode {
    full {
        # Functional mode has scan and test logic switched off.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        # BIST is idle, so every SRAM's input mux passes the functional ports. The registers' only output is QN.
        set_case_analysis 1 $bist_select
    }
    lowpower {
        # Functional mode has scan and test logic switched off.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        # BIST is idle, so every SRAM's input mux passes the functional ports. The registers' only output is QN.
        set_case_analysis 1 $bist_select
        # VDD_SW is off and power control holds the clamps closed, so nothing
        # from tiles 4 to 7 is timed. The register's only output is QN.
        set_case_analysis 0 [get_pins -of_objects [get_cells {u_power_control.clamp_closed*}] -filter "direction == output"]
    }
    shift {
        # Shift mode holds the chains in shift, so only the scan paths are timed.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    mbist {
        # Memory BIST is started through the TAP in functional settings.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        # The BIST controller drives every SRAM through its input mux at speed.
        set_case_analysis 0 $bist_select
    }
}

# drivers and loads of the board
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets against the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set tck_reference [at_mean_arrival tck]

# west: from the inner soft decoder
set west [get_ports {in_data[*] in_valid in_sow in_cfg}]
set_input_delay {*}$core_reference -max 450 $west
set_input_delay {*}$core_reference -min 0 $west

# east: to the client deframer
set east [get_ports {out_data[*] out_valid out_sow out_status}]
set_output_delay {*}$core_reference -max 400 $east
set_output_delay {*}$core_reference -min 0 $east

# TAP: inputs sampled on the rising edge of tck, tdo launched on the falling edge
set_input_delay {*}$tck_reference -max [expr {0.40 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tck_reference -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_reference -max [expr {0.40 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tck_reference -min 0 [get_ports tdo]

# power switch request, to the package regulator
set_output_delay {*}$core_reference -max 500 [get_ports pwr_sw_req]
set_output_delay {*}$core_reference -min 0 [get_ports pwr_sw_req]

# scan
set_input_delay {*}$core_reference -max [expr {0.45 * $period}] [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_reference -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
if {$mode ne "shift"} {
    # Outside shift scan_en is held low, so no register captures scan_in and
    # the tester does not sample scan_out. Proof: sign-off's equivalence
    # checks prove each level's final netlist equal to its RTL with scan_en
    # at 0, and the RTL reads scan_in nowhere but at the tiles' ports, which
    # the tile's RTL leaves unread. Timing scan_out at 1 GHz there made
    # shift's hold buffers on the clamped scan outputs of tiles 4 to 7 miss
    # setup in full mode, and scan_in to tile 3's scan inputs missed setup
    # by 49 ps. scan_in keeps its budget and a second cycle for setup, so
    # that the tiles' scan inputs stay constrained.
    set_false_path -to [get_ports {scan_out[*]}]
    # scan_in: a second cycle for setup, and hold at the first edge as before
    set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
    set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]
}

# asynchronous inputs
set asynchronous [get_ports {trst_n pwr_sw_good}]
if {$mode eq "shift"} {
    # In shift, test_mode passes rst_n straight to the internal reset, and the
    # tester drives it with the scan inputs, so it is timed as one of them.
    set_input_delay {*}$core_reference -max [expr {0.45 * $period}] [get_ports rst_n]
    set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
} else {
    set asynchronous [get_ports {rst_n trst_n pwr_sw_good}]
}
# rst_n, trst_n and pwr_sw_good reach only synchronizers and reset pins, and
# are bounded to one core_clk period to keep their wires short.
set_max_delay 1000 -ignore_clock_latency -from $asynchronous
# No hold check on asynchronous inputs, which keep their setup bound above.
set_false_path -hold -from $asynchronous

# crossings between tck and core_clk
# The TAP and the core exchange data only through synchronizers and held
# registers, so each path gets one core_clk period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
