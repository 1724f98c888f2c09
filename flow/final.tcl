# ============================================================================
# final.tcl
# Filler cells and the final database, DEF and netlist
# ============================================================================

source flow/common.tcl

load_stage 5_5_metal
set block [ord::get_db_block]
set final $build/final

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain filler cells in what the decap cells of the routing stage left free,
# because decap cells placed after routing break M1.b
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/6_grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# A net named as an instance is not allowed in one Verilog module (the
# netlist reader of sign-off stopped on reg_clk_delay_0 of the first full
# pass, before the delay chains named their nets apart). Any such net takes
# the suffix _net.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
            error "net $name shares its name with an instance and cannot be renamed"
        }
        incr renamed
    }
}
puts "Renamed $renamed nets that shared an instance's name"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Database and DEF are written first, because extraction drops the router's
# patches
write_db  $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN).v

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells and macros over the core area, fill and decap left out
set dbu    [$block getDbUnitsPerMicron]
set cells  0.0
set macros 0.0
set count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getName] ni [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)]} {
        set cells [expr {$cells + $area}]
        incr count
    }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set stream [open $build/reports/6_utilization.rpt w]
puts $stream [format "%-14s %12s" item value]
puts $stream [format "%-14s %12d" cells $count]
puts $stream [format "%-14s %12.0f" cell_um2 $cells]
puts $stream [format "%-14s %12.0f" macro_um2 $macros]
puts $stream [format "%-14s %12.0f" core_um2 $core_area]
puts $stream [format "%-14s %12.2f" util_pct [expr {100 * ($cells + $macros) / $core_area}]]
close $stream
puts [format "Utilization %.2f%% (%d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2)" \
    [expr {100 * ($cells + $macros) / $core_area}] $count $cells $macros $core_area]
