# ============================================================================
# decap.tcl
# Decap cells in the row gaps before routing
# ============================================================================

# Decap cells go into the free sites of each row before detailed routing, so
# that the router sees their Metal1 (placed after routing, they break M1.b).
# Each gap keeps DECAP_KEEP_SITES or DECAP_KEEP_FRACTION of its sites free,
# whichever is more, for the cells that the ECO rounds and the antenna repair
# add later. The decaps are FIRM, so that detailed_placement in those rounds
# places new cells round them and never moves one. Plain fill takes the rest
# of each gap in the final stage.
proc insert_decaps {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
    set keep_sites    $::env(DECAP_KEEP_SITES)
    set keep_fraction $::env(DECAP_KEEP_FRACTION)

    # Decap masters, widest first
    set masters {}
    foreach name $::env(DECAP_CELLS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "decap cell $name not found"
        }
        lappend masters $master
    }
    set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]

    # Occupied spans by row height band: cells, and macros with their halo
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set row_base   [lindex [[lindex $rows 0] getOrigin] 1]
    foreach row $rows {
        set row_base [expr {min($row_base, [lindex [$row getOrigin] 1])}]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set band [expr {($y0 - $row_base) / $row_height}]} {$row_base + $band * $row_height < $y1} {incr band} {
            lappend taken($band) [list $x0 $x1]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        for {set band [expr {([$box yMin] - $row_base) / $row_height}]} {$row_base + $band * $row_height < [$box yMax]} {incr band} {
            lappend taken($band) [list [$box xMin] [$box xMax]]
        }
    }

    # Gaps of each row, filled from their west end
    set count 0
    foreach row $rows {
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set band   [expr {($row_y - $row_base) / $row_height}]
        set row_x1 [expr {$row_x + [$row getSiteCount] * $site_width}]
        set spans  [lsort -integer -index 0 [expr {[info exists taken($band)] ? $taken($band) : {}}]]
        lappend spans [list $row_x1 $row_x1]
        set free_from $row_x
        foreach span $spans {
            lassign $span x0 x1
            set gap_start [expr {$row_x + (max($free_from, $row_x) - $row_x + $site_width - 1) / $site_width * $site_width}]
            set gap_end   [expr {min($x0, $row_x1)}]
            set sites [expr {($gap_end - $gap_start) / $site_width}]
            set usable [expr {$sites - max($keep_sites, int(ceil($keep_fraction * $sites)))}]
            set x $gap_start
            foreach master $masters {
                set width [expr {[$master getWidth] / $site_width}]
                while {$usable >= $width} {
                    set inst [odb::dbInst_create $block $master "decap_$count"]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $row_y
                    $inst setPlacementStatus FIRM
                    incr count
                    incr x [$master getWidth]
                    incr usable -$width
                }
            }
            set free_from [expr {max($free_from, $x1)}]
        }
    }
    global_connect
    return $count
}

# Count and area of the decap cells by master
proc report_decaps {report} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set stream [open $report w]
    puts $stream [format "%-16s %8s %12s" master count area_um2]
    foreach name $::env(DECAP_CELLS) {
        set count 0
        set area  0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getName] ne $name} continue
            incr count
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
        puts $stream [format "%-16s %8d %12.0f" $name $count $area]
    }
    close $stream
}
