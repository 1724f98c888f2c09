# ============================================================================
# pdn.tcl
# Power grid and north edge supply pins
# ============================================================================

source flow/common.tcl

load_stage 2_4_scan
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Strap sizes are derived in the flow documentation (1.6% drop per rail at
# peak power, 60% of the DC current limit at 1.25 times peak current).
# The supply pins sit a tenth of the die width apart, VDD and VSS
# alternating, and the TopMetal1 pitch divides their spacing, so that every
# pin lands on a strap of its own net.
set dbu          [$block getDbUnitsPerMicron]
set die_width    [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_x0      [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pins_per_net $::env(SUPPLY_PINS)
set pin_spacing  [expr {$die_width / $pins_per_net}]
set strap_pitch  $::env(TM1_PITCH)
set first_pin    [expr {$pin_spacing / 4}]
if {abs($pin_spacing / $strap_pitch - round($pin_spacing / $strap_pitch)) > 1e-6} {
    error "TopMetal1 pitch $strap_pitch does not divide the supply pin spacing $pin_spacing"
}
set strap_offset [expr {fmod($first_pin - $core_x0, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $::env(TM1_WIDTH)}] -offset $strap_offset

# TopMetal2 stripes come in VDD and VSS pairs, 6 um apart, and the highest
# pair stays 5 um (the wide-metal spacing) below the supply pin stubs, so
# that the current of a pin turns east and west within about 30 um
set core_y0       [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1       [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set stripe_pitch  $::env(TM2_PITCH)
set stripe_width  $::env(TM2_WIDTH)
set stripe_gap    $::env(TM2_SPACING)
set top_power     [expr {$core_y1 - $::env(SUPPLY_PIN_OVERLAP) - 5.0 - 1.5 * $stripe_width - $stripe_gap}]
set stripe_offset [expr {fmod($top_power - $core_y0, $stripe_pitch)}]
if {$stripe_offset < $stripe_width / 2.0} {
    set stripe_offset [expr {$stripe_offset + $stripe_pitch}]
}
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
    -spacing $stripe_gap -offset $stripe_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 supply pins of every SRAM and rise
# to the TopMetal1 straps above. The core grid leaves out its via stacks in a
# ring of SRAM_GRID_HALO round each SRAM; at the full instance halo, pdngen
# dropped every stack of the first rail beyond it, which lies 0.12 um outside
# the halo above the delay-line SRAMs and the middle row of strips.
#
# The 64x64 weight SRAM is 64.36 um tall: its VDD! pins cover the lower
# 38.8 um and its VDDARRAY! pins the upper 18.9 um (the other way round when
# it is mirrored, MX). Its grid of its own has an offset at which a VDD strap
# crosses both pin groups in either orientation.
foreach {grid cells offset} [list \
    sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
         $::env(M5_OFFSET) \
    sram_weight {RM_IHPSG13_1P_64x64_c2_bm_bist} $::env(M5_OFFSET_WEIGHT)] {
    define_pdn_grid -name $grid -macro -cells $cells \
        -voltage_domains CORE -halo [lrepeat 4 $::env(SRAM_GRID_HALO)]
    add_pdn_stripe -grid $grid -layer Metal5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) \
        -spacing [expr {$::env(M5_PITCH) / 2.0 - $::env(M5_WIDTH)}] -offset $offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen -skip_trim

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Five pins a net on TopMetal2 along the north edge, VDD and VSS alternating
# at a tenth of the die width. Each pin reaches down over the end of a
# TopMetal1 strap of its net and joins it through a TopVia2 array.
set die        [$block getDieArea]
set core_top   [[$block getCoreArea] yMax]
set pin_width  [expr {round($::env(TM1_WIDTH) * $dbu)}]
set pin_bottom [expr {$core_top - round($::env(SUPPLY_PIN_OVERLAP) * $dbu)}]
set topmetal1  [$tech findLayer TopMetal1]
set topmetal2  [$tech findLayer TopMetal2]
set via_rule   [$tech findViaGenerateRule viagen67]

proc strap_centre {net target} {
    set best ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $::topmetal1} continue
            if {[$box yMax] < $::core_top} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$best eq "" || abs($centre - $target) < abs($best - $target)} {
                set best $centre
            }
        }
    }
    if {$best eq ""} {
        error "no TopMetal1 strap of [$net getName] reaches the north core edge"
    }
    return $best
}

# One TopVia2 array, used by every pin
set overlap  [expr {$core_top - $pin_bottom}]
set cut      [expr {round(0.9 * $dbu)}]
set pitch    [expr {round(1.96 * $dbu)}]
set columns  [expr {int(($pin_width - 2 * round(0.55 * $dbu) - $cut) / $pitch) + 1}]
set rows     [expr {int(($overlap - 2 * round(0.55 * $dbu) - $cut) / $pitch) + 1}]
set via      [odb::dbVia_create $block supply_pin_via]
set params   [odb::dbViaParams]
$params setBottomLayer $topmetal1
$params setCutLayer    [$tech findLayer TopVia2]
$params setTopLayer    $topmetal2
$params setXCutSize    $cut
$params setYCutSize    $cut
$params setXCutSpacing [expr {$pitch - $cut}]
$params setYCutSpacing [expr {$pitch - $cut}]
$params setNumCutCols  $columns
$params setNumCutRows  $rows
foreach enclosure {setXBottomEnclosure setYBottomEnclosure} { $params $enclosure [expr {round(0.5 * $dbu)}] }
foreach enclosure {setXTopEnclosure setYTopEnclosure} { $params $enclosure [expr {round(0.55 * $dbu)}] }
$via setViaGenerateRule $via_rule
$via setViaParams $params

for {set slot 0} {$slot < 2 * $pins_per_net} {incr slot} {
    set name   [expr {$slot % 2 ? "VSS" : "VDD"}]
    set net    [$block findNet $name]
    set target [expr {round(($first_pin + $slot * $pin_spacing / 2) * $dbu)}]
    set centre [strap_centre $net $target]
    set x0     [expr {$centre - $pin_width / 2}]
    set x1     [expr {$centre + $pin_width / 2}]

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $topmetal2 $x0 $pin_bottom $x1 [$die yMax] STRIPE
    odb::dbSBox_create $swire $via $centre [expr {($pin_bottom + $core_top) / 2}] STRIPE

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal2 $x0 $pin_bottom $x1 [$die yMax]
    $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin of every instance on its net
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "[llength $open_pins] unconnected supply pins, first [lindex $open_pins 0]"
}

# Every Metal1 rail reaches a via stack of its net at least every
# RAIL_VIA_GAP um, ends included. A rail without stacks is still connected
# through its own length, so check_power_grid passes it, but it drops tens
# of millivolts.
proc rail_via_gaps {net max_gap} {
    set dbu   [$::block getDbUnitsPerMicron]
    set rails {}
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
                    dict lappend stacks [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax]]
            }
        }
    }
    set weak {}
    foreach rail $rails {
        lassign $rail x0 y x1
        set points [list $x0]
        if {[dict exists $stacks $y]} {
            foreach x [lsort -integer [dict get $stacks $y]] {
                if {$x >= $x0 && $x <= $x1} { lappend points $x }
            }
        }
        lappend points $x1
        set gap 0
        for {set i 1} {$i < [llength $points]} {incr i} {
            set gap [expr {max($gap, [lindex $points $i] - [lindex $points $i-1])}]
        }
        if {$gap > $max_gap * $dbu} {
            lappend weak [format "%s rail at y %.2f, %.1f to %.1f um: %d stacks, %.1f um without one" \
                [$net getName] [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {[llength $points] - 2}] [expr {$gap / double($dbu)}]]
        }
    }
    return [list [llength $rails] $weak]
}

set weak_rails {}
foreach name {VDD VSS} {
    lassign [rail_via_gaps [$block findNet $name] $::env(RAIL_VIA_GAP)] count weak
    puts "PDN: $name has $count Metal1 rails, [llength $weak] with a gap over $::env(RAIL_VIA_GAP) um"
    set weak_rails [concat $weak_rails $weak]
}
if {[llength $weak_rails]} {
    foreach line $weak_rails { puts "PDN: $line" }
    error "[llength $weak_rails] Metal1 rails without a via stack every $::env(RAIL_VIA_GAP) um"
}

# Pins, straps and SRAM supply pins form one connected grid for each net;
# the cells are checked again once placed
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/2_5_grid_$net.rpt
}

save_stage 2_5_pdn
