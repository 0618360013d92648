# usage: tclsh scripts/check_handoff.tcl DESIGN -lef F -liberty F... -netlist F -physical F -pins F -gds F -spef F...
#        -sdc F... -hold_uncertainty PS -max_transition PS

set design [lindex $argv 0]
set usage "usage: check_handoff.tcl DESIGN -lef F -liberty F... -netlist F -physical F -pins F -gds F -spef F...\
    -sdc F... -hold_uncertainty PS -max_transition PS"
set views {}
set margins {}
foreach {option value} [lrange $argv 1 end] {
    if {$option in {-hold_uncertainty -max_transition} && [string is double -strict $value]} {
        dict set margins [string range $option 1 end] $value
    } elseif {$option in {-lef -liberty -netlist -physical -pins -gds -spef -sdc} && $value ne ""} {
        dict lappend views [string range $option 1 end] $value
    } else {
        puts $usage
        exit 2
    }
}
foreach kind {lef liberty netlist physical pins gds spef sdc} {
    if {![dict exists $views $kind]} {
        puts "usage: check_handoff.tcl needs -$kind"
        exit 2
    }
}
foreach margin {hold_uncertainty max_transition} {
    if {![dict exists $margins $margin]} {
        puts "usage: check_handoff.tcl needs -$margin"
        exit 2
    }
}

set failures 0
proc judge {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
    return $ok
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# bus[high:low] or a single name, as a list of bits
proc expand {name high low} {
    if {$high eq ""} {
        return [list $name]
    }
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# presence
set present {}
dict for {kind paths} $views {
    foreach path $paths {
        if {[judge [expr {[file isfile $path] && [file size $path] > 0}] "$kind $path exists and is not empty"]} {
            dict set present $path 1
        }
    }
}

# GDSII opens with a HEADER record, SPEF with its *SPEF line and the design's name
foreach path [dict get $views gds] {
    if {[dict exists $present $path]} {
        set handle [open $path rb]
        set head ""
        binary scan [read $handle 4] H8 head
        close $handle
        judge [expr {$head eq "00060002"}] "gds $path begins with a GDSII header"
    }
}
foreach path [dict get $views spef] {
    if {[dict exists $present $path]} {
        set handle [open $path]
        set head [read $handle 4096]
        close $handle
        judge [regexp {^\*SPEF} $head] "spef $path begins with *SPEF"
        set name ""
        regexp -line {^\*DESIGN\s+"?([^"\s]+)"?\s*$} $head -> name
        judge [expr {$name eq $design}] "spef $path is of design '$name'"
    }
}
foreach path [dict get $views sdc] {
    if {[dict exists $present $path]} {
        judge [regexp -line {^\s*create_clock\s} [read_text $path]] "sdc $path creates a clock"
    }
}

# margins of the revision
# Every hold uncertainty and the design's slew limit in the SDC must be the revision's own, and no
# pin of a timing model may allow a slower slew than that limit.
set hold_uncertainty [dict get $margins hold_uncertainty]
set max_transition [dict get $margins max_transition]
foreach path [dict get $views sdc] {
    if {![dict exists $present $path]} {
        continue
    }
    set text [read_text $path]
    set holds [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-hold\s+(\S+)\s} $text]
    set values [lsort -unique -real [lmap {line value} $holds { set value }]]
    judge [expr {[llength $values] == 1 && [lindex $values 0] == $hold_uncertainty}] \
        "sdc $path hold uncertainty [join $values {, }] ps against $hold_uncertainty ps"
    set limits [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+\[current_design\]\s*$} $text]
    set values [lsort -unique -real [lmap {line value} $limits { set value }]]
    judge [expr {[llength $values] == 1 && [lindex $values 0] == $max_transition}] \
        "sdc $path slew limit [join $values {, }] ps against $max_transition ps"
}

# A pin of the model that no arc starts or ends at, such as an input that the block does not read,
# keeps the library's default limit and is listed, not judged.
proc liberty_slew_limits {path} {
    set limits {}
    set timed {}
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*(bus|cell)\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([-+0-9.eE]+)\s*;} $line -> value]} {
            dict set limits $pin $value
        } elseif {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
            dict set timed $pin 1
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+?)"?\s*;} $line -> name]} {
            foreach related $name {
                dict set timed $related 1
            }
        }
    }
    return [list $limits $timed]
}

foreach path [dict get $views liberty] {
    if {![dict exists $present $path]} {
        continue
    }
    lassign [liberty_slew_limits $path] limits timed
    set judged {}
    set untimed {}
    dict for {pin value} $limits {
        if {[dict exists $timed $pin]} {
            lappend judged $value
        } else {
            lappend untimed "$pin $value"
        }
    }
    set largest [expr {[llength $judged] ? [tcl::mathfunc::max {*}$judged] : "none"}]
    judge [expr {[llength $judged] > 0 && $largest <= $max_transition}] \
        "liberty $path largest slew limit of [llength $judged] pins with arcs $largest ps against $max_transition ps"
    if {[llength $untimed]} {
        set over [lmap entry $untimed { if {[lindex $entry 1] <= $max_transition} continue; set entry }]
        puts "note  liberty $path: [llength $untimed] pins without arcs, limit not judged;\
            [llength $over] of them above it[expr {[llength $over] ? ": [join $over {, }]" : ""}]"
    }
}

# port lists
set ports {}
set supplies {}

proc lef_pins {path} {
    global design supplies
    set pins {}
    set macro ""
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set use SIGNAL
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> found]} {
            set use $found
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            if {$macro eq $design} {
                if {$use in {POWER GROUND}} {
                    dict set supplies lef $path $pin 1
                } else {
                    lappend pins $pin
                }
            }
            set pin ""
        }
    }
    if {$macro ne $design} {
        error "no MACRO $design"
    }
    return $pins
}

proc liberty_pins {path} {
    global design supplies
    set text [read_text $path]
    if {![regexp "\\mcell\\s*\\(\\s*\"?$design\"?\\s*\\)" $text]} {
        error "no cell $design"
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)} $line -> name]} {
            if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> base high low]} {
                lappend pins {*}[expand $base $high $low]
            } else {
                lappend pins $name
            }
        } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+?)"?\s*\)} $line -> name]} {
            dict set supplies liberty $path $name 1
        }
    }
    return $pins
}

proc netlist_ports {path} {
    global design
    set ports {}
    set inside 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [regexp "^\\s*module\\s+\\\\?$design\[\\s(\]" $line]
            continue
        }
        if {[regexp {^\s*endmodule} $line]} {
            break
        }
        if {[regexp {^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);} $line -> high low names]} {
            foreach name [split $names ,] {
                lappend ports {*}[expand [string trim $name] $high $low]
            }
        }
    }
    close $handle
    if {!$inside} {
        error "no module $design"
    }
    return $ports
}

proc pin_order_ports {path} {
    set lines [split [string trim [read_text $path]] \n]
    if {[lindex $lines 0] ne "port,direction,side,layer,x_um,y_um"} {
        error "unknown header [lindex $lines 0]"
    }
    set ports {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || [lindex $fields 2] ni {north east south west}
                || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
            error "unread line: $line"
        }
        lappend ports [lindex $fields 0]
    }
    return $ports
}

foreach {kind reader} {lef lef_pins liberty liberty_pins netlist netlist_ports physical netlist_ports pins pin_order_ports} {
    foreach path [dict get $views $kind] {
        if {![dict exists $present $path]} {
            continue
        }
        if {[catch {$reader $path} names]} {
            judge 0 "$kind $path: $names"
            continue
        }
        set unique [lsort -unique $names]
        if {[judge [expr {[llength $unique] > 0}] "$kind $path has [llength $unique] ports"]} {
            dict set ports $kind $path $unique
        }
    }
}

# The plain netlist is the reference. The physical netlist adds the supply ports of the LEF.
set reference_path [lindex [dict get $views netlist] 0]
if {![dict exists $ports netlist $reference_path]} {
    judge 0 "no port list from the netlist $reference_path to compare with"
} else {
    set reference [dict get $ports netlist $reference_path]
    set lef_supplies {}
    if {[dict exists $supplies lef]} {
        set lef_supplies [lsort -unique [concat {*}[lmap pins [dict values [dict get $supplies lef]] { dict keys $pins }]]]
    }
    judge [expr {[llength $lef_supplies] > 0}] "LEF supply pins: [join $lef_supplies {, }]"
    foreach kind {lef liberty netlist physical pins} {
        if {![dict exists $ports $kind]} {
            continue
        }
        dict for {path names} [dict get $ports $kind] {
            if {$kind eq "netlist" && $path eq $reference_path} {
                continue
            }
            set expected $reference
            set against "the netlist"
            if {$kind eq "physical"} {
                set expected [lsort -unique [concat $reference $lef_supplies]]
                set against "the netlist and the LEF supply pins"
            }
            set missing [lmap name $expected { if {$name in $names} continue; set name }]
            set extra [lmap name $names { if {$name in $expected} continue; set name }]
            set text "$kind $path: [llength $names] ports"
            if {[llength $missing]} {
                append text ", missing [llength $missing]: [join [lrange $missing 0 9] { }]"
            }
            if {[llength $extra]} {
                append text ", extra [llength $extra]: [join [lrange $extra 0 9] { }]"
            }
            if {![llength $missing] && ![llength $extra]} {
                append text ", equal to $against"
            }
            judge [expr {![llength $missing] && ![llength $extra]}] $text
        }
    }
    if {[dict exists $supplies liberty]} {
        dict for {path names} [dict get $supplies liberty] {
            set names [lsort [dict keys $names]]
            judge [expr {$names eq $lef_supplies}] "liberty $path supply pins [join $names {, }] against the LEF's"
        }
    }
}

if {$failures} {
    puts "HANDOFF FAIL: $failures failed"
    exit 1
}
puts "HANDOFF PASS"
