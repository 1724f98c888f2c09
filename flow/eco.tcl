# ============================================================================
# eco.tcl
# Extracted timing of the routed database
# ============================================================================

# The ECO round runs in the routing session (droute.tcl, eco_round.tcl);
# this stage hands the routed database on unchanged and reports its timing
# on extracted parasitics, scaled per corner as the sign-off timing scales
# them. The database is stored before extraction, which drops the router's
# patches.

source flow/common.tcl
source flow/timing.tcl

load_stage_corners 5_2_droute
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
save_stage 5_3_eco

read_extracted $build/5_3_eco.odb $build/5_3_eco.spef
report_corner_slack $build/reports/5_3_slack.rpt
report_sram_clocks  $build/reports/5_3_sram_clocks.rpt
set report $build/reports/5_3_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
