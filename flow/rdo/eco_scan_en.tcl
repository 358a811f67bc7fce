# ==========================================================================
# eco_scan_en.tcl : scan_en step of the top's routed ECO
# ==========================================================================
# Procedures called in the first round of flow/rdo/eco_stage_top.tcl.
#
# The shift mode times scan_en against half the 10 ns shift period (its
# input budget is 5 ns), and each lane's view asks 1.90 ns of setup at the
# lane's scan_en pin. The implementation flow drops scan_en's setup in
# the functional SDC, so the flow's repair_design distributes scan_en
# through repair buffers with no regard to delay: on T35's router
# database the port reaches the top's 8,678 scan-enable pins through 190
# nets up to 48 buffers deep, lane 4's pin hangs 44 buffers deep (about
# 4.3 ns), and sign-off's shift mode read -1.527 ns of setup there.
#
# The step moves each lane pin that hangs deeper than eco_scan_en_depth
# buffers to a branch of its own: a chain of buffers from a shallower net
# of the tree that lies in the same band of rows as the pin (the lanes'
# scan_en pins face the top's cell bands above and between the lane rows),
# one buffer every eco_scan_en_hop um at most. A source is chosen for the
# lowest depth plus chain length; the chains of pins handled earlier are
# sources too. The buffers are placed on the straight line from the
# source's driver to the pin and legalized with the round's other new
# cells.
#
# The top's own scan-enable pins hang on the same tree. Once T35's ECO had
# routed the scan nets again, sign-off's shift mode read -51.3 ps of setup
# at 38 of them, at the end of a serial chain of repair buffers that
# reaches them 4.86 ns after the port. eco_scan_en_top cuts the tree's
# depth: each buffer whose output net lies deeper than eco_scan_en_depth
# has its input moved to a branch of its own from a net at most
# eco_scan_en_top_depth deep (new depth included), chosen and built as for
# the lanes' pins (a source in the buffer's band of rows first, any other
# if none there is shallow enough). The tree is read again after each
# pass, until no net is deeper than the limit.

set eco_scan_en_depth 12
set eco_scan_en_hop 150.0
set eco_scan_en_band 20.0
set eco_scan_en_cell BUFx16f_ASAP7_75t_L
set eco_scan_en_top_depth 9

# Depth of each net of the scan_en tree, through buffers, from the port
proc eco_scan_en_tree {block} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        error "no port scan_en"
    }
    set depths [dict create]
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        dict set depths [$net getName] $depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $depths
}

proc eco_scan_en_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                error "no location for the driver of [$net getName]"
            }
            return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
    error "[$net getName] has no driver"
}

# Returns the number of buffers added.
proc eco_scan_en_lanes {block} {
    set depths [eco_scan_en_tree $block]
    set master [[ord::get_db] findMaster $::eco_scan_en_cell]
    if {$master eq "NULL"} {
        error "no master $::eco_scan_en_cell"
    }
    # Sources: nets below the port's input buffer (depth 2 and more) no
    # deeper than the limit, with their driver's location
    set sources {}
    dict for {name depth} $depths {
        if {$depth >= 2 && $depth <= $::eco_scan_en_depth} {
            set net [$block findNet $name]
            lappend sources [list $net $depth {*}[eco_scan_en_driver_xy $net]]
        }
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm scan_en]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $depths [$net getName]]} {
            error "[$inst getName]/scan_en is not on the scan_en tree"
        }
        set depth [dict get $depths [$net getName]]
        if {$depth <= $::eco_scan_en_depth} continue
        lassign [$iterm getAvgXY] ok x y
        lappend pins [list $iterm $depth [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    set added 0
    foreach pin [lsort -integer -index 1 $pins] {
        lassign $pin iterm old_depth px py
        set best {}
        foreach source $sources {
            lassign $source net depth sx sy
            if {abs($sy - $py) > $::eco_scan_en_band} continue
            set distance [expr {abs($sx - $px) + abs($sy - $py)}]
            set hops [expr {max(1, int(ceil($distance / $::eco_scan_en_hop)))}]
            set cost [expr {$depth + $hops}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $depth $sx $sy $hops]
            }
        }
        set label "[[$iterm getInst] getName]/scan_en"
        if {$best eq ""} {
            utl::warn FLW 1175 "$label: no scan_en net within $::eco_scan_en_band um of its row band"
            continue
        }
        lassign $best cost source_net depth sx sy hops
        set from $source_net
        for {set hop 1} {$hop <= $hops} {incr hop} {
            set fraction [expr {double($hop) / ($hops + 1)}]
            set x [expr {$sx + ($px - $sx) * $fraction}]
            set y [expr {$sy + ($py - $sy) * $fraction}]
            set name eco_scan_en_$added
            set inst [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_net]
            $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $from
            [$inst findITerm Y] connect $out
            lappend sources [list $out [expr {$depth + $hop}] $x $y]
            set from $out
            incr added
        }
        $iterm disconnect
        $iterm connect $from
        utl::info FLW 1176 [format "%s: from depth %d to %d, behind %d buffers from %s at (%.1f, %.1f)" \
            $label $old_depth [expr {$depth + $hops}] $hops [$source_net getName] $sx $sy]
    }
    return $added
}

# Depth and driving buffer of each net of the scan_en tree below the port
proc eco_scan_en_drivers {block depths} {
    set drivers [dict create]
    dict for {name depth} $depths {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers $name [$iterm getInst]
            }
        }
    }
    return $drivers
}

# A chain of buffers from the source net (driver at sx, sy) toward (px, py),
# one buffer a hop; returns the chain's last net, and adds the chain's nets
# to the named list of sources.
proc eco_scan_en_chain {block master source_net depth sx sy px py hops sources_var counter_var} {
    upvar 1 $sources_var sources
    upvar 1 $counter_var added
    set from $source_net
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set fraction [expr {double($hop) / ($hops + 1)}]
        set x [expr {$sx + ($px - $sx) * $fraction}]
        set y [expr {$sy + ($py - $sy) * $fraction}]
        set name eco_scan_en_top_$added
        set inst [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $from
        [$inst findITerm Y] connect $out
        lappend sources [list $out [expr {$depth + $hop}] $x $y]
        set from $out
        incr added
    }
    return $from
}

# Returns the number of buffers added.
proc eco_scan_en_top {block} {
    set master [[ord::get_db] findMaster $::eco_scan_en_cell]
    if {$master eq "NULL"} {
        error "no master $::eco_scan_en_cell"
    }
    set limit $::eco_scan_en_depth
    set target $::eco_scan_en_top_depth
    set added 0
    set moved 0
    set failed [dict create]
    for {set pass 1} {$pass <= 50} {incr pass} {
        set depths [eco_scan_en_tree $block]
        set drivers [eco_scan_en_drivers $block $depths]
        set deepest 0
        dict for {name depth} $depths {
            set deepest [expr {max($deepest, $depth)}]
        }
        # Sources: nets below the port's input buffer, shallow enough that
        # a branch from them can end within the target depth
        set sources {}
        dict for {name depth} $depths {
            if {$depth >= 2 && $depth < $target} {
                set net [$block findNet $name]
                lappend sources [list $net $depth {*}[eco_scan_en_driver_xy $net]]
            }
        }
        # Buffers whose output net is the first over the limit
        set buffers {}
        dict for {name depth} $depths {
            if {$depth == $limit + 1 && ![dict exists $failed $name]} {
                lappend buffers [dict get $drivers $name]
            }
        }
        if {[llength $buffers] == 0} {
            utl::info FLW 1187 "scan_en tree: $deepest buffers deep after $moved buffers moved to $added new buffers"
            if {$deepest > $limit} {
                utl::warn FLW 1188 "scan_en tree: [dict size $failed] nets over $limit buffers deep found no source"
            }
            return $added
        }
        foreach inst $buffers {
            lassign [[$inst findITerm A] getAvgXY] ok bx by
            set bx [expr {$bx / 1000.0}]
            set by [expr {$by / 1000.0}]
            set best_band {}
            set best_any {}
            foreach source $sources {
                lassign $source net depth sx sy
                set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
                set hops [expr {max(1, int(ceil($distance / $::eco_scan_en_hop)))}]
                # the moved buffer itself adds one level
                set new_depth [expr {$depth + $hops + 1}]
                if {$new_depth > $target} continue
                set candidate [list $new_depth $net $depth $sx $sy $hops]
                if {abs($sy - $by) <= $::eco_scan_en_band && ($best_band eq "" || $new_depth < [lindex $best_band 0])} {
                    set best_band $candidate
                }
                if {$best_any eq "" || $new_depth < [lindex $best_any 0]} {
                    set best_any $candidate
                }
            }
            set best [expr {$best_band ne "" ? $best_band : $best_any}]
            set out_name [[[$inst findITerm Y] getNet] getName]
            if {$best eq ""} {
                dict set failed $out_name 1
                utl::warn FLW 1189 [format "scan_en tree: no source within %d levels for %s at (%.1f, %.1f)" $target [$inst getName] $bx $by]
                continue
            }
            lassign $best new_depth source_net depth sx sy hops
            set from [eco_scan_en_chain $block $master $source_net $depth $sx $sy $bx $by $hops sources added]
            set a [$inst findITerm A]
            $a disconnect
            $a connect $from
            incr moved
            utl::info FLW 1190 [format "scan_en tree pass %d: %s from depth %d to %d, behind %d buffers from %s" \
                $pass [$inst getName] [expr {$limit + 1}] $new_depth $hops [$source_net getName]]
        }
    }
    error "scan_en tree: still over $limit levels after 50 passes"
}
