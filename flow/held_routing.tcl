# Held wiring and spacing faults across gcell edges

# Held wiring
# The detailed router reworks the whole die on every pass, and moves
# neighbours and clock trunks as it goes. Every other routed net is therefore
# made special for the run, with a copy of its wires as special wires, which
# the router takes as fixed. Its own wire is detached meanwhile, because the
# router clears the wires of every net when it writes its result. Its
# global-route guides are set aside, since the router would try to join them
# to pins that it no longer routes, and its pins lose their preferred access
# points, which the router would find stale.
#
# Two kinds of net stay free. Nets with wires on M1 or M2 over a new or
# resized cell: held, they blocked the new pins with shorts that no pass of
# the router could remove. Nets with wires within a micron of the guides of
# the nets being routed: the router checks end-of-line and corner spacing only
# against regular wires, and held there, neighbors and a clock net met the new
# exit wires in eight spacing faults that only sign-off's routing check saw.
proc box_tiles {tiles box tile margin} {
    for {set x [expr {[$box xMin] / $tile - $margin}]} {$x <= [$box xMax] / $tile + $margin} {incr x} {
        for {set y [expr {[$box yMin] / $tile - $margin}]} {$y <= [$box yMax] / $tile + $margin} {incr y} {
            dict set tiles $x,$y 1
        }
    }
    return $tiles
}

proc hold_wiring {block over_change tile near_route near_tile} {
    set start [clock seconds]
    set held [dict create]
    set free 0
    set near 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes [odb::dbWirePathItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set copies {}
        set over 0
        $shapes begin [$net getWire]
        while {!$over && [$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set level [[$via getBottomLayer] getRoutingLevel]
                    lappend copies [list $via {*}[$shape getViaXY]]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                    # A special wire needs an even width, so an odd patch grows by 1 nm.
                    if {[$shape getDX] >= [$shape getDY]} {
                        lappend copies [list [$shape getTechLayer] $x0 $y0 $x1 [expr {$y1 + ($y1 - $y0) % 2}] $::odb::dbSBox_HORIZONTAL]
                    } else {
                        lappend copies [list [$shape getTechLayer] $x0 $y0 [expr {$x1 + ($x1 - $x0) % 2}] $y1 $::odb::dbSBox_VERTICAL]
                    }
                }
                for {set x [expr {$x0 / $tile}]} {$level <= 2 && !$over && $x <= $x1 / $tile} {incr x} {
                    for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
                        if {[dict exists $over_change $x,$y]} {
                            set over 1
                            break
                        }
                    }
                }
                for {set x [expr {$x0 / $near_tile}]} {!$over && $x <= $x1 / $near_tile} {incr x} {
                    for {set y [expr {$y0 / $near_tile}]} {$y <= $y1 / $near_tile} {incr y} {
                        if {[dict exists $near_route $x,$y]} {
                            set over 2
                            break
                        }
                    }
                }
            }
        }
        if {$over == 1} {
            incr free
            continue
        } elseif {$over == 2} {
            incr near
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach copy $copies {
            if {[llength $copy] == 3} {
                odb::dbSBox_create $swire {*}$copy STRIPE
            } else {
                odb::dbSBox_create $swire {*}[lrange $copy 0 4] STRIPE [lindex $copy 5]
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set held [$net getName] [list $net [$net getWire] $guides]
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        [$net getWire] detach
        $net setSpecial
    }
    puts "held routing: [dict size $held] nets held, $free left free over changed cells and $near near the nets to route, in [expr {[clock seconds] - $start}] s"
    return $held
}

proc release_wiring {net wire guides} {
    foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    $wire attach $net
    # A guide that loses its pin flag stops the next router run (DRT-0218).
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper on_pin
        set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $on_pin
    }
}

# The router stops after its fifth pass: on this design the passes after it
# grew past 20 GB without removing the last violations.
proc route_held {held report} {
    set start [clock seconds]
    detailed_route -output_drc $report -droute_end_iter 4 -verbose 1
    puts [format "held routing: detailed routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    set violations 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "*violation type:*" $line]} {
            incr violations
        }
    }
    close $file
    puts "held routing: $violations routing violations left ([file tail $report])"

    dict for {name entry} $held {
        release_wiring {*}$entry
    }
    dict for {name entry} $held {
        if {[[lindex $entry 0] getWire] eq "NULL"} {
            error "held routing: held net $name lost its wires"
        }
    }
}

# Faults across gcell edges
# The router judges spacing inside the gcells that it works on, so an
# end-of-line or corner fault that spans a gcell edge can pass unseen. In the
# first ECO run, sign-off found four such faults around the new routes that
# the router had reported clean. The router's own check on coarser grids
# finds them (flow/gcell_edges.tcl), and both nets of every pair that two of
# its three grids show are routed again.
# The check runs in a session of its own: run in the session that routes, it
# left the router's whole design loaded, and the next detailed route worked
# over the whole die for more than 20 minutes a pass.
proc spacing_faults {odb box prefix} {
    exec env GCELL_EDGES_ODB=$odb GCELL_EDGES_BOX=$box GCELL_EDGES_PREFIX=$prefix \
        openroad -exit -no_init -threads $::env(THREADS) -log $prefix.log flow/gcell_edges.tcl > /dev/null
    set faults {}
    set file [open $prefix.faults]
    while {[gets $file line] >= 0} {
        lassign $line nets x0 y0 x1 y1
        lappend faults [list $nets [odb::new_Rect $x0 $y0 $x1 $y1]]
    }
    close $file
    return $faults
}
