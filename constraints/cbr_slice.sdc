# Each mode's file sources this after its clocks and case analysis, which the port delays need.

# clock margins
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition 20 [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# port A, west edge
set port_a_in [get_ports {a_rx_valid a_rx_flit[*] a_tx_credit[*]}]
set port_a_out [get_ports {a_tx_valid a_tx_flit[*] a_rx_credit[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 280 $port_a_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $port_a_in
set_output_delay {*}[at_mean_arrival clk] -max 280 $port_a_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $port_a_out

# port B, east edge
set port_b_in [get_ports {b_rx_valid b_rx_flit[*] b_tx_credit[*]}]
set port_b_out [get_ports {b_tx_valid b_tx_flit[*] b_rx_credit[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 440 $port_b_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $port_b_in
set_output_delay {*}[at_mean_arrival clk] -max 440 $port_b_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $port_b_out

# register port, south edge
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}[at_mean_arrival clk_csr] -max 4000 $csr_in
set_input_delay {*}[at_mean_arrival clk_csr] -min 0 $csr_in
set_output_delay {*}[at_mean_arrival clk_csr] -max 4000 $csr_out
set_output_delay {*}[at_mean_arrival clk_csr] -min 0 $csr_out

# scan chains, a quarter of the core period each side; chain 15 runs on clk_csr
set scan_budget [expr {$core_period / 4}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_budget $core_scan_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget $core_scan_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival clk_csr] -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival clk_csr] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival clk_csr] -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival clk_csr] -min 0 [get_ports {scan_out[15]}]

# register port crossing
# The request and acknowledgment cross by toggles and two-stage synchronizers, and the
# fields they qualify are held stable until then. Bound every path between the clocks to
# one core period, without clock latency, so the held data settles before the toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_csr]
# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]

# asynchronous resets
# The reset pins are asserted asynchronously and released through the reset synchronizers.
# Each pin is launched by its own domain's clock only so that the timer sees the path, which
# then gets the same bound as the crossing and no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_csr 0 [get_ports rst_csr_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_csr_n}]
set_false_path -hold -from [get_ports {rst_n rst_csr_n}]
