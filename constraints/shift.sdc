# ------------------------------------------------------------------
# shift.sdc  Scan-mode constraints of the frame switch
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

# The tester clock reaches all six roots through the clock muxes, so
# capture paths between the functional domains are timed on it.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================

# Test mode selects scan_clk at every root and holds the internal resets
# inactive. scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# ==================================================================
# Environment
# ==================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Test ports
# ==================================================================

set scan_outside [at_mean_arrival scan_clk]
set test_inputs  [get_ports {scan_in* scan_en}]
set_input_delay  {*}$scan_outside -max 10.0 $test_inputs
set_input_delay  {*}$scan_outside -min 0.0  $test_inputs
set_output_delay {*}$scan_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0  [get_ports scan_out*]

# ==================================================================
# Functional ports
# ==================================================================

# The tester drives and observes the functional ports on scan_clk during
# capture, with the same budget as the scan ports.
set functional_inputs [get_ports {rx_data* rx_k* rx_rst_n* tx_rst_n core_rst_n loc_in_valid loc_in_data* loc_in_last loc_out_ready}]
set functional_outputs [get_ports {tx_data* tx_k* loc_in_ready loc_out_valid loc_out_data* loc_out_last}]
set_input_delay  {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay  {*}$scan_outside -min 0.0  $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0  $functional_outputs
