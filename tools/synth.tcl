# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sdc_file   $::env(SYNTH_SDC)
set threads    $::env(SYNTH_THREADS)
set effort     $::env(SYNTH_EFFORT)

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), and the macro views come last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Barred cells:
#   *xp* and *x1p*  fractional drives that the layout flow bars too
#   SDF*            scan flops, swapped in by the layout
#   DFFHQx4, DFFLQx4 no scan twin
#   DHL*, DLL*      latches
#   DFF* _R and _SL flops stay LVT for clock-to-output
set_dont_use -quiet {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4* DFFLQx4*
    DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Sources and design rules
# ----------------------------------------------------------------------------

# Registers keep their RTL names and may not be merged, so that the
# sign-off RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $effort -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                 > $out_dir/results.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_design_area             > $out_dir/area.txt
report_worst_slack -max        > $out_dir/slack.txt
report_tns -max                >> $out_dir/slack.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_estimate -path_count 5  > $out_dir/estimate.txt

write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Slack at the sign-off clock
# ----------------------------------------------------------------------------

set ::env(CORE_PERIOD_PS) $::env(SYNTH_SIGNOFF_PERIOD_PS)
read_sdc -read_dir /opt/signoff $sdc_file
report_worst_slack -max        > $out_dir/slack_signoff.txt
report_tns -max                >> $out_dir/slack_signoff.txt
report_checks -path_count 20   > $out_dir/paths_signoff.txt
