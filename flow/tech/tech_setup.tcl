# ==========================================================================
# tech_setup.tcl : layer RC, cell lists and Vt cap from the kit
# ==========================================================================
# Usage: tclsh tech_setup.tcl PLATFORM_DIR OUT_DIR "LVT RVT SLVT"

lassign $argv platform_dir out_dir vt_list
if {$platform_dir eq "" || $out_dir eq "" || $vt_list eq ""} {
    puts stderr "usage: tech_setup.tcl PLATFORM_DIR OUT_DIR VT_LIST"
    exit 2
}
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Files are rewritten only when their content changes, so make sees no new date.
proc write_if_changed {path text} {
    if {[file exists $path] && [read_text $path] eq $text} {
        return
    }
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

set vt_tags {}
foreach vt $vt_list {
    switch -- $vt {
        LVT  { lappend vt_tags L }
        RVT  { lappend vt_tags R }
        SLVT { lappend vt_tags SL }
        default { fail "unknown Vt flavour $vt" }
    }
}
set primary_tag [lindex $vt_tags 0]

# ==========================================================================
# Layer RC
# ==========================================================================
# Unit R is the extraction rules' RESOVER value of a minimum-width wire.
# Unit C is the rules' OVER(n-1) UNDER(n+1) table, a wire between routed
# layers: C = 2 * sum_k P(k) * (Cc(s_k) + Cg(s_k) / 2), where s_k is the
# spacing to the k-th track and P(k) = p * (1 - p)^(k-1) is the chance that
# the nearest neighbour sits there (the rest falls on the fifth track).
# p is the share of neighbouring tracks that carry a wire.
# The rules give ohm and pF per um, which is kohm*1e-3 and fF*1e3.

set neighbour_share 0.7

# Per-layer scale of the rules' C to what OpenRCX extracts from a routed
# lane, summed over its wire segments by scripts/rc_compare.tcl on run L13:
# C_rules was 3.5% below the extracted C on M2, and 8.7%, 1.0%, 21.7% and
# 0.4% above on M3 to M6. Unit R is left as the rules give it, since the
# extracted R per segment equals RESOVER and vias carry their own R below.
# M7 to M9 are not in the lane and keep the rules' values.
set c_scale {
    M2 1.03656
    M3 0.91991
    M4 0.99009
    M5 0.82150
    M6 0.99624
}

# The top's own scale, used by every top stage (layer_rc_top.tcl). Its
# wiring is mostly long buses in the channels between the lanes, on M4, M6
# and M7, where the lane's scale read the C that OpenRCX extracts on run
# T31's routed top 5.9%, 2.2%, 10.4% and 19.3% low on M2, M3, M4 and M6,
# and 9.4% and 11.7% high on M5 and M7 (scripts/rc_compare.tcl, segment
# sums). Each factor is the lane's times the ratio that T31 read.
set c_scale_top {
    M2 1.10167
    M3 0.94017
    M4 1.10531
    M5 0.75082
    M6 1.23421
    M7 0.89526
}

set rules [split [read_text $platform_dir/rcx_patterns.rules] "\n"]
set tables {}
set widths {}
for {set index 0} {$index < [llength $rules]} {incr index} {
    set line [lindex $rules $index]
    if {![regexp {^Metal (\d+) (\S.*)$} $line -> layer key]} continue
    set next [lindex $rules [expr {$index + 1}]]
    if {![regexp {^DIST count (\d+) width (\S+)} $next -> count width]} continue
    set rows {}
    for {set row 0} {$row < $count} {incr row} {
        lappend rows [lindex $rules [expr {$index + 2 + $row}]]
    }
    dict set tables $layer [string trim $key] $rows
    dict set widths $layer $width
}

proc table {layer key} {
    global tables
    if {![dict exists $tables $layer $key]} {
        fail "rcx_patterns.rules has no table 'Metal $layer $key'"
    }
    return [dict get $tables $layer $key]
}

# Coupling and ground cap per um at spacing s, linear between table rows.
proc cap_at {rows spacing} {
    set previous {}
    foreach row $rows {
        lassign $row distance coupling ground
        if {$spacing <= $distance} {
            if {$previous eq ""} {
                return [list $coupling $ground]
            }
            lassign $previous distance0 coupling0 ground0
            set fraction [expr {($spacing - $distance0) / ($distance - $distance0)}]
            return [list [expr {$coupling0 + $fraction * ($coupling - $coupling0)}] \
                         [expr {$ground0 + $fraction * ($ground - $ground0)}]]
        }
        set previous $row
    }
    lassign [lindex $rows end] distance coupling ground
    return [list $coupling $ground]
}

# Pitch and minimum width of each routing layer from the technology LEF.
set tech_lef [lindex [glob $platform_dir/lef/asap7_tech_*.lef] 0]
set layer_name ""
set lef_pitch {}
set lef_width {}
foreach line [split [read_text $tech_lef] "\n"] {
    if {[regexp {^LAYER (M\d)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^END (\S+)} $line]} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*PITCH ([\d.]+)} $line -> pitch]} {
        dict set lef_pitch $layer_name $pitch
    } elseif {$layer_name ne "" && [regexp {^\s*WIDTH ([\d.]+)} $line -> width]} {
        if {![dict exists $lef_width $layer_name]} {
            dict set lef_width $layer_name $width
        }
    }
}

set top_layer 9
set rc_lines {}
set rc_lines_top {}
set summary {}
set summary_top {}
for {set layer 1} {$layer <= $top_layer} {incr layer} {
    set name M$layer
    if {![dict exists $lef_pitch $name] || ![dict exists $lef_width $name]} {
        fail "technology LEF gives no pitch or width for $name"
    }
    set pitch [dict get $lef_pitch $name]
    set width [dict get $lef_width $name]

    set resistance [lindex [lindex [table $layer "RESOVER 0"] 0] 3]

    set key [expr {$layer < $top_layer ? "OVER [expr {$layer - 1}] UNDER [expr {$layer + 1}]" : "OVER [expr {$layer - 1}]"}]
    if {$layer == 1} {
        set key "UNDER 2"
    }
    set rows [table $layer $key]
    set total 0.0
    set remaining 1.0
    for {set track 1} {$track <= 5} {incr track} {
        set spacing [expr {$pitch - $width + ($track - 1) * $pitch}]
        set share [expr {$track < 5 ? $neighbour_share * $remaining : $remaining}]
        set remaining [expr {$remaining - $share}]
        lassign [cap_at $rows $spacing] coupling ground
        set total [expr {$total + $share * ($coupling + $ground / 2.0)}]
    }
    set capacitance [expr {2.0 * $total * 1000.0}]
    set capacitance_top $capacitance
    if {[dict exists $c_scale $name]} {
        set capacitance [expr {$capacitance * [dict get $c_scale $name]}]
    }
    if {[dict exists $c_scale_top $name]} {
        set capacitance_top [expr {$capacitance_top * [dict get $c_scale_top $name]}]
    }
    lappend rc_lines_top [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" $name $resistance $capacitance_top]
    lappend summary_top [format "%-3s  %-20s  %.5e  %.5e" $name $key $resistance $capacitance_top]

    dict set layer_r $name $resistance
    dict set layer_c $name $capacitance
    lappend rc_lines [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" $name $resistance $capacitance]
    lappend summary [format "%-3s  %-20s  %.5e  %.5e" $name $key $resistance $capacitance]
}

# Via resistance is not in the rules, so the platform's own values are kept.
set via_lines {}
foreach line [split [read_text $platform_dir/setRC.tcl] "\n"] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via value]} {
        lappend via_lines [format "set_layer_rc -via %-3s -resistance %s" $via $value]
    }
}
if {[llength $via_lines] == 0} {
    fail "no via resistance found in setRC.tcl"
}

proc layer_rc_text {file_name scaled_to summary rc_lines via_lines} {
    set text "# $file_name : unit R (kohm/um) and C (fF/um) per layer, generated\n"
    append text "# neighbour share p = $::neighbour_share\n"
    append text "# $scaled_to\n"
    append text "# layer  table                 R            C\n"
    foreach line $summary {
        append text "#   $line\n"
    }
    append text "\n[join $rc_lines \n]\n\n[join $via_lines \n]\n\n"
    append text "set_wire_rc -signal -layers {M2 M3 M4 M5}\n"
    append text "set_wire_rc -clock -layers {M4 M5 M6}\n"
    return $text
}
write_if_changed $out_dir/layer_rc.tcl [layer_rc_text layer_rc.tcl "C of M2 to M6 scaled to OpenRCX (run L13)" \
    $summary $rc_lines $via_lines]
write_if_changed $out_dir/layer_rc_top.tcl [layer_rc_text layer_rc_top.tcl "C of M2 to M7 scaled to OpenRCX on the top (run T31)" \
    $summary_top $rc_lines_top $via_lines]

# ==========================================================================
# Cell lists
# ==========================================================================
set masters {}
foreach tag $vt_tags {
    set lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    if {![file exists $lef]} {
        fail "missing cell LEF $lef"
    }
    foreach line [split [read_text $lef] "\n"] {
        if {[regexp {^MACRO (\S+)} $line -> master]} {
            lappend masters $master
        }
    }
}

# Platform list
set platform_dont_use {}
foreach line [split [read_text $platform_dir/config.mk] "\n"] {
    if {[regexp {^export DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> cells]} {
        lappend platform_dont_use {*}$cells
    }
}
if {[llength $platform_dont_use] == 0} {
    fail "no DONT_USE_CELLS in the platform config"
}

# Storage cells without a scan twin. Every flop is later swapped for its
# SDF twin, so a flop or latch that has none must never be mapped.
set no_twin {}
foreach master $masters {
    if {![regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $master]} continue
    set twin ""
    if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master -> edge strength suffix]} {
        set twin SDF${edge}x${strength}_$suffix
    }
    if {$twin eq "" || $twin ni $masters} {
        regsub {_ASAP7_75t_\w+$} $master {_ASAP7_75t_*} pattern
        if {$pattern ni $no_twin} {
            lappend no_twin $pattern
        }
    }
}
if {"DFFHQx4_ASAP7_75t_*" ni $no_twin} {
    fail "DFFHQx4 was expected among the cells without a scan twin"
}
set dont_use [concat $platform_dont_use $no_twin]

# Synthesis maps to the primary flavour only, and repair may use the others.
set synth_dont_use $dont_use
foreach tag [lrange $vt_tags 1 end] {
    lappend synth_dont_use *_ASAP7_75t_$tag
}

write_if_changed $out_dir/dont_use.txt "[join $dont_use { }]\n"
write_if_changed $out_dir/dont_use_synth.txt "[join $synth_dont_use { }]\n"

# Clock cells
set clock_buffers {}
set clock_inverters {}
foreach master $masters {
    if {[regexp "^BUFx(4|6f|8|12f|16f)_ASAP7_75t_$primary_tag\$" $master]} {
        lappend clock_buffers $master
    }
    if {[regexp "^CKINVDCx\[0-9p\]+_ASAP7_75t_$primary_tag\$" $master]} {
        lappend clock_inverters $master
    }
}
if {[llength $clock_buffers] < 3 || [llength $clock_inverters] == 0} {
    fail "clock cells not found for flavour $primary_tag"
}
write_if_changed $out_dir/clock_buffers.txt "[join [lsort -dictionary $clock_buffers] { }]\n"
write_if_changed $out_dir/clock_inverters.txt "[join [lsort -dictionary $clock_inverters] { }]\n"

# ==========================================================================
# Vt cap
# ==========================================================================
# SLVT is barred from synthesis and allowed in repair. The share is checked
# on every placed database against this cap.
set vt_text "SLVT_PATTERN = *_ASAP7_75t_SL\nSLVT_CAP_PCT = 28\n"
write_if_changed $out_dir/vt_cap.txt $vt_text

puts "tech_setup: [llength $masters] cells, [llength $dont_use] don't-use patterns, [llength $clock_buffers] clock buffers"
