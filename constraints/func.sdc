# ------------------------------------------------------------------
# func.sdc  Functional-mode constraints of the frame switch
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

# core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# recovered lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 7.999 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 0.240 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold  0.050 [get_clocks rx_clk$lane]
}

# transmit clock
create_clock -name tx_clk -period 7.999 [get_ports tx_clk]
set_clock_uncertainty -setup 0.240 [get_clocks tx_clk]
set_clock_uncertainty -hold  0.050 [get_clocks tx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================

# Functional mode: the clock muxes pass the functional roots and scan is idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Receive lanes
# ==================================================================

# Lane data is valid 0.4 to 3.6 ns after the recovered clock at the pin.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx_data$lane* rx_k$lane*]]
    set_input_delay -clock rx_clk$lane -max 3.6 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 0.4 $lane_inputs
}

# ==================================================================
# Transmit lanes
# ==================================================================

set tx_outputs [get_ports {tx_data* tx_k*}]
set_output_delay -clock tx_clk -max 3.2 $tx_outputs
set_output_delay -clock tx_clk -min 0.0 $tx_outputs

# ==================================================================
# Local port
# ==================================================================

set local_inputs  [get_ports {loc_in_valid loc_in_data* loc_in_last loc_out_ready}]
set local_outputs [get_ports {loc_in_ready loc_out_valid loc_out_data* loc_out_last}]
set core_outside  [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 3.9 $local_inputs
set_input_delay  {*}$core_outside -min 0.0 $local_inputs
set_output_delay {*}$core_outside -max 3.9 $local_outputs
set_output_delay {*}$core_outside -min 0.0 $local_outputs

# ==================================================================
# Test ports
# ==================================================================

# Scan data moves only in shift mode. Here the scan inputs are held low,
# since scan_en keeps every scan mux on functional data.
set_case_analysis 0 [get_ports scan_in*]

# Every chain ends on a core flop, so a scan output follows core_clk in
# functional mode and gets the local port's budget.
set_output_delay {*}$core_outside -max 3.9 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# ==================================================================
# Resets
# ==================================================================

# The reset ports are asserted asynchronously and released through a
# two-stage synchronizer, so they get a bound instead of a clock.
set reset_ports [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
set_max_delay -ignore_clock_latency 6.0 -from $reset_ports
set_false_path -hold -from $reset_ports

# ==================================================================
# Clock-domain crossings
# ==================================================================

# The six functional clocks are asynchronous. Every path between them
# starts at a Gray pointer, a FIFO entry or a flag and ends at a
# synchronizer's first stage or at a register that the synchronized
# pointer qualifies. Each is bounded by the 6.0 ns launch-to-capture limit
# without clock latency, and has no hold check.

# Receive elastic buffers: rx_clkL to core_clk and back
foreach lane {0 1 2 3} {
    set unit u_lane_rx$lane

    # write pointer into the core side
    set_max_delay -ignore_clock_latency 6.0 -from [get_cells $unit.wr_gray*] -to [get_cells $unit.u_sync_wr.stage1*]
    set_false_path -hold                    -from [get_cells $unit.wr_gray*] -to [get_cells $unit.u_sync_wr.stage1*]

    # read pointer back into the lane side
    set_max_delay -ignore_clock_latency 6.0 -from [get_cells $unit.rd_gray*] -to [get_cells $unit.u_sync_rd.stage1*]
    set_false_path -hold                    -from [get_cells $unit.rd_gray*] -to [get_cells $unit.u_sync_rd.stage1*]

    # entries, read only once the synchronized write pointer shows them
    set_max_delay -ignore_clock_latency 6.0 -from [get_cells $unit.mem*] -to [get_cells $unit.rd_word*]
    set_false_path -hold                    -from [get_cells $unit.mem*] -to [get_cells $unit.rd_word*]

    # sticky overrun flag
    set_max_delay -ignore_clock_latency 6.0 -from [get_cells $unit.overrun_flag*] -to [get_cells $unit.u_sync_overrun.stage1*]
    set_false_path -hold                    -from [get_cells $unit.overrun_flag*] -to [get_cells $unit.u_sync_overrun.stage1*]
}

# Transmit FIFOs: core_clk to tx_clk and back
foreach unit {u_tx_fifo_a u_tx_fifo_b} {

    # write pointer into the transmit side
    set_max_delay -ignore_clock_latency 6.0 -from [get_cells $unit.wr_gray*] -to [get_cells $unit.u_sync_wr.stage1*]
    set_false_path -hold                    -from [get_cells $unit.wr_gray*] -to [get_cells $unit.u_sync_wr.stage1*]

    # read pointer back into the core side
    set_max_delay -ignore_clock_latency 6.0 -from [get_cells $unit.rd_gray*] -to [get_cells $unit.u_sync_rd.stage1*]
    set_false_path -hold                    -from [get_cells $unit.rd_gray*] -to [get_cells $unit.u_sync_rd.stage1*]

    # entries, fetched only once the synchronized write pointer shows them
    set_max_delay -ignore_clock_latency 6.0 -from [get_cells $unit.mem*] -to [get_cells $unit.rd_word*]
    set_false_path -hold                    -from [get_cells $unit.mem*] -to [get_cells $unit.rd_word*]
}

# Scan lockup latches, present once the chains are stitched, pass shift
# data between clock roots. In functional mode scan_en keeps every scan mux
# on functional data, so these paths carry nothing; they keep the same
# bound as the other crossings.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
    set_max_delay -ignore_clock_latency 6.0 -through $lockups
    set_false_path -hold                    -through $lockups
}
