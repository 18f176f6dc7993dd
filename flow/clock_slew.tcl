# Clock-pin slew at the typical corner
# Sign-off holds every register clock pin to CLOCK_SLEW_LIMIT_PS of slew at
# TT. The slow and fast corners that the repairs work at do not show it: a
# leaf net with a long wire to a far sink can pass both and still miss at TT.
# These procedures measure every clock pin at the typical corner, which the
# stage loads by setting ::typical_corner before sourcing flow/setup.tcl, and
# give a net with a pin over the target a second driver beside its far sinks.

# Clock pins of the flip-flops, clock gates and register files
proc clock_sink_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set terms {CLK clk}
        } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} {
            set terms {CLK}
        } else {
            continue
        }
        foreach term $terms {
            set iterm [$inst findITerm $term]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    if {![llength $pins]} {
        error "clock slew: no clock pin found"
    }
    return $pins
}

# Worst rising or falling slew of a pin at the typical corner, in ps
proc typical_slew_ps {iterm} {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set scene [sta::find_scene typical]
    # The figure comes in the timer's time unit, which the kit's Liberty sets
    # to picoseconds.
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        error "clock slew: the time unit is not the picosecond"
    }
    set worst ""
    foreach edge {rise fall} {
        set text [string trim [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3]]
        if {![regexp {^[0-9]+\.[0-9]+$} $text]} {
            error "clock slew: unreadable slew '$text' at $pin_name"
        }
        set value $text
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Clock pins over a limit at the typical corner, worst first, as
# {slew iterm} pairs; the worst figure is kept in ::clock_slew_worst
proc clock_pins_over {limit_ps} {
    sta::find_timing_cmd 1
    set over {}
    set ::clock_slew_worst 0.0
    set ::clock_slew_worst_pin ""
    foreach iterm [clock_sink_pins] {
        set slew [typical_slew_ps $iterm]
        if {$slew > $::clock_slew_worst} {
            set ::clock_slew_worst $slew
            set ::clock_slew_worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        if {$slew > $limit_ps} {
            lappend over [list $slew $iterm]
        }
    }
    return [lsort -real -decreasing -index 0 $over]
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One round of repair. Each net with a pin over the target gets a second
# driver: a buffer of the driver's master beside the sinks nearer to the
# over-target pins' centroid than to the driver. Behind a buffer the new one
# hangs on the buffer's input net, so the moved sinks keep their depth in the
# tree; behind a clock gate it hangs on the gate's output net. Returns the
# names of the nets whose wiring changed.
proc split_clock_nets {over} {
    set block [ord::get_db_block]
    set by_net [dict create]
    foreach entry $over {
        set iterm [lindex $entry 1]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set changed {}
    dict for {net_name pins} $by_net {
        set net [$block findNet $net_name]
        set driver [clock_net_driver $net]
        if {$driver eq ""} {
            error "clock slew: clock net $net_name has no driving cell"
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        lassign [inst_center $driver_inst] driver_x driver_y

        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            lassign [inst_center [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set far_x [expr {$sum_x / [llength $pins]}]
        set far_y [expr {$sum_y / [llength $pins]}]

        set moved {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || [$iterm isOutputSignal]} {
                continue
            }
            lassign [inst_center [$iterm getInst]] x y
            set to_far [expr {abs($x - $far_x) + abs($y - $far_y)}]
            set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$to_far < $to_driver} {
                lappend moved $iterm
            }
        }
        foreach iterm $pins {
            if {$iterm ni $moved} {
                lappend moved $iterm
            }
        }

        set index 0
        while {[$block findInst ${net_name}_far$index] ne "NULL"} {
            incr index
        }
        set buffer_name ${net_name}_far$index
        set new_net [odb::dbNet_create $block ${net_name}_far${index}_net]
        $new_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $new_net setNonDefaultRule [$net getNonDefaultRule]
        }
        if {[string match BUF* [$master getName]]} {
            set input_net [[$driver_inst findITerm A] getNet]
            set buffer [odb::dbInst_create $block $master $buffer_name]
        } else {
            set input_net $net
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]] $buffer_name]
        }
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $new_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $new_net
        }
        $buffer setLocation [expr {$far_x - [[$buffer getMaster] getWidth] / 2}] [expr {$far_y - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "clock slew: %s split, %d of its sinks moved to %s (%s) beside them" \
            $net_name [llength $moved] $buffer_name [[$buffer getMaster] getName]]
        lappend changed $net_name [$input_net getName] [$new_net getName]
    }
    return [lsort -unique $changed]
}

proc report_clock_slew {stage limit_ps} {
    set over [clock_pins_over $limit_ps]
    puts [format "%s: clock-pin slew at TT worst %.1f ps at %s, %d pins over %s ps" \
        $stage $::clock_slew_worst $::clock_slew_worst_pin [llength $over] $limit_ps]
    return $over
}
