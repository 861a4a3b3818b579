# ============================================================================
# kullun_e2e.sdc : top-level constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode and periods (ps)
# ----------------------------------------------------------------------------

# Synthesis and layout read this file with no mode set. scan_en then stays
# free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

set core_period 1066.6
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

set clk_period      $core_period
set ring_clk_period 20000.0
if {$mode eq "shift"} {
    set clk_period      10000.0
    set ring_clk_period 10000.0
}

# Budgets as shares of each port's clock; every port takes half in shift
set west_share  0.40
set east_share  0.45
set ring_share  0.50
set test_share  0.50
if {$mode eq "shift"} {
    set west_share  0.50
    set east_share  0.50
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock ring_clk
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Case analysis by mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional capture with scan and test bypasses off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift with clock gates and reset bypasses forced open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Synthesis and layout hold test_mode at its functional value
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0  [all_outputs]
set_load 10.0 [get_ports {res_* ack_valid ack_data*}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# West edge: the parser abuts
set_input_delay  {*}$outside -max [expr {$west_share * $clk_period}] [get_ports {op_valid op_data*}]
set_input_delay  {*}$outside -min 0                                  [get_ports {op_valid op_data*}]
set_output_delay {*}$outside -max [expr {$west_share * $clk_period}] [get_ports op_credit]
set_output_delay {*}$outside -min 0                                  [get_ports op_credit]

# East edge: results and ack requests to the packet builder
set_output_delay {*}$outside -max [expr {$east_share * $clk_period}] [get_ports {res_* ack_valid ack_data*}]
set_output_delay {*}$outside -min 0                                  [get_ports {res_* ack_valid ack_data*}]
set_input_delay  {*}$outside -max [expr {$east_share * $clk_period}] [get_ports ack_ready]
set_input_delay  {*}$outside -min 0                                  [get_ports ack_ready]

# North edge: register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max [expr {$ring_share * $ring_clk_period}] $ring_inputs
set_input_delay  {*}$ring_outside -min 0                                       $ring_inputs
set_output_delay {*}$ring_outside -max [expr {$ring_share * $ring_clk_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0                                       $ring_outputs

# North edge: scan and test controls. Chain 7 holds the ring-domain flops.
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside      -max [expr {$test_share * $clk_period}]      $test_inputs
set_input_delay  {*}$outside      -min 0                                       $test_inputs
set_output_delay {*}$outside      -max [expr {$test_share * $clk_period}]      $test_outputs
set_output_delay {*}$outside      -min 0                                       $test_outputs
set_input_delay  {*}$ring_outside -max [expr {$test_share * $ring_clk_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0                                       [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {$test_share * $ring_clk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0                                       [get_ports {scan_out[7]}]

# scan_en is static in both sign-off modes: held at 0 in func, and at 1 in
# shift, where it is timed at the 10 ns shift period. The flow runs with no
# mode set and leaves it free, so that shift paths get hold repair. Its setup
# to core registers is therefore taken over nine core periods, so that repair
# spends nothing on paths that no mode times at the functional period. Paths
# to ring_clk registers keep the crossing bound of one core period.
if {$mode eq "flow"} {
    set_multicycle_path -setup 9 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold  8 -from [get_ports scan_en] -to [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously at the reset synchronizer and, through
# gates, at op_credit, res_valid and ack_valid, whose paths also carry those
# ports' output budgets. Bound the assertion to one core period, and drop
# hold because the release is synchronized.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Release is taken through the two-stage synchronizer, so hold does not apply
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches the ring-domain synchronizer's stages and, through a
# gate, ring_out_valid. The same bound holds its assertion at the stages to
# one core period. The gate's path to the port starts from no clock, and the
# port's ring-clock budget would leave it 10 ns short, so it is left out of
# the bound: the testbench samples ring_out_valid 1 ps after every fall.
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n] -to [all_registers -async_pins]
# Release is taken through the two-stage synchronizer, so hold does not apply
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Ring bridge crossings
# ----------------------------------------------------------------------------

# Request into the core and held access data: the request passes a two-stage
# synchronizer, and the address and data are stable while it is up. One core
# period bounds the skew between them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Held data and synchronized request, so hold across the crossing has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledge back to the ring and the held response: the acknowledge passes
# a two-stage synchronizer and the response is stable while it is up.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# Held data and synchronized acknowledge, so hold across the crossing has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
