# ============================================================================
# macros.tcl
# SRAM placement by instance name, halos and rows
# ============================================================================

source flow/common.tcl

load_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site_width 0.48
set row_height 3.78

proc snap_x {x} {
    expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}
}

proc snap_y {y} {
    expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height) * $::row_height}
}

proc place {name x y orientation} {
    set inst [$::block findInst $name.u_macro]
    if {$inst eq "NULL"} {
        error "macro $name.u_macro not found"
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAM field, northern half
# ----------------------------------------------------------------------------

# Nine 512x64 strips in three rows of three. Rows A and B face each other
# across channel A (FFT engine, capture registers); row C faces channel B
# (estimator, combiner). Pins lie on the bottom edge, so R0 faces south and
# MX faces north.
set strip_width  784.48
set strip_height 191.34
set column_gap   $::env(COLUMN_GAP)
set channel_a    $::env(CHANNEL_A)
set row_gap      $::env(ROW_GAP)

set field_width [expr {3 * $strip_width + 2 * $column_gap}]
set west        [snap_x [expr {($core_x0 + $core_x1 - $field_width) / 2}]]
set columns     {}
for {set column 0} {$column < 3} {incr column} {
    lappend columns [snap_x [expr {$west + $column * ($strip_width + $column_gap)}]]
}

set row_a_y [snap_y [expr {$core_y1 - $strip_height}]]
set row_b_y [snap_y [expr {$row_a_y - $channel_a - $strip_height}]]
set row_c_y [snap_y [expr {$row_b_y - $row_gap - $strip_height}]]

set row_a {u_fft_buffers.u_bank0_branch0_half0 u_fft_buffers.u_bank0_branch0_half1 u_fft_buffers.u_bank0_branch1_half0}
set row_b {u_fft_buffers.u_bank1_branch0_half0 u_fft_buffers.u_bank1_branch0_half1 u_fft_buffers.u_bank1_branch1_half0}
set row_c {u_fft_buffers.u_bank0_branch1_half1 u_fft_buffers.u_bank1_branch1_half1 u_channel_estimator.u_estimate_ram}

foreach name $row_a x $columns {
    place $name $x $row_a_y R0
}
foreach name $row_b x $columns {
    place $name $x $row_b_y MX
}
foreach name $row_c x $columns {
    place $name $x $row_c_y R0
}

# Twiddle SRAM at the east end of channel A, centred in its height so both
# rows keep a routing gap to their pins
set twiddle_width  416.64
set twiddle_height 118.78
set channel_a_y0   [expr {$row_b_y + $strip_height}]
set twiddle_x [snap_x [expr {[lindex $columns 2] + $strip_width - $twiddle_width}]]
set twiddle_y [snap_y [expr {$channel_a_y0 + ($row_a_y - $channel_a_y0 - $twiddle_height) / 2}]]
place u_fft_engine.u_twiddle_ram $twiddle_x $twiddle_y R0

# ----------------------------------------------------------------------------
# Southern half
# ----------------------------------------------------------------------------

# Delay lines and the weight SRAM in one row, west side near the branch
# pins. The delay lines face south, over the input join. The weight SRAM
# faces north (WEIGHT_ORIENT = MX), towards the adaptive engine that reads
# and writes it: facing south, its 64 read-data nets crossed the 64 um tall
# macro to the engine on TopMetal1 between the SRAM grid's Metal5 straps,
# and every detailed-route marker of run 009 lay there. Mirrored, 331 of its
# 342 signal nets stay north of it (run 012 placement).
set south_y   [snap_y [expr {$core_y0 + $::env(SOUTH_ROW_Y)}]]
set south_gap $::env(SOUTH_GAP)
set delay_width 416.64

set x [lindex $columns 0]
place u_delay_line.u_branch0_ram $x $south_y R0
set x [snap_x [expr {$x + $delay_width + $south_gap}]]
place u_delay_line.u_branch1_ram $x $south_y R0
set x [snap_x [expr {$x + $delay_width + $south_gap}]]
place u_adapt_engine.u_weight_ram $x $south_y $::env(WEIGHT_ORIENT)

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 13} {
    error "expected 13 macros, found [llength $macros]"
}

set site_dbu   [expr {round($site_width * $dbu)}]
set row_dbu    [expr {round($row_height * $dbu)}]
set core_x0dbu [$core xMin]
set core_y0dbu [$core yMin]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "$name has orientation [$inst getOrient], only R0 and MX face a channel"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {([$box xMin] - $core_x0dbu) % $site_dbu || ([$box yMin] - $core_y0dbu) % $row_dbu} {
        error "$name is off the site and row grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "$name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Halos, blockages and rows
# ----------------------------------------------------------------------------

# Keep-out on every side: a halo on the instance, a hard placement blockage
# for the global placer and no rows for the detailed placer
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}] \
        $inst
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set report [open $build/reports/2_2_macros.rpt w]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-48s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

save_stage 2_2_macros
