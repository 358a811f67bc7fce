# ==========================================================================
# pre_grt.tcl : M7 routing capacity over the lanes
# ==========================================================================

# The router halves M7 in every gcell under an M6 obstruction, since the
# M7 end of VIA78 (54 nm) is wider than 0.8 of the M7 pitch and M7 counts
# as a transition layer. The lane abstract blocks M6 whole, so over the
# lanes M7 kept 4 of its 9 tracks per gcell and 0 to 2 under a strap, and
# in run T14 single bits of the lower row moved in and out of the strap
# columns on alternate passes. No via lands on M6 there, so M7 is doubled
# on the whole layer and halved again outside the lanes.
#
# The channels beside the upper lanes keep their full M3 and M5 again. Cut
# to a tenth (run T13), they left the repeaters and clock buffers placed in
# them no way up but across the lane edges, which have no horizontal
# capacity at all (run T14).
set block [ord::get_db_block]
set die [$block getDieArea]
set tile [$block getGCellTileSize]
set columns [expr {[$die dx] / $tile}]
set rows [expr {[$die dy] / $tile}]
set m7_pitch [[[ord::get_db_tech] findLayer M7] getPitch]

# Gcells under each lane's M6 obstruction (the lanes are placed R0)
set lane_columns {}
set lane_rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "rdo_lane"} continue
    set box [$inst getBBox]
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne "M6"} continue
        set x0 [expr {[$box xMin] + [$obstruction xMin] - [$die xMin]}]
        set x1 [expr {[$box xMin] + [$obstruction xMax] - [$die xMin]}]
        set y0 [expr {[$box yMin] + [$obstruction yMin] - [$die yMin]}]
        set y1 [expr {[$box yMin] + [$obstruction yMax] - [$die yMin]}]
        lappend lane_columns [list [expr {$x0 / $tile}] [expr {$x1 / $tile}]]
        lappend lane_rows [list [expr {$y0 / $tile}] [expr {$y1 / $tile}]]
    }
}
set lane_columns [lsort -unique -integer -index 0 $lane_columns]
set lane_rows [lsort -unique -integer -index 0 $lane_rows]

# Gcell blocks outside the lanes: full-width strips between the lane rows,
# and the gaps beside the lanes within each lane row
set blocks {}
set row 0
foreach span $lane_rows {
    lassign $span y0 y1
    if {$y0 > $row} {
        lappend blocks [list 0 [expr {$columns - 1}] $row [expr {$y0 - 1}]]
    }
    set column 0
    foreach lane $lane_columns {
        lassign $lane x0 x1
        if {$x0 > $column} {
            lappend blocks [list $column [expr {$x0 - 1}] $y0 $y1]
        }
        set column [expr {$x1 + 1}]
    }
    if {$column < $columns} {
        lappend blocks [list $column [expr {$columns - 1}] $y0 $y1]
    }
    set row [expr {$y1 + 1}]
}
if {$row < $rows} {
    lappend blocks [list 0 [expr {$columns - 1}] $row [expr {$rows - 1}]]
}

proc m7_region {left bottom right top adjustment} {
    set die [[ord::get_db_block] getDieArea]
    set region [list [ord::dbu_to_microns [expr {[$die xMin] + $left}]] \
        [ord::dbu_to_microns [expr {[$die yMin] + $bottom}]] \
        [ord::dbu_to_microns [expr {[$die xMin] + $right}]] \
        [ord::dbu_to_microns [expr {[$die yMin] + $top}]]]
    set_global_routing_region_adjustment $region -layer M7 -adjustment $adjustment
}

set_global_routing_layer_adjustment M7 -1.0

# The router cuts the outer ring of gcells of a region by how far the
# region reaches into the ring's first and last column, and for a gcell
# with no M7 left that cut wraps to about 65,535 tracks (GRT-0114). Each
# region therefore reaches only 50 nm into the ring around its block, which
# costs a ring gcell one track. At the die edge the ring is the block's own
# edge gcell.
set edge 50
foreach gcells $blocks {
    lassign $gcells x0 x1 y0 y1
    set left [expr {$x0 == 0 ? $tile - $edge : $x0 * $tile - $edge}]
    set right [expr {$x1 == $columns - 1 ? $x1 * $tile + $edge : ($x1 + 1) * $tile + $edge}]
    set bottom [expr {$y0 == 0 ? $edge : $y0 * $tile - $edge}]
    set top [expr {$y1 == $rows - 1 ? $y1 * $tile + $edge : ($y1 + 1) * $tile + $edge}]
    m7_region $left $bottom $right $top 0.5
}

# Die edge gcells, which lost one track as a ring and lose the rest of the
# second half here. An adjustment of 0 takes from every gcell of a strip
# one gcell wide as many tracks as the strip is wide, at most 8 a strip.
# The top row is left out, since its gcells have no vertical edge above.
set last_row [expr {($rows - 1) * $tile - $edge}]
set last_width [expr {[$die dx] - ($columns - 1) * $tile}]
foreach {column width} [list 0 $tile [expr {$columns - 1}] $last_width] {
    set tracks [expr {round(double($width) / $m7_pitch) - 1}]
    while {$tracks > 0} {
        set part [expr {min($tracks, 8)}]
        set left [expr {$column * $tile + 20}]
        m7_region $left $edge [expr {$left + int(($part - 0.5) * $m7_pitch)}] $last_row 0
        incr tracks -$part
    }
}
set tracks [expr {round(double($tile) / $m7_pitch) - 1}]
m7_region [expr {$tile - int(($tracks - 0.5) * $m7_pitch)}] $edge [expr {[$die dx] - $edge}] [expr {$tile - $edge}] 0

utl::info FLW 1121 "M7 doubled over [llength $lane_columns] lane columns in [llength $lane_rows] lane rows and halved in [llength $blocks] regions beside them"
