# ============================================================================
# groute.tcl
# Global route, clock balance, antennas and repair
# ============================================================================

source flow/common.tcl
source flow/timing.tcl

load_stage_corners 4_3_repair
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals on Metal2 to TopMetal1 and clocks on Metal4 to TopMetal1, whose
# lower resistance keeps the long branches of the trees short in delay;
# TopMetal2 carries only the grid. Metal2 gives up most of its capacity to
# the cell pins and the rails' vias, which keeps the detailed router out of
# crowded Metal2.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A run that leaves overflow stops here and keeps its database and
# congestion report for the reason
proc route_globally {congestion} {
    if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
        save_stage 5_1_groute_failed
        error "global route left overflow, see $congestion: $message"
    }
}

route_globally $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack $build/reports/5_1_slack_before.rpt
report_sram_clocks  $build/reports/5_1_sram_clocks_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build/reports/5_1_timing_before.rpt

# ----------------------------------------------------------------------------
# Clock balance on routed parasitics
# ----------------------------------------------------------------------------

# The routed wires of the trees differ from the placement estimate, so the
# reg_clk chain, the chains of the SRAM subtrees and the SRAM trims are set
# again. The chains are edited outside the incremental router, whose
# parasitics are then refused (EST-0104) until a placement estimate clears
# them, so the whole design is routed again.
balance_reg_clk {}
balance_sram_clocks
detailed_placement
estimate_parasitics -placement
route_globally $build/reports/5_1_congestion_clocks.rpt
estimate_parasitics -global_routing
report_sram_clocks $build/reports/5_1_sram_clocks_balanced.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes and jumpers go in before the last repair, which then sees their load
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
estimate_parasitics -placement
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and the last setup and hold misses, with the changed
# nets routed again incrementally
global_route -start_incremental
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# Nets that the repair rerouted are checked for antennas once more
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt
global_connect

save_stage 5_1_groute

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
estimate_parasitics -global_routing
report_corner_slack $build/reports/5_1_slack.rpt
report_sram_clocks  $build/reports/5_1_sram_clocks.rpt
report_design_area
set report $build/reports/5_1_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
