# Clock trees, macro clock buffers and timing repair
set ::typical_corner 1
source flow/setup.tcl
source flow/clock_slew.tcl
load_design placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The trees are routed on
# M5 and M6, so they are estimated as M5 wire (19 ohm/um).
set_wire_rc -clock -layer M5

# Macro clock pins
# The register files are left off while the trees are built. The builder
# would give them a tree of their own, with a latency unlike the flip-flops'.
set det_clk [[$block findBTerm det_clk] getNet]
set macro_pins {}
foreach iterm [$det_clk getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins left off the tree"

# Trees
# The builder's own routing rule is left off, since timing repair after the
# tree can stop on it (ODB-0445). The routing stage gives clock nets theirs.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock buffers
# Each macro clock pin gets a buffer of its own beside the macro. The buffer
# hangs on the net that feeds one of the two nearest ungated leaf buffers, or
# the net one level above, whichever brings the macro's pins closest to the
# flip-flop mean at both corners.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_gated {buffer} {
    set net [[$buffer findITerm A] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc flop_means {} {
    set means {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] det_clk] {
        dict for {corner seconds} $corners {
            dict lappend means $corner $seconds
        }
    }
    return [dict map {corner values} $means { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc worst_offset {pins means} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst 0.0
    foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] det_clk] {
            set worst [expr {max($worst, abs($seconds - [dict get $means $corner]))}]
        }
    }
    return $worst
}

# Leaf buffers of the ungated tree
set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            if {![is_gated $inst]} {
                lappend leaves $inst
            }
            break
        }
    }
}
set means [flop_means]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set buffer_width [$buffer_master getWidth]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

set by_macro {}
foreach iterm $macro_pins {
    dict lappend by_macro [$iterm getInst] $iterm
}
# One buffer for each pin, tried on each candidate net
dict for {macro pins} $by_macro {
    set box [$macro getBBox]
    set buffers {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set name [$macro getName].[[$iterm getMTerm] getName]_buffer
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block [$macro getName].[[$iterm getMTerm] getName]_clock]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        if {$x > ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMax] + $halo}]
        } else {
            set x [expr {[$box xMin] - $halo - $buffer_width}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }

    set nearest [lrange [lsort -integer -index 0 [lmap leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf
    }]] 0 1]
    set candidates {}
    foreach entry $nearest {
        set parent [[[lindex $entry 1] findITerm A] getNet]
        set grandparent [driver_of $parent]
        lappend candidates $parent
        if {$grandparent ne "" && [$grandparent findITerm A] ne "NULL"} {
            lappend candidates [[$grandparent findITerm A] getNet]
        }
    }

    set best ""
    foreach candidate [lsort -unique $candidates] {
        foreach buffer $buffers {
            set input [$buffer findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $candidate
        }
        set offset [worst_offset $pins $means]
        if {$best eq "" || $offset < [lindex $best 0]} {
            set best [list $offset $candidate]
        }
    }
    lassign $best offset candidate
    foreach buffer $buffers {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $candidate
    }
    puts [format "cts: %s clocked from %s, %.1f ps from the mean" [$macro getName] [$candidate getName] [expr {$offset * 1e12}]]
}
global_connect

detailed_placement

# Clock-pin slew at TT
# The placement estimate reads clock-pin slew low. On the LMS leaf net that
# reached a flip-flop 68 um away it read 50.4 ps, where sign-off read 63.96
# on the routed net, 1.27 times as much. The tree stage therefore aims at the
# target divided by 1.3. Rounds of splitting and legalizing go on until no
# clock pin is over it.
set cts_slew_target [format %.1f [expr {$::env(CLOCK_SLEW_TARGET_PS) / 1.3}]]
set round 0
while {[llength [set over [report_clock_slew "cts slew round $round" $cts_slew_target]]]} {
    if {[incr round] > 4} {
        error "cts: [llength $over] clock pins stay over $cts_slew_target ps at TT after four rounds"
    }
    split_clock_nets $over
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Timing after the tree
# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_corner_slack "cts before repair"

# Repair
# Setup repair takes the worst path and the worst tenth of the failing
# endpoints, which bounds its run time to about a quarter of an hour.
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_connect
detailed_placement
check_placement -verbose

# Flow checks
check_flow_rules

# Reports
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/cts_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/cts_hold_fast.txt
report_corner_slack cts
if {[llength [report_clock_slew cts $cts_slew_target]]} {
    error "cts: clock pins over $cts_slew_target ps at TT after timing repair"
}
report_design_area

write_db $::env(FLOW_DIR)/cts.odb
