# Procedures shared by the ECO scripts

# Port paths
proc report_port_slack {stage} {
    set groups [dict create \
        samples [list -from [get_ports {sample_valid sample_data[*]}]] \
        decisions [list -to [get_ports {decision_valid decision_bits[*]}]] \
        decoder_out [list -to [get_ports {decoder_out_valid decoder_out_data[*]}]]]
    dict for {group ports} $groups {
        set setup [get_property [find_timing_paths {*}$ports -path_delay max -corner slow] slack]
        set hold [get_property [find_timing_paths {*}$ports -path_delay min -corner fast] slack]
        puts [format "eco %s: %s setup %.1f ps at SS, hold %.1f ps at FF" $stage $group $setup $hold]
    }
}

source flow/held_routing.tcl

# Tiles of the global-route guides of the nets to route
proc guide_tiles {nets tile} {
    set tiles [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set tiles [box_tiles $tiles [$guide getBox] $tile 1]
        }
    }
    if {![dict size $tiles]} {
        error "eco: the nets to route have no global-route guides"
    }
    return $tiles
}

# Copy of a SPEF without the given nets
proc spef_without {source nets target} {
    set names [dict create]
    foreach net $nets {
        dict set names [string map {\\ {}} [$net getName]] 1
    }
    set input [open $source]
    set output [open $target w]
    set indices [dict create]
    set section ""
    set skipping 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section names
        } elseif {[string match {\*D_NET *} $line]} {
            set section nets
            set key [lindex $line 1]
            set skipping [expr {[dict exists $indices $key] || [dict exists $names [string map {\\ {}} $key]]}]
            incr dropped $skipping
        } elseif {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]
                  && [dict exists $names [string map {\\ {}} $name]]} {
            dict set indices $index 1
        }
        if {!$skipping} {
            puts $output $line
        } elseif {[string match {\*END*} $line]} {
            set skipping 0
        }
    }
    close $input
    close $output
    if {$dropped != [llength $nets]} {
        error "eco: $dropped of [llength $nets] nets found in [file tail $source]"
    }
}
