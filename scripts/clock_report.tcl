# ============================================================================
# clock_report.tcl
# Clock arrival at port registers and SRAM clock pins
# ============================================================================
#
# CLOCK_DB=build/flow/final/machakos_div.odb CLOCK_CORNER=slow \
#     openroad -threads 4 -no_init -exit scripts/clock_report.tcl
#
# CLOCK_PARASITICS=placement estimates wires from placement, for a database
# that has its trees but is not routed yet. CLOCK_HANDOFF names a report file
# for the integrator, CLOCK_RUN the sign-off run named in its header.

proc fail {message} {
    puts "CLOCK_REPORT FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database    [setting CLOCK_DB build/flow/final/machakos_div.odb]
set corner      [setting CLOCK_CORNER slow]
set parasitics  [setting CLOCK_PARASITICS extract]
set platform    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir    [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set sdc         [setting FUNC_SDC constraints/func.sdc]
set clocks      {core_clk reg_clk}
set static_pins {scan_en test_mode}
set sram_early  {0.3 0.5}
set skew_bound  [setting CLOCK_SKEW_BOUND 0.5]
set port_groups {branch* soft_* host_* axi_*}

# ----------------------------------------------------------------------------
# Kit and database
# ----------------------------------------------------------------------------

switch $corner {
    slow    { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set sram_lib slow_1p08V_125C }
    fast    { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_lib fast_1p32V_m55C }
    default { fail "CLOCK_CORNER is $corner, not slow or fast" }
}
if {![file exists $database]} {
    fail "$database not found"
}
set sram_cells [lmap size {512x64 512x32 64x64 256x32} {string cat RM_IHPSG13_1P_ $size _c2_bm_bist}]
define_corners $corner
read_liberty $platform/lib/$cell_lib.lib
foreach cell $sram_cells {
    read_liberty $sram_dir/lib/${cell}_$sram_lib.lib
}
read_db $database
set block [ord::get_db_block]

# A built tree puts a buffer between each clock pin and every sink
foreach clock $clocks {
    set net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match {sg13g2_buf*} [[[$iterm getInst] getMaster] getName]] &&
            ![string match {sg13g2_inv*} [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct > 0} {
        fail "no clock tree in $database: $clock drives $direct pins other than buffers"
    }
    set routed($clock) [expr {[$net getWire] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The extraction is the flow's read_extracted, so that arrivals agree with
# sign-off. It runs flow/extract.tcl in a separate session, which sets the cut
# resistances of the technology LEF, and reads the SPEF with the capacitance
# scale of the corner. Without the two, the trees arrive about 0.94 ns early
# at the slow corner.
if {$parasitics eq "extract"} {
    if {!$routed(core_clk) || !$routed(reg_clk)} {
        fail "$database is not routed; CLOCK_PARASITICS=placement estimates a tree before routing"
    }
    set scales [setting RC_CORNER_SCALES {slow 1.12 fast 0.88}]
    if {[catch {dict get $scales $corner} scale]} {
        fail "RC_CORNER_SCALES ($scales) has no scale for the $corner corner"
    }
    set ::env(RC_CORNER_SCALES) [list $corner $scale]

    # Kit of the extraction session
    set ::env(TECH_LEF)        [setting TECH_LEF $platform/lef/sg13g2_tech.lef]
    set ::env(SC_LEF)          $platform/lef/sg13g2_stdcell.lef
    set ::env(MACRO_LEFS)      [lmap cell $sram_cells {string cat $sram_dir/lef/$cell.lef}]
    set ::env(SLOW_LIB)        $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set ::env(MACRO_SLOW_LIBS) [lmap cell $sram_cells {string cat $sram_dir/lib/${cell}_slow_1p08V_125C.lib}]
    set ::env(RCX_RULES)       [setting RCX_RULES $platform/rcx_patterns.rules]
    foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(SLOW_LIB) \
                      $::env(MACRO_SLOW_LIBS) $::env(RCX_RULES) flow/extract.tcl flow/timing.tcl] {
        if {![file exists $file]} {
            fail "$file not found"
        }
    }

    set output [setting CLOCK_OUT build/clock_report]
    file mkdir $output
    set ::env(FLOW_BUILD) $output
    set spef $output/[file rootname [file tail $database]].spef

    # Sourced in a namespace, because timing.tcl also defines an arrival proc
    namespace eval flow {
        source flow/timing.tcl
    }
    if {[catch {flow::read_extracted $database $spef} message]} {
        fail $message
    }
} elseif {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    fail "CLOCK_PARASITICS is $parasitics, not extract or placement"
}
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc clock_pin {pin} {
    set inst [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        return ""
    }
    foreach candidate [get_pins -of_objects $inst] {
        if {[get_property $candidate lib_pin_name] eq "CLK"} {
            return $candidate
        }
    }
    return ""
}

proc register_clocks {pins} {
    set found [dict create]
    foreach pin $pins {
        set clock [clock_pin $pin]
        if {$clock ne ""} {
            dict set found [get_full_name $clock] $clock
        }
    }
    return [dict values $found]
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc clock_of {pin} {
    get_property [get_property $pin clocks] name
}

# Port registers: the first register of each input, the last of each output
set port_registers {}
foreach pattern $port_groups {
    set by_port($pattern) {}
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $static_pins || $name in {VDD VSS}} continue
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
        set reached [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    lappend port_registers {*}$reached
    foreach pattern $port_groups {
        if {[string match $pattern $name]} {
            lappend by_port($pattern) {*}$reached
            break
        }
    }
}
set port_registers [register_clocks $port_registers]
foreach clock $clocks {
    set group($clock) {}
}
foreach pin $port_registers {
    lappend group([clock_of $pin]) $pin
}

# SRAM clock pins and the registers that launch into and capture from them
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [get_cells [$inst getName]]
    }
}
set sram_pins {}
foreach sram $srams {
    set name [get_full_name $sram]
    set inputs  [get_pins -of_objects $sram -filter "direction == input"]
    set inputs  [lsearch -all -inline -not -exact $inputs [get_pins $name/A_CLK]]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set launch  [register_clocks [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled]]
    set capture [register_clocks [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]]
    set partners($name) [concat $launch $capture]
    lappend sram_pins [get_pins $name/A_CLK]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc stats {pins {reference ""}} {
    set times [lmap pin $pins {arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$reference eq ""} {
        set reference $mean
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list [llength $times] $low $high $mean [expr {$high - $low}] [expr {max($high - $reference, $reference - $low)}]
}

# Every register clock pin of each clock; the clock gates' own pins are kept
# apart, and the SRAM clock pins, which lead by design, are reported below
foreach clock $clocks {
    set sinks($clock) {}
    set gates($clock) {}
}
foreach pin [all_registers -clock_pins] {
    set clock [clock_of $pin]
    if {![info exists sinks($clock)]} continue
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $cell_type]} {
        lappend gates($clock) $pin
    } elseif {[string match RM_IHPSG13_* $cell_type]} {
        continue
    } else {
        lappend sinks($clock) $pin
    }
}

set row "%-26s %6d %7.3f %7.3f %7.3f %7.3f %9.3f"
puts "corner $corner, parasitics $parasitics, latest arrival of the rising clock edge with the SDC's derates (ns)"
puts [format "%-26s %6s %7s %7s %7s %7s %9s" group pins min max mean skew "from mean"]
set problems {}
foreach clock $clocks {
    if {![llength $sinks($clock)] || ![llength $group($clock)]} {
        lappend problems "no register or no port register found on $clock"
        continue
    }
    set clock_mean($clock) [lindex [stats $sinks($clock)] 3]
    puts [format $row "$clock registers" {*}[stats $sinks($clock)]]
    puts [format $row "$clock port registers" {*}[stats $group($clock) $clock_mean($clock)]]
    if {[llength $gates($clock)]} {
        puts [format $row "$clock clock gate pins" {*}[stats $gates($clock) $clock_mean($clock)]]
    }

    # Global skew of the registers, bound at the slow corner
    set spread [lindex [stats $sinks($clock)] 4]
    if {$corner eq "slow" && $spread > $skew_bound} {
        lappend problems [format "%s global skew %.3f ns over the bound of %.3f ns" $clock $spread $skew_bound]
    }
}
if {[llength $sram_pins] != 13} {
    lappend problems "[llength $sram_pins] SRAM clock pins found, 13 expected"
}
if {[llength $sram_pins] && [info exists clock_mean(core_clk)]} {
    puts [format $row "SRAM clock pins" {*}[stats $sram_pins $clock_mean(core_clk)]]
}

# Port registers are held by the signoff clocks check to the larger of 3% of
# the period and 500 ps from the mean of all sinks, with macros present. The
# distance is shown here only.
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    puts [format "%-26s %.3f ns from the mean, judged by signoff" "$clock bound" [expr {max(0.03 * $period, 0.5)}]]
}

# Local skew: the worst pair of the timer's skew report, uncertainty left out
set handoff [setting CLOCK_HANDOFF ""]
if {$handoff ne ""} {
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -digits 4
        set text [sta::redirect_string_end]
        foreach clock $clocks {
            set pattern "Clock $clock\n\\s*(\\S+) source latency (\\S+) \\S\n\\s*(\\S+) target latency (\\S+) \\S\n\\s*(\\S+) clock uncertainty\n\\s*(\\S+) CRPR\n-+\n\\s*(\\S+) $check skew"
            if {![regexp $pattern $text -> source from target to uncertainty pessimism skew]} {
                fail "report_clock_skew -$check has no readable entry for $clock"
            }
            set local($clock,$check) [list [expr {$skew - $uncertainty}] $from $source $to [expr {-$target}]]
        }
    }

    set report [open $handoff w]
    puts $report "Clock trees of machakos_div, $corner corner"
    puts $report ""
    puts $report "database      $database"
    puts $report "sign-off run  [setting CLOCK_RUN build/signoff/machakos_div]"
    puts $report ""
    puts $report "Arrivals are the latest rising clock edge at each pin, with the SDC's derates and the flow's"
    puts $report "extraction (ns). Global skew is the spread over every register clock pin of a tree, the clock"
    puts $report "gates' own pins and the SRAM clock pins left out. Local skew"
    puts $report "is the worst pair of timed registers in the timer's skew report, launch latency less capture"
    puts $report "latency with the reconvergence credit and without the uncertainty."
    puts $report ""
    puts $report "1 Skew"
    puts $report ""
    puts $report "Table 1 gives the skew of each tree."
    puts $report ""
    puts $report [format "%-10s %6s %7s %7s %7s %7s %9s %9s" tree pins min max mean global "local su" "local ho"]
    foreach clock $clocks {
        lassign [stats $sinks($clock)] count low high mean spread
        puts $report [format "%-10s %6d %7.3f %7.3f %7.3f %7.3f %9.3f %9.3f" $clock $count $low $high $mean $spread \
                          [lindex $local($clock,setup) 0] [lindex $local($clock,hold) 0]]
    }
    puts $report ""
    puts $report "Table 1a gives the clock gates' own clock pins, which lead their registers by their subtree."
    puts $report ""
    puts $report [format "%-46s %8s %8s" "clock gate" arrival lead]
    foreach clock $clocks {
        foreach pin $gates($clock) {
            puts $report [format "%-46s %8.3f %8.3f" [get_full_name [get_cells -of_objects $pin]] [arrival $pin] \
                              [expr {$clock_mean($clock) - [arrival $pin]}]]
        }
    }
    puts $report ""
    puts $report "Table 2 gives the register pair behind each local skew."
    puts $report ""
    puts $report [format "%-10s %-6s %8s  %s" tree check latency "launch clock pin / capture clock pin"]
    foreach clock $clocks {
        foreach check {setup hold} {
            lassign $local($clock,$check) skew from source to target
            puts $report [format "%-10s %-6s %8.3f  %s" $clock $check $source $from]
            puts $report [format "%-10s %-6s %8.3f  %s" "" "" $target $to]
        }
    }
    puts $report ""
    puts $report "2 Insertion delay at the port registers"
    puts $report ""
    puts $report "Table 3 gives the clock arrival at the registers behind each group of ports, and the distance"
    puts $report "of the farthest one from the mean of all sinks of its clock."
    puts $report ""
    puts $report [format "%-10s %-9s %6s %7s %7s %7s %9s" ports clock pins min max mean "from mean"]
    foreach pattern $port_groups {
        set pins [register_clocks $by_port($pattern)]
        if {![llength $pins]} {
            fail "no port register found behind the ports $pattern"
        }
        set clock [clock_of [lindex $pins 0]]
        puts $report [format "%-10s %-9s %6d %7.3f %7.3f %7.3f %9.3f" $pattern $clock \
                          {*}[lreplace [stats $pins $clock_mean($clock)] 4 4]]
    }
    puts $report ""
    puts $report "3 Insertion delay at the SRAM clock pins"
    puts $report ""
    puts $report "Table 4 gives the clock arrival at the clock pin of each SRAM and its lead on the mean of all"
    puts $report "core_clk sinks. The lead on the SRAM's own registers, which the trees balance to 0.3 to 0.5 ns,"
    puts $report "is judged by make clock-report."
    puts $report ""
    puts $report [format "%-46s %8s %8s" SRAM arrival lead]
    foreach pin $sram_pins {
        puts $report [format "%-46s %8.3f %8.3f" [get_full_name [get_cells -of_objects $pin]] [arrival $pin] \
                          [expr {$clock_mean(core_clk) - [arrival $pin]}]]
    }
    close $report
}

# The SRAM window comes from the read path at the slow corner, where it is
# judged against the mean of the SRAM's own registers. At the fast corner
# every delay shrinks alike, and the figures are shown only. The window is a
# balance of nominal delays, so the derates of the SDC are taken off first.
unset_timing_derate
lassign $sram_early earliest latest
puts "SRAM clock pins against their registers, without derates (ns)"
puts [format "%-46s %7s %8s %7s %7s %7s  %s" SRAM clock partners mean spread early result]
foreach pin $sram_pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![llength $partners($name)]} {
        lappend problems "$name has no launch or capture register"
        continue
    }
    lassign [stats $partners($name)] count low high mean spread
    set early [expr {$mean - [arrival $pin]}]
    set result "shown"
    if {$corner eq "slow"} {
        set result [expr {$early >= $earliest && $early <= $latest ? "ok" : "OUTSIDE"}]
        if {$result ne "ok"} {
            lappend problems [format "%s clock %.3f ns early, window %g to %g" $name $early $earliest $latest]
        }
    }
    puts [format "%-46s %7.3f %8d %7.3f %7.3f %7.3f  %s" $name [arrival $pin] $count $mean [expr {$high - $low}] $early $result]
}

foreach problem $problems {
    puts "  $problem"
}
if {[llength $problems]} {
    fail "[llength $problems] problem(s) at the $corner corner"
}
puts "CLOCK_REPORT PASS $corner corner, SRAM clocks [expr {$corner eq "slow" ? "within $earliest to $latest ns early" : "shown"}]"
