# Scan-stage database with the scan inputs of chosen flip-flops connected in chain order
source flow/setup.tcl
load_design scan
set block [ord::get_db_block]

set file [open $::env(TRIAL_ORDER)]
set connected 0
while {[gets $file line] >= 0} {
    lassign $line name kind source
    set chosen 0
    foreach pattern $::env(TRIAL_FLOPS) {
        if {[string match $pattern $name]} {
            set chosen 1
        }
    }
    foreach pattern $::env(TRIAL_EXCEPT) {
        if {[string match $pattern $name]} {
            set chosen 0
        }
    }
    if {!$chosen} {
        continue
    }
    if {$kind eq "port"} {
        set net [[$block findBTerm $source] getNet]
    } else {
        set net [[[$block findInst $source] findITerm QN] getNet]
    }
    [[$block findInst $name] findITerm SI] connect $net
    incr connected
}
close $file
puts "scan trial: $connected scan inputs connected"
write_db $::env(TRIAL_ODB)
