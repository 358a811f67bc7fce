# ==========================================================================
# rc_compare.tcl : layer RC of the set-up against OpenRCX per layer
# ==========================================================================
# Usage: RDO_ODB=build/rdo_lane/results/asap7/rdo_lane/base/6_final.odb [RDO_LAYER_RC=build/tech/layer_rc.tcl] openroad -exit -no_init scripts/rc_compare.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set tolerance    5.0
set minimum_nets 20

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

if {[catch {

# ==========================================================================
# Inputs
# ==========================================================================

foreach name {RDO_ODB FLOW_HOME} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set layer_rc_file [expr {[info exists ::env(RDO_LAYER_RC)] ? $::env(RDO_LAYER_RC) : "$root/build/tech/layer_rc.tcl"}]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach path [list $::env(RDO_ODB) $layer_rc_file $rules] {
    if {![file exists $path]} {
        error "missing $path"
    }
}

# Set-up values in kohm/um and fF/um
set setup {}
foreach line [split [read_text $layer_rc_file] "\n"] {
    if {![string match "set_layer_rc -layer *" $line]} continue
    if {![regexp {^set_layer_rc -layer (M\d)\s+-resistance (\S+) -capacitance (\S+)$} $line -> layer r c]
        || ![string is double -strict $r] || ![string is double -strict $c]} {
        error "unparsed line in $layer_rc_file: $line"
    }
    dict set setup $layer [list $r $c]
}
if {[dict size $setup] == 0} {
    error "no set_layer_rc lines in $layer_rc_file"
}

# ==========================================================================
# Extraction
# ==========================================================================

read_db $::env(RDO_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# Merging is off, so that every resistor of the network stands for exactly
# one wire shape and its layer and length are known.
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

# ==========================================================================
# R and C per layer, summed over wire segments
# ==========================================================================

# Nets on a non-default rule are left out because their wider wires and
# spacing do not have the unit RC of the set-up. Vias carry their own
# resistance and no capacitance in OpenRCX, so only wire segments count.
# OpenRCX gives ohm and fF.
array set segment_count {}
array set net_count {}
array set wire_length {}
array set wire_r {}
array set wire_c {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set seen {}
    set layers {}
    foreach rseg [$net getRSegs] {
        set shape_id [$rseg getShapeId]
        if {[dict exists $seen $shape_id]} {
            error "net [$net getName] has more than one resistor on wire shape $shape_id"
        }
        dict set seen $shape_id 1
        set shape [$wire getShape $shape_id]
        if {![$shape isSegment]} continue
        set layer [[$shape getTechLayer] getName]
        if {![info exists segment_count($layer)]} {
            set segment_count($layer) 0
            set net_count($layer) 0
            set wire_length($layer) 0.0
            set wire_r($layer) 0.0
            set wire_c($layer) 0.0
        }
        incr segment_count($layer)
        set wire_length($layer) [expr {$wire_length($layer) + max([$shape getDX], [$shape getDY])}]
        set wire_r($layer) [expr {$wire_r($layer) + [$rseg getResistance 0]}]
        set wire_c($layer) [expr {$wire_c($layer) + [$rseg getTotalCapacitance 0]}]
        dict set layers $layer 1
    }
    foreach layer [dict keys $layers] {
        incr net_count($layer)
    }
}

# ==========================================================================
# Comparison per layer
# ==========================================================================

set failed 0
set worst 0.0
set min_index [string range $min_layer 1 end]
set max_index [string range $max_layer 1 end]
puts [format "%-5s %6s %8s %10s %12s %12s %7s %12s %12s %7s  %s" \
    layer nets segments length_um R_setup R_rcx R_dev C_setup C_rcx C_dev method]
for {set index $min_index} {$index <= $max_index} {incr index} {
    set layer M$index
    set count [expr {[info exists net_count($layer)] ? $net_count($layer) : 0}]
    if {$count < $minimum_nets} {
        puts [format "%-5s %6d   too few nets with wire on this layer" $layer $count]
        incr failed
        continue
    }
    if {![dict exists $setup $layer]} {
        puts [format "%-5s %6d   no set_layer_rc line for this layer" $layer $count]
        incr failed
        continue
    }
    set length [expr {$wire_length($layer) / double([$tech getDbUnitsPerMicron])}]
    lassign [dict get $setup $layer] r_setup c_setup
    set r_rcx [expr {0.001 * $wire_r($layer) / $length}]
    set c_rcx [expr {$wire_c($layer) / $length}]
    set r_dev [expr {100.0 * ($r_setup - $r_rcx) / $r_rcx}]
    set c_dev [expr {100.0 * ($c_setup - $c_rcx) / $c_rcx}]
    puts [format "%-5s %6d %8d %10.1f %12.4e %12.4e %+6.1f%% %12.4e %12.4e %+6.1f%%  %s" \
        $layer $count $segment_count($layer) $length $r_setup $r_rcx $r_dev $c_setup $c_rcx $c_dev "segment sums"]
    set worst [expr {max($worst, abs($r_dev), abs($c_dev))}]
    if {abs($r_dev) > $tolerance || abs($c_dev) > $tolerance} {
        incr failed
    }
}

} message]} {
    puts "RC COMPARE FAIL: cannot check: $message"
    exit 1
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "RC COMPARE %s: %s layers %s to %s, worst deviation %.1f %% (limit %.0f %%), %d layers out" \
    $verdict [$block getName] $min_layer $max_layer $worst $tolerance $failed]
exit [expr {$failed ? 1 : 0}]
