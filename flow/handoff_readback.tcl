# Read every hand-off view back with the tool that consumes it
# Any view that fails to read stops the script with an error.
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)

# Abstract and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "readback: $design.lef holds no macro $design"
}
puts [format "readback: LEF %s %.2f x %.2f um, %d pins" $design \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design
puts "readback: netlist [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Parasitics and constraints on the netlist
foreach corner {slow fast} {
    read_spef $handoff/${design}_$corner.spef
    puts "readback: SPEF $corner read"
}
foreach mode {func shift} {
    read_sdc $handoff/${design}_$mode.sdc
    puts "readback: SDC $mode, [llength [all_clocks]] clocks"
}

# Timing views
# Each view is read as a library of its own and must hold the block with every
# port of the netlist. The shift views must also hold the setup and hold arcs
# of the scan ports, which the functional views leave out.
foreach view {slow fast shift_slow shift_fast} {
    read_liberty $handoff/${design}_$view.lib
    set missing {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![llength [get_lib_pins -quiet ${design}_$view/$design/$name]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "readback: ${design}_$view.lib lacks [llength $missing] ports, for example [lindex $missing 0]"
    }
    puts "readback: Liberty $view, every one of [llength [get_ports *]] ports"
}

set source [open $handoff/${design}_shift_slow.lib]
set text [read $source]
close $source
foreach pin {scan_enable scan_in[0] scan_in[7]} {
    if {![regexp -indices "pin ?\\(\"[string map {[ \\[ ] \\]} $pin]\"\\)" $text found]} {
        error "readback: ${design}_shift_slow.lib has no pin group for $pin"
    }
    set group [string range $text [lindex $found 1] end]
    if {[regexp -indices {(pin|bus) ?\(} $group next]} {
        set group [string range $group 0 [lindex $next 0]]
    }
    foreach type {setup_rising hold_rising} {
        if {[string first $type $group] < 0} {
            error "readback: ${design}_shift_slow.lib has no $type arc on $pin"
        }
    }
    puts "readback: Liberty shift_slow, setup and hold arcs on $pin"
}

puts "readback: PASS"
