# Timing views, wire models and checks shared by the OpenROAD stages
set_thread_count $::env(THREADS)

# A stage that sets ::typical_corner before sourcing this file also loads the
# typical corner, for the clock-pin slew limit that applies there.
set ::corners {slow fast}
if {[info exists ::typical_corner]} {
    lappend ::corners typical
}
define_corners {*}$::corners
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
if {[info exists ::typical_corner]} {
    foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner typical $lib
    }
}

# Constraints
# Every object query in the SDC must find something, so that a renamed port
# or register stops the flow instead of silently dropping its constraint.
set ::queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {file} {
    foreach command $::queries {
        rename ::$command ::unchecked_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::unchecked_COMMAND {*}$args]
            if {![llength $found]} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach command $::queries {
        rename ::$command {}
        rename ::unchecked_$command ::$command
    }
    if {$failed} {
        error "constraints: $message"
    }
}

proc prepare_design {} {
    read_constraints $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach pattern $::env(DONT_USE) {
        set_dont_use [get_lib_cells */$pattern]
    }
}

proc load_design {stage} {
    read_db $::env(FLOW_DIR)/$stage.odb
    prepare_design
    set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
}

# Worst slack and total negative slack of each corner
proc report_corner_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup worst %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $stage $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# Flow rules
# A stage database passes only with every endpoint constrained, every macro
# legal and every supply pin on a grid that reaches it.
proc check_flow_rules {} {
    set block [ord::get_db_block]
    if {![check_setup -verbose]} {
        error "flow rules: the timing setup has unconstrained or unclocked points"
    }

    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "flow rules: macro [$inst getName] is not fixed inside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "flow rules: macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "flow rules: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
