# ==========================================================================
# slack_correlation.tcl : pre-route against extracted setup slack
# ==========================================================================
# Usage: RDO_PRE_ODB=.../5_1_grt.odb RDO_ODB=.../6_final.odb openroad -exit -no_init scripts/slack_correlation.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set work [expr {[info exists ::env(RDO_CHECKS_BUILD)] ? $::env(RDO_CHECKS_BUILD) : "$root/build/checks"}]/slack_correlation
set endpoint_count 1000
set window_ps 35.0
set share_wanted 90.0
set timeout_s 3600

# ==========================================================================
# One timing run
# ==========================================================================

# Each database is timed in its own session, started from the main run
# with RDO_PHASE set. The SDC is the one that ORFS wrote beside it.
if {[info exists ::env(RDO_PHASE)]} {
    set odb $::env(RDO_PHASE_ODB)
    set sdc [file rootname $odb].sdc
    foreach path [list $odb $sdc] {
        if {![file exists $path]} {
            puts stderr "missing $path"
            exit 1
        }
    }
    source $root/scripts/asap7_libs.tcl
    read_asap7_libs SS
    read_db $odb
    read_sdc $sdc
    set_cmd_units -time ps

    # The flow's SDC leaves scan_en free for hold repair. It is held low
    # here, as in functional sign-off, so that shift paths do not crowd out
    # the functional endpoints.
    if {[llength [get_ports -quiet scan_en]] > 0} {
        set_case_analysis 0 [get_ports scan_en]
    }

    if {$::env(RDO_PHASE) eq "estimated"} {
        source $root/build/tech/layer_rc.tcl
        estimate_parasitics -placement
    } else {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $work/extracted.spef
        read_spef $work/extracted.spef
    }

    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2 \
        > $work/$::env(RDO_PHASE).txt
    exit 0
}

# ==========================================================================
# Main run
# ==========================================================================

proc endpoint_slacks {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
    set channel [open $path]
    set slacks {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin required arrival slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
    }
    close $channel
    if {[dict size $slacks] == 0} {
        error "no endpoint slack in $path"
    }
    return $slacks
}

if {[catch {
    foreach name {RDO_PRE_ODB RDO_ODB FLOW_HOME} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    file mkdir $work
    foreach {phase odb} [list extracted $::env(RDO_ODB) estimated $::env(RDO_PRE_ODB)] {
        file delete $work/$phase.txt
        if {[catch {exec env RDO_PHASE=$phase RDO_PHASE_ODB=$odb timeout $timeout_s \
                openroad -exit -no_init -no_splash -threads 4 [info script] > $work/$phase.log 2>@1}]} {
            set channel [open $work/$phase.log]
            set last [lindex [split [string trim [read $channel]] "\n"] end]
            close $channel
            error "the $phase timing run failed ($last), see $work/$phase.log"
        }
    }
    set extracted [endpoint_slacks $work/extracted.txt]
    set estimated [endpoint_slacks $work/estimated.txt]

    # The worst endpoints after extraction
    set worst [lrange [lsort -real -stride 2 -index 1 $extracted] 0 [expr {2 * $endpoint_count - 1}]]
    set compared [expr {[llength $worst] / 2}]
    if {$compared < $endpoint_count} {
        puts "note: the design has only $compared endpoints"
    }
    set within 0
    set missing 0
    set differences {}
    set outliers {}
    foreach {pin slack} $worst {
        if {![dict exists $estimated $pin]} {
            incr missing
            continue
        }
        set difference [expr {[dict get $estimated $pin] - $slack}]
        lappend differences $difference
        lappend outliers [list $difference $pin $slack]
        if {abs($difference) <= $window_ps} {
            incr within
        }
    }
    set share [expr {100.0 * $within / $compared}]
    set sorted [lsort -real $differences]
    if {[llength $sorted] > 0} {
        puts [format "estimated minus extracted slack: min %.1f ps, median %.1f ps, max %.1f ps" \
            [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
    }
    puts "endpoints without an estimated slack: $missing"
    # The endpoints furthest off, to read which paths make up the tail
    foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $outliers {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 19] {
        lassign $entry - difference pin slack
        puts [format "  off by %+.1f ps (extracted %.1f ps): %s" $difference $slack $pin]
    }
} message]} {
    puts "SLACK CORRELATION FAIL: cannot check: $message"
    exit 1
}

set verdict [expr {$share >= $share_wanted && $compared >= $endpoint_count ? "PASS" : "FAIL"}]
puts [format "SLACK CORRELATION %s: %.1f %% of the %d worst endpoints within %.0f ps (at least %.0f %% of %d wanted)" \
    $verdict $share $compared $window_ps $share_wanted $endpoint_count]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
