# Spacing faults across gcell edges, from the router's check on two grids
read_db $::env(GCELL_EDGES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set prefix $::env(GCELL_EDGES_PREFIX)

set seen [dict create]
foreach step_um {2 3} {
    set step [expr {$step_um * $dbu}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    drt::check_drc -box $::env(GCELL_EDGES_BOX) -output_file ${prefix}_$step_um.rpt -marker_name gcell_edges_$step_um
    set file [open ${prefix}_$step_um.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {violation type: (.*)} $line -> type]} {
            set nets {}
        } elseif {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)} $source -> name] && $name ni {VDD VSS} && $name ni $nets} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {bbox = (.*)} $line -> bbox] && [llength $nets] == 2} {
            dict set seen "$type $bbox" $step_um $nets
        }
    }
    close $file
}

# Faults between two signal nets that both grids show
set faults [open $prefix.faults w]
dict for {fault grids} $seen {
    if {[dict size $grids] == 2} {
        if {![regexp {\(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $fault -> x0 y0 x1 y1]} {
            error "gcell edges: unread fault $fault"
        }
        puts $faults [list [dict get $grids 2] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    }
}
close $faults
