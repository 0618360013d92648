# usage: tclsh scripts/check_frozen_lef.tcl DESIGN FROZEN_LEF LEF

if {[llength $argv] != 3} {
    puts "usage: check_frozen_lef.tcl DESIGN FROZEN_LEF LEF"
    exit 2
}
lassign $argv design frozen_path path

set failures 0
proc judge {item ok text} {
    global failures
    if {$ok} {
        puts "pass  $item $text"
    } else {
        puts "FAIL  $item $text"
        incr failures
    }
}

proc number {value} {
    if {![string is double -strict $value]} {
        error "not a number: $value"
    }
    return [format %.4f $value]
}

# One macro's outline, pins and obstructions. Shapes are kept as "layer kind coordinates" with
# every coordinate rounded alike, so that only a change of the shape counts. Antenna figures
# belong to the cells behind a pin, which an ECO may resize, and are read but not compared.
proc read_macro {path} {
    global design
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle

    set macro ""
    set found 0
    set outline {}
    set pins {}
    set obstructions {}
    set pin ""
    set section ""
    set layer ""
    set number 0
    foreach line $lines {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$macro eq ""} {
            if {$keyword eq "MACRO"} {
                set macro [lindex $words 1]
                if {$macro eq $design} {
                    incr found
                }
            }
            continue
        }
        if {$macro ne $design} {
            if {$keyword eq "END" && [lindex $words 1] eq $macro} {
                set macro ""
            }
            continue
        }
        if {$pin eq "" && $section eq ""} {
            switch -- $keyword {
                FOREIGN - CLASS - SYMMETRY - SITE - PROPERTY {}
                ORIGIN {
                    dict set outline origin [lmap value [lrange $words 1 2] { number $value }]
                }
                SIZE {
                    if {[lindex $words 2] ne "BY"} {
                        error "line $number: unread SIZE: $line"
                    }
                    dict set outline size [list [number [lindex $words 1]] [number [lindex $words 3]]]
                }
                PIN {
                    set pin [lindex $words 1]
                    if {[dict exists $pins $pin]} {
                        error "line $number: pin $pin given twice"
                    }
                    dict set pins $pin {direction {} use SIGNAL layers {} shapes {}}
                }
                OBS {
                    set section obs
                    set layer ""
                }
                END {
                    set macro ""
                }
                default {
                    error "line $number: unread line in the macro: $line"
                }
            }
            continue
        }
        if {$section eq "" && $pin ne ""} {
            switch -glob -- $keyword {
                DIRECTION {
                    dict set pins $pin direction [lindex $words 1]
                }
                USE {
                    dict set pins $pin use [lindex $words 1]
                }
                SHAPE - ANTENNA* - TAPERRULE - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - MUSTJOIN {}
                PORT {
                    set section port
                    set layer ""
                }
                END {
                    if {[lindex $words 1] ne $pin} {
                        error "line $number: END of pin $pin expected: $line"
                    }
                    set pin ""
                }
                default {
                    error "line $number: unread line in pin $pin: $line"
                }
            }
            continue
        }

        # shapes of a pin's port or of the obstructions
        switch -- $keyword {
            LAYER {
                set layer [lindex $words 1]
                if {$section eq "port"} {
                    dict with pins $pin {
                        lappend layers $layer
                    }
                }
            }
            RECT - POLYGON - VIA {
                if {$layer eq "" && $keyword ne "VIA"} {
                    error "line $number: shape before any LAYER: $line"
                }
                set values [lrange $words 1 end]
                if {[lindex $values end] eq ";"} {
                    set values [lrange $values 0 end-1]
                } elseif {[string index [lindex $values end] end] eq ";"} {
                    lset values end [string range [lindex $values end] 0 end-1]
                } else {
                    error "line $number: shape not ended on its line: $line"
                }
                set mask ""
                if {[lindex $values 0] eq "MASK"} {
                    set mask "mask [lindex $values 1] "
                    set values [lrange $values 2 end]
                }
                if {$keyword eq "VIA"} {
                    set shape "via $mask[lmap value [lrange $values 0 1] { number $value }] [lrange $values 2 end]"
                } else {
                    set shape "$layer [string tolower $keyword] $mask[lmap value $values { number $value }]"
                }
                if {$section eq "port"} {
                    dict with pins $pin {
                        lappend shapes $shape
                    }
                } else {
                    lappend obstructions $shape
                }
            }
            CLASS - WIDTH - SPACING - DESIGNRULEWIDTH {}
            END {
                if {[llength $words] != 1} {
                    error "line $number: unread END: $line"
                }
                set section ""
            }
            default {
                error "line $number: unread line: $line"
            }
        }
    }
    if {$found != 1} {
        error "$found macros named $design"
    }
    if {$pin ne "" || $section ne ""} {
        error "the macro ends inside a pin or an obstruction"
    }
    if {![dict exists $outline size]} {
        error "no SIZE"
    }
    return [list $outline $pins [lsort $obstructions]]
}

foreach role {frozen new} file [list $frozen_path $path] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL  read $file is missing or empty"
        puts "FROZEN LEF FAIL: $file cannot be read"
        exit 1
    }
    if {[catch {read_macro $file} result]} {
        puts "FAIL  read $file: $result"
        puts "FROZEN LEF FAIL: $file cannot be read"
        exit 1
    }
    set macros($role) $result
}
lassign $macros(frozen) frozen_outline frozen_pins frozen_obstructions
lassign $macros(new) outline pins obstructions

# outline
set origin {0.0000 0.0000}
set frozen_origin $origin
if {[dict exists $outline origin]} {
    set origin [dict get $outline origin]
}
if {[dict exists $frozen_outline origin]} {
    set frozen_origin [dict get $frozen_outline origin]
}
set size [dict get $outline size]
set frozen_size [dict get $frozen_outline size]
judge outline [expr {$size eq $frozen_size && $origin eq $frozen_origin}] \
    "size [join $size { by }] um at origin [join $origin {, }] against [join $frozen_size { by }] um at [join $frozen_origin {, }]"

# pin names
set names [lsort [dict keys $pins]]
set frozen_names [lsort [dict keys $frozen_pins]]
set missing [lmap name $frozen_names { if {[dict exists $pins $name]} continue; set name }]
set extra [lmap name $names { if {[dict exists $frozen_pins $name]} continue; set name }]
set text "[llength $names] pins against [llength $frozen_names]"
if {[llength $missing]} {
    append text ", missing [llength $missing]: [join [lrange $missing 0 9] { }]"
}
if {[llength $extra]} {
    append text ", extra [llength $extra]: [join [lrange $extra 0 9] { }]"
}
judge pin_names [expr {[llength $names] > 0 && ![llength $missing] && ![llength $extra]}] $text

# direction and use, layers and shapes of every pin that both have
set common [lmap name $names { if {![dict exists $frozen_pins $name]} continue; set name }]
foreach {item fields} {pin_directions {direction use} pin_layers layers pin_shapes shapes} {
    set differing {}
    set count 0
    foreach name $common {
        set mine {}
        set theirs {}
        foreach field $fields {
            set value [dict get $pins $name $field]
            set frozen_value [dict get $frozen_pins $name $field]
            if {$field in {layers shapes}} {
                set value [lsort -unique $value]
                set frozen_value [lsort -unique $frozen_value]
            }
            lappend mine $value
            lappend theirs $frozen_value
            if {$field eq "shapes"} {
                incr count [llength $value]
            }
        }
        if {$mine ne $theirs} {
            lappend differing "$name ([join $mine { }] against [join $theirs { }])"
        }
    }
    set text "[llength $common] pins"
    if {$item eq "pin_shapes"} {
        append text ", $count shapes"
    }
    if {[llength $differing]} {
        append text ", [llength $differing] differ: [join [lrange $differing 0 4] {; }]"
    } else {
        append text ", equal"
    }
    judge $item [expr {[llength $common] > 0 && ![llength $differing]}] $text
}

# obstructions
set missing [lmap shape $frozen_obstructions { if {$shape in $obstructions} continue; set shape }]
set extra [lmap shape $obstructions { if {$shape in $frozen_obstructions} continue; set shape }]
set text "[llength $obstructions] shapes against [llength $frozen_obstructions]"
if {[llength $missing]} {
    append text ", missing [llength $missing]: [join [lrange $missing 0 4] {; }]"
}
if {[llength $extra]} {
    append text ", extra [llength $extra]: [join [lrange $extra 0 4] {; }]"
}
judge obstructions [expr {[llength $frozen_obstructions] > 0 && ![llength $missing] && ![llength $extra]
    && [llength $obstructions] == [llength $frozen_obstructions]}] $text

if {$failures} {
    puts "FROZEN LEF FAIL: $failures failed"
    exit 1
}
puts "FROZEN LEF PASS"
