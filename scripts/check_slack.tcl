# usage: tclsh scripts/check_slack.tcl SUMMARY PENDING STAGE
# Holds the setup (and, once the tree is built, hold) figures of a flow summary to zero, unless
# signoff/pending lists the miss under the key STAGE_setup_CLOCK or STAGE_hold.

lassign $argv summary_path pending_path stage
if {$stage eq ""} {
    puts "usage: check_slack.tcl SUMMARY PENDING STAGE"
    exit 2
}

set handle [open $summary_path]
set summary [split [read $handle] \n]
close $handle

set pending {}
if {[file exists $pending_path]} {
    set handle [open $pending_path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*([A-Za-z0-9_.*:/-]+)\s+\S} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

set failures 0
set clocks {}
set hold ""
foreach line $summary {
    if {[regexp {^(clk_\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([0-9]+)\s*$} $line -> clock wns tns failing]} {
        dict set clocks $clock [list $wns $tns $failing]
    } elseif {[regexp {^hold at ff.*worst (-?[0-9.]+) ps(.*)$} $line -> worst note]} {
        set hold [list $worst $note]
    }
}

foreach clock {clk_core clk_fab} {
    if {![dict exists $clocks $clock]} {
        puts "FAIL  $clock: no setup line in $summary_path"
        incr failures
        continue
    }
    lassign [dict get $clocks $clock] wns tns failing
    set key ${stage}_setup_$clock
    if {$wns >= 0} {
        puts "pass  $key: WNS $wns ps"
    } elseif {$key in $pending} {
        puts "open  $key: WNS $wns ps, TNS $tns ps, $failing endpoints (listed in $pending_path)"
    } else {
        puts "FAIL  $key: WNS $wns ps, TNS $tns ps, $failing endpoints, not listed in $pending_path"
        incr failures
    }
}

if {$hold eq ""} {
    puts "FAIL  hold: no hold line in $summary_path"
    incr failures
} else {
    lassign $hold worst note
    set key ${stage}_hold
    if {[string match "*no clock tree*" $note]} {
        puts "note  $key: $worst ps with ideal clocks, not judged before the clock tree"
    } elseif {$worst >= 0} {
        puts "pass  $key: worst $worst ps"
    } elseif {$key in $pending} {
        puts "open  $key: worst $worst ps (listed in $pending_path)"
    } else {
        puts "FAIL  $key: worst $worst ps, not listed in $pending_path"
        incr failures
    }
}

if {$failures} {
    puts "SLACK CHECK FAIL: $failures items"
    exit 1
}
puts "SLACK CHECK PASS"
