# ============================================================================
# resize.tcl
# Port buffers and electrical repair after placement
# ============================================================================

source flow/common.tcl

load_stage 3_2_stitch
read_constraints $::env(FUNC_SDC)
check_constraints $build/reports/3_3_check_setup.rpt
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# Case analysis holds scan_en and test_mode constant, which hides their
# ports from buffering and the 7,000 scan enable loads from the repair; free
# them here so that shift mode gets its buffer tree
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

buffer_ports -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]/sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 [get_name [get_property [lindex [get_lib_cells */sg13g2_tiehi] 0] library]]/sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------------

# Every flip-flop has a reset pin, so each register without a reset holds a
# tie cell of its own until here. Loads are grouped in squares of TIE_BUCKET
# um and share one tie cell in runs of up to TIE_FANOUT, the kit's fanout
# limit; the tie cell moves to the middle of its run.
proc share_ties {master port fanout bucket} {
    set block  [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
        if {[llength [$net getBTerms]] || [llength $loads] != 1} continue
        # The load pin's place, not its instance's origin: a mirrored SRAM
        # has its pins on the far edge from its origin
        lassign [[lindex $loads 0] getAvgXY] found x y
        if {!$found} {
            lassign [[[lindex $loads 0] getInst] getLocation] x y
        }
        dict lappend groups "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y [lindex $loads 0] $inst]
    }

    set before 0
    set after  0
    dict for {square members} $groups {
        set members [lsort -integer -index 0 $members]
        incr before [llength $members]
        for {set start 0} {$start < [llength $members]} {incr start $fanout} {
            set run  [lrange $members $start [expr {$start + $fanout - 1}]]
            set keep [lindex $run 0 3]
            set net  [[$keep findITerm $port] getNet]
            set sum_x 0
            set sum_y 0
            foreach member $run {
                lassign $member x y load tie
                incr sum_x $x
                incr sum_y $y
                if {$tie eq $keep} continue
                set old_net [$load getNet]
                $load disconnect
                $load connect $net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
            }
            $keep setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
            incr after
        }
    }
    puts "Shared $before $master loads on $after tie cells"
}

set tie_bucket [expr {round($::env(TIE_BUCKET) * [[ord::get_db_block] getDbUnitsPerMicron])}]
share_ties sg13g2_tielo L_LO $::env(TIE_FANOUT) $tie_bucket
share_ties sg13g2_tiehi L_HI $::env(TIE_FANOUT) $tie_bucket

save_stage 3_3_resize
