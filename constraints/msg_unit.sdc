# ============================================================================
# msg_unit.sdc : endpoint and message partition constraints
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

set clk_period $core_period
if {$mode eq "shift"} {
    set clk_period 10000.0
}

# Outside share of the period at every functional partition port. The
# registers on both sides keep 35% each for clock-to-output or setup and the
# wire to the pin, and the top's channel between the pins gets the other 30%.
set partition_share 0.65
set test_share      0.50

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Case analysis by mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional capture with scan and test bypasses off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift with the clock gates forced open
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
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it takes 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set partition_in_max  [expr {$partition_share * $clk_period}]
set partition_out_max [expr {$partition_share * $clk_period}]
set test_in_max       [expr {$test_share * $clk_period}]
set test_out_max      [expr {$test_share * $clk_period}]

# Slot bus out to both chains and verdicts back from them
set chain_inputs [get_ports {op_in_* vrd_in_north_* vrd_in_south_*}]
set chain_outputs [get_ports op_out_*]
set_input_delay  {*}$outside -max $partition_in_max  $chain_inputs
set_input_delay  {*}$outside -min 0                  $chain_inputs
set_output_delay {*}$outside -max $partition_out_max $chain_outputs
set_output_delay {*}$outside -min 0                  $chain_outputs

# Register access
set cfg_inputs [get_ports cfg_req_*]
set cfg_outputs [get_ports {cfg_rsp_* init_done}]
set_input_delay  {*}$outside -max $partition_in_max  $cfg_inputs
set_input_delay  {*}$outside -min 0                  $cfg_inputs
set_output_delay {*}$outside -max $partition_out_max $cfg_outputs
set_output_delay {*}$outside -min 0                  $cfg_outputs

# Retirement queue places and drain request back to the ingress
set queue_outputs [get_ports {queue_release* queue_drain}]
set_output_delay {*}$outside -max $partition_out_max $queue_outputs
set_output_delay {*}$outside -min 0                  $queue_outputs

# Reset from the top's pipeline
set_input_delay  {*}$outside -max $partition_in_max  [get_ports rst_n]
set_input_delay  {*}$outside -min 0                  [get_ports rst_n]

# Scan and test controls
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max $test_in_max  $test_inputs
set_input_delay  {*}$outside -min 0             $test_inputs
set_output_delay {*}$outside -max $test_out_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0             [get_ports scan_out*]

# scan_en is static in both sign-off modes: held at 0 in func, and at 1 in
# shift, where it is timed at the 10 ns shift period. The flow runs with no
# mode set and leaves it free, so that shift paths get hold repair. Its setup
# is therefore taken over nine core periods with the shift budget of 5 ns,
# which is tighter than the shift mode's own check, so that the repair spends
# nothing on paths that no mode times at the functional period.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 5000.0 [get_ports scan_en]
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold  8 -from [get_ports scan_en]
}
