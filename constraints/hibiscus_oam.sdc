# ----------------------------------------------------------------------------
# hibiscus_oam.sdc    clocks, ports and exceptions by mode
# ----------------------------------------------------------------------------

# Units are ps and fF. The mode comes from the file that sources this one
# (func or shift); read alone, as the flow does, it times the functional
# clocks with scan_en and test_mode free, so that shift paths are repaired too.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    set core_period 10000
    set mgmt_period 10000
} else {
    set core_period 1250
    set mgmt_period 5000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
    # Functional mode holds scan enable and test mode low
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds scan enable and test mode high
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

if {$sdc_mode eq "shift"} {
    set enq_delay   4000
    set north_delay 4000
    set south_delay 4000
    set reg_delay   4000
    set scan_delay  4000
} else {
    set enq_delay   688
    set north_delay 563
    set south_delay 500
    set reg_delay   2500
    set scan_delay  500
}

# Enqueue bus, west to east
set enq_inputs  [get_ports enq_in*]
set enq_outputs [get_ports enq_out*]
set_input_delay  {*}$core_outside -min 0          $enq_inputs
set_input_delay  {*}$core_outside -max $enq_delay $enq_inputs
set_output_delay {*}$core_outside -min 0          $enq_outputs
set_output_delay {*}$core_outside -max $enq_delay $enq_outputs

# North edge, CCM records, port status and timebase
set north_inputs  [get_ports {ccm_data* ccm_valid port_status* timebase_tick}]
set north_outputs [get_ports ccm_ready]
set_input_delay  {*}$core_outside -min 0            $north_inputs
set_input_delay  {*}$core_outside -max $north_delay $north_inputs
set_output_delay {*}$core_outside -min 0            $north_outputs
set_output_delay {*}$core_outside -max $north_delay $north_outputs

# South edge, descriptors and interrupt
set south_inputs  [get_ports desc_ready]
set south_outputs [get_ports {desc_data* desc_valid irq}]
set_input_delay  {*}$core_outside -min 0            $south_inputs
set_input_delay  {*}$core_outside -max $south_delay $south_inputs
set_output_delay {*}$core_outside -min 0            $south_outputs
set_output_delay {*}$core_outside -max $south_delay $south_outputs

# South edge, register port on the management clock
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$mgmt_outside -min 0          $reg_inputs
set_input_delay  {*}$mgmt_outside -max $reg_delay $reg_inputs
set_output_delay {*}$mgmt_outside -min 0          $reg_outputs
set_output_delay {*}$mgmt_outside -max $reg_delay $reg_outputs

# Scan ports: chains 0 to 6 shift on the core clock, chain 7 on the management clock
set scan_inputs       [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs      [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set mgmt_scan_inputs  [get_ports {scan_in[7]}]
set mgmt_scan_outputs [get_ports {scan_out[7]}]
set_input_delay  {*}$core_outside -min 0           $scan_inputs
set_input_delay  {*}$core_outside -max $scan_delay $scan_inputs
set_output_delay {*}$core_outside -min 0           $scan_outputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_input_delay  {*}$mgmt_outside -min 0           $mgmt_scan_inputs
set_input_delay  {*}$mgmt_outside -max $scan_delay $mgmt_scan_inputs
set_output_delay {*}$mgmt_outside -min 0           $mgmt_scan_outputs
set_output_delay {*}$mgmt_outside -max $scan_delay $mgmt_scan_outputs

# Resets, asynchronous in func, where the exceptions below bound them. In
# shift mode test mode bypasses the synchronizers and they are timed as data.
if {$sdc_mode eq "shift"} {
    set reset_delay $scan_delay
} else {
    set reset_delay 0
}
set_input_delay {*}$core_outside -min 0            [get_ports core_rst_n]
set_input_delay {*}$core_outside -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$mgmt_outside -min 0            [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt_outside -max $reset_delay [get_ports mgmt_rst_n]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

set crossing_bound 1250

# The register port's request, acknowledge and held words cross between the
# asynchronous clocks through two-flop synchronizers. Each path is bounded to
# one core cycle so that a held word settles before its qualifying handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# The synchronizers settle these crossings, so no hold relation exists between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

if {$sdc_mode eq "flow"} {
    # Scan enable and test mode are constant in func and shift, and change
    # between shift and capture at the 10 ns shift clock. The flow leaves them
    # free, so their trees get eight core cycles, one shift cycle, with hold
    # at the launch edge as for other paths. With test mode free the resets
    # also pass the synchronizer bypass into every reset tree, which capture
    # times at the shift clock too. A bound from the ports wins over the
    # crossing bound between the clocks, which the tree's latency at the
    # ports' reference pin would otherwise break.
    set test_ports [get_ports {scan_en test_mode core_rst_n mgmt_rst_n}]
    set_multicycle_path 8 -setup -from $test_ports
    set_multicycle_path 7 -hold  -from $test_ports
    set_max_delay [expr {8 * $core_period}] -from $test_ports
}

if {$sdc_mode eq "func"} {
    # The resets are asynchronous inputs into two-flop synchronizers. Their
    # wire to the first stage is bounded to one core cycle, counted from the
    # zero input delay above.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]

    # The first stage samples a reset edge at any time, so no hold relation exists
    set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
}
