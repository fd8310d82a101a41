# Clocks and interfaces of the functional and BIST modes

# Core clock
create_clock -name core_clk -period 7.27 [get_ports ref_clk]

# Transmit and SDRAM output registers run on the core clock gated on alternate cycles.
# The generated clock sits on the output of the half-rate gate, found by its name.
set half_gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *half_gate*]
create_generated_clock -name half_clk -source [get_ports ref_clk] -edges {1 2 5} \
    [get_pins -of_objects $half_gate -filter "direction == output"]

# Forwarded clocks come from divide-by-two flops on the core clock's falling edge.
# They rise on the falling edge just before each half_clk edge, so that transmitted
# data changes about 3.6 ns after its clock at the pins, inside the receiver's window.
create_generated_clock -name sb_tx_clk -source [get_ports ref_clk] -edges {4 6 8} [get_ports sb_tx_clk]
create_generated_clock -name nb_tx_clk -source [get_ports ref_clk] -edges {4 6 8} [get_ports nb_tx_clk]
create_generated_clock -name dram_clk -source [get_ports ref_clk] -edges {4 6 8} [get_ports dram_clk]

# Receive and SDRAM return clocks
create_clock -name sb_rx_clk -period 14.54 [get_ports sb_rx_clk]
create_clock -name nb_rx_clk -period 14.54 [get_ports nb_rx_clk]
create_clock -name dram_rclk -period 14.54 [get_ports dram_rclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Read-return port A clock multiplexer
# Select dram_rclk in functional mode and core_clk in BIST mode, so that the port is timed at core speed.
set port_a_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *rbuf_clock_mux*]
set_case_analysis $port_a_clock_select [get_pins -of_objects $port_a_mux -filter "name == S"]
# The timer's clock network ignores case analysis, so cut the unselected input of the port A clock mux as well.
set_disable_timing -from [expr {$port_a_clock_select ? "A0" : "A1"}] -to X $port_a_mux

# Scan clock multiplexers of the receive and return domains
# The timer's clock network ignores case analysis on test_mode, so cut their ref_clk input, which only scan uses.
set scan_clock_muxes [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" {*sb_clock_mux* *nb_clock_mux* *return_clock_mux*}]
set_disable_timing -from A1 -to X $scan_clock_muxes

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
# Every input, ref_clk included, is driven by a sg13g2_buf_8. The clock insertion
# budget assumes the transition that this gives at the ref_clk pad at the slow
# corner.
# A hand-off timing model sets board_transition_corner and takes the driver's
# transition at that corner (rising, falling) in place of the driver, because a
# reader of the model adds its own driver's delay. At the pads these are 0.274
# and 0.220 ns at the slow corner, measured from 10 to 90%.
if {[info exists board_transition_corner]} {
    set driver_transition [dict get {
        slow_1p08V_125C {0.206 0.165}
        typ_1p20V_25C   {0.132 0.101}
        fast_1p32V_m40C {0.085 0.069}
    } $board_transition_corner]
    set_input_transition -rise [lindex $driver_transition 0] [all_inputs]
    set_input_transition -fall [lindex $driver_transition 1] [all_inputs]
} else {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
}
# Link and test outputs drive 5 pF; every pin that drives the SDRAM has the
# 10 pF board load. dram_rclk is an input and carries no board load.
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {dram_clk dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq*}]

# Port delays are pin timing: each counts from its clock's edge at the clock pin,
# so that once the clocks are propagated the clock pad, board load and tree count too.

# Southbound and northbound link inputs, to their forwarded clocks
set_input_delay -clock sb_rx_clk -min 1.0 [get_ports sb_rx_data*]
set_input_delay -clock sb_rx_clk -max 6.5 [get_ports sb_rx_data*]
set_input_delay -clock nb_rx_clk -min 1.0 [get_ports nb_rx_data*]
set_input_delay -clock nb_rx_clk -max 6.5 [get_ports nb_rx_data*]

# Link outputs, to the transmitted clocks
set_output_delay -clock sb_tx_clk -min -1.0 [get_ports sb_tx_data*]
set_output_delay -clock sb_tx_clk -max 7.3 [get_ports sb_tx_data*]
set_output_delay -clock nb_tx_clk -min -1.0 [get_ports nb_tx_data*]
set_output_delay -clock nb_tx_clk -max 7.3 [get_ports nb_tx_data*]

# Forwarded clock pins
# Each forwarded clock is the reference of its data at the pins, where the data
# pins carry the receiver's window. The pin itself carries only the clock, so the
# zero delay against the master clock marks it as timed and adds no check.
set_output_delay 0.0 -clock core_clk [get_ports {sb_tx_clk nb_tx_clk dram_clk}]

# SDRAM command, address and write data, to dram_clk
set dram_outputs [get_ports {dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq[*]}]
set_output_delay -clock dram_clk -min -1.0 $dram_outputs
set_output_delay -clock dram_clk -max 6.5 $dram_outputs

# SDRAM read data, to dram_rclk
set_input_delay -clock dram_rclk -min 1.0 [get_ports {dram_dq[*]}]
set_input_delay -clock dram_rclk -max 8.0 [get_ports {dram_dq[*]}]

# Reset and board strap
# rst_n and module_id are asynchronous to every clock and pass synchronizers.
# The input delay names the clock that they are timed against.
set_input_delay 0.0 -clock core_clk [get_ports {rst_n module_id*}]
# rst_n and module_id are asynchronous to every clock, so bound their delay only.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports {rst_n module_id*}]
# The same inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n module_id*}]

# BIST status
set_output_delay 0.0 -clock core_clk [get_ports {bist_done bist_fail}]
# The tester samples bist_done and bist_fail asynchronously, so bound their delay only.
set_max_delay 7.27 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
# The tester has no hold requirement on the status outputs.
set_false_path -hold -to [get_ports {bist_done bist_fail}]

# Clock domain crossings
# Receive and return clocks are asynchronous to the core, and their crossings pass
# synchronizers or Gray-coded pointers. Bound each crossing to one core period.
set core_clocks [get_clocks {core_clk half_clk}]
foreach receive_clock {sb_rx_clk nb_rx_clk dram_rclk} {
    # Bound the crossing into the core
    set_max_delay 7.27 -ignore_clock_latency -from [get_clocks $receive_clock] -to $core_clocks
    # Bound the crossing out of the core
    set_max_delay 7.27 -ignore_clock_latency -from $core_clocks -to [get_clocks $receive_clock]
    # Asynchronous crossings have no hold relation
    set_false_path -hold -from [get_clocks $receive_clock] -to $core_clocks
    # Asynchronous crossings have no hold relation
    set_false_path -hold -from $core_clocks -to [get_clocks $receive_clock]
}

# Scan chains pass from one receive domain to another through lockup latches.
# Those paths carry data only in shift, where shift.sdc times them on one clock;
# in this mode the receive clocks are asynchronous to each other, so bound those
# paths like the other crossings.
foreach {launch_clock capture_clock} {sb_rx_clk nb_rx_clk sb_rx_clk dram_rclk nb_rx_clk sb_rx_clk
                                      nb_rx_clk dram_rclk dram_rclk sb_rx_clk dram_rclk nb_rx_clk} {
    # Bound the crossing between two receive domains
    set_max_delay 7.27 -ignore_clock_latency -from [get_clocks $launch_clock] -to [get_clocks $capture_clock]
    # Asynchronous crossings have no hold relation
    set_false_path -hold -from [get_clocks $launch_clock] -to [get_clocks $capture_clock]
}
