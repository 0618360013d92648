# usage: openroad -exit scripts/check_eco.tcl
# env: ECO_START_DEF (A0's routed DEF), ECO_FINAL_DEF (B0's final DEF), CHECK_PENDING (open items),
# PLATFORM_DIR

set libraries_only 1
source flow/setup.tcl

set pending {}
set handle [open $::env(CHECK_PENDING)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*([A-Za-z0-9_.*/-]+)\s+\S} $line -> key]} {
        lappend pending $key
    }
}
close $handle

set failures 0
proc judge {key ok text} {
    global failures pending
    if {$ok} {
        puts "pass  $key: $text"
    } elseif {$key in $pending} {
        puts "open  $key: $text (listed as pending)"
    } else {
        puts "FAIL  $key: $text"
        incr failures
    }
}

# B0 in the session's database, A0 in a second one
read_lef $tech_lef
foreach file [concat $cell_lef $macro_lef] {
    read_lef $file
}
read_def $::env(ECO_FINAL_DEF)
set final [ord::get_db_block]

set start_db [odb::dbDatabase_create]
foreach file [concat [list $tech_lef] $cell_lef $macro_lef] {
    odb::read_lef $start_db $file
}
set start [[odb::read_def [$start_db getTech] $::env(ECO_START_DEF)] getBlock]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill is laid again after the ECO, so fill and decap cells (class spacer) are left out of every
# comparison. Taps are compared like any other cell.
proc cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

# Supply pins are left out, because the routed DEF joins them only after fill.
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

set a0 [cells $start]
set b0 [cells $final]
judge eco_read [expr {[dict size $a0] > 0 && [dict size $b0] > 0}] \
    "[dict size $a0] cells in $::env(ECO_START_DEF), [dict size $b0] in $::env(ECO_FINAL_DEF), fill aside"
if {![dict size $a0] || ![dict size $b0]} {
    puts "ECO CHECK FAIL: $failures items"
    exit 1
}

# touched cells
set added 0
set removed 0
set resized 0
set moved 0
set touched 0
set largest 0.0
set largest_name ""
dict for {name place} $a0 {
    if {![dict exists $b0 $name]} {
        incr removed
        incr touched
        continue
    }
    lassign $place a0_master a0_x a0_y a0_orient
    lassign [dict get $b0 $name] b0_master b0_x b0_y b0_orient
    set changed 0
    if {$a0_master ne $b0_master} {
        incr resized
        set changed 1
    }
    if {$a0_x != $b0_x || $a0_y != $b0_y || $a0_orient ne $b0_orient} {
        incr moved
        set changed 1
        set distance [expr {hypot($b0_x - $a0_x, $b0_y - $a0_y) / $dbu}]
        if {$distance > $largest} {
            set largest $distance
            set largest_name $name
        }
    }
    incr touched $changed
}
dict for {name place} $b0 {
    if {![dict exists $a0 $name]} {
        incr added
        incr touched
    }
}
set instances [dict size $a0]
set share [expr {100.0 * $touched / $instances}]
judge eco_touched [expr {$share <= 4.0}] \
    [format "%d of %d instances (%.2f%%), limit 4%%: %d added, %d removed, %d resized, %d moved, each cell once" \
    $touched $instances $share $added $removed $resized $moved]
judge eco_largest_move [expr {$largest <= 2.0}] \
    [format "%.3f um%s, limit 2 um" $largest [expr {$largest_name eq "" ? "" : " ($largest_name)"}]]

# hold-cell share of B0
# Hold cells are the buffers that the timing repair names hold and a number, in A0's repair as in
# the ECO's.
set logic_area 0.0
set hold_area 0.0
set hold_cells 0
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$final getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {(^|[./])hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_share [expr {$logic_area > 0 ? 100.0 * $hold_area / $logic_area : 100.0}]
judge eco_hold_area [expr {$hold_cells > 0 && $hold_share < 7.0}] \
    [format "%d hold cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit under 7%%" \
    $hold_cells $hold_area $hold_share $logic_area]

# macros
set changed {}
set count 0
foreach inst [$start getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr count
    set name [$inst getName]
    if {![dict exists $b0 $name] || [dict get $b0 $name] ne [dict get $a0 $name]} {
        lappend changed $name
    }
}
foreach inst [$final getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $a0 [$inst getName]]} {
        lappend changed [$inst getName]
    }
}
judge eco_macros [expr {$count > 0 && ![llength $changed]}] \
    "[llength $changed] of $count macros added, removed, moved, turned or changed[expr {[llength $changed] ? ": [lrange $changed 0 3]" : ""}]"

# pins
proc pins {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$bpin getPlacementStatus]]
            }
        }
        dict set pins [$bterm getName] [list [[$bterm getNet] getName] [$bterm getIoType] [lsort $shapes]]
    }
    return $pins
}
set a0_pins [pins $start]
set b0_pins [pins $final]
set changed [lmap name [lsort -unique [concat [dict keys $a0_pins] [dict keys $b0_pins]]] {
    if {[dict exists $a0_pins $name] && [dict exists $b0_pins $name] && [dict get $a0_pins $name] eq [dict get $b0_pins $name]} {
        continue
    }
    set name
}]
judge eco_pins [expr {[dict size $a0_pins] > 0 && ![llength $changed]}] \
    "[llength $changed] of [dict size $a0_pins] pins added, removed, moved or on another net[expr {[llength $changed] ? ": [lrange $changed 0 3]" : ""}]"

# power grid
# Every special wire and via of the supply nets, as rectangles on their layers or via names.
proc grid {block} {
    set grid {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                    lappend shapes [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        [$box getWireShapeType]]
                }
            }
        }
        dict set grid [$net getName] [lsort $shapes]
    }
    return $grid
}
set a0_grid [grid $start]
set b0_grid [grid $final]
set shapes 0
dict for {name list} $a0_grid {
    incr shapes [llength $list]
}
set changed [lmap name [lsort -unique [concat [dict keys $a0_grid] [dict keys $b0_grid]]] {
    if {[dict exists $a0_grid $name] && [dict exists $b0_grid $name] && [dict get $a0_grid $name] eq [dict get $b0_grid $name]} {
        continue
    }
    set name
}]
judge eco_power_grid [expr {$shapes > 0 && ![llength $changed]}] \
    "$shapes special wires and vias on [dict size $a0_grid] nets, [llength $changed] nets changed[expr {[llength $changed] ? ": $changed" : ""}]"

# clock trees
# Every clock net keeps its pins, and every cell that drives one keeps its size and place.
proc clock_tree {block} {
    set nets {}
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $nets [lsort -unique $drivers]]
}
lassign [clock_tree $start] a0_clock_nets a0_clock_cells
lassign [clock_tree $final] b0_clock_nets b0_clock_cells
set changed_nets [lmap name [lsort -unique [concat [dict keys $a0_clock_nets] [dict keys $b0_clock_nets]]] {
    if {[dict exists $a0_clock_nets $name] && [dict exists $b0_clock_nets $name]
            && [dict get $a0_clock_nets $name] eq [dict get $b0_clock_nets $name]} {
        continue
    }
    set name
}]
set changed_cells [lmap name [lsort -unique [concat $a0_clock_cells $b0_clock_cells]] {
    if {[dict exists $a0 $name] && [dict exists $b0 $name] && [dict get $a0 $name] eq [dict get $b0 $name]} {
        continue
    }
    set name
}]
set sinks 0
dict for {name pins} $a0_clock_nets {
    incr sinks [llength $pins]
}
judge eco_clock_tree [expr {[llength $a0_clock_cells] > 0 && ![llength $changed_nets] && ![llength $changed_cells]}] \
    [format "%d clock nets with %d pins, %d cells driving them; %d nets and %d cells changed%s" \
    [dict size $a0_clock_nets] $sinks [llength $a0_clock_cells] [llength $changed_nets] [llength $changed_cells] \
    [expr {[llength $changed_nets] + [llength $changed_cells] ? ": [lrange [concat $changed_nets $changed_cells] 0 3]" : ""}]]

# link flops
# Both register stages of the link, data and credits, keep size, place and nets.
proc link_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_link_pipe\.(data|credit)_stage[12]\\?\[} [$inst getName]]} {
            dict set flops [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                [pin_nets $inst]]
        }
    }
    return $flops
}
set a0_link [link_flops $start]
set b0_link [link_flops $final]
set changed [lmap name [lsort -unique [concat [dict keys $a0_link] [dict keys $b0_link]]] {
    if {[dict exists $a0_link $name] && [dict exists $b0_link $name] && [dict get $a0_link $name] eq [dict get $b0_link $name]} {
        continue
    }
    set name
}]
judge eco_link_flops [expr {[dict size $a0_link] == 584 && ![llength $changed]}] \
    "[dict size $a0_link] link flops in A0 (584 expected), [llength $changed] changed[expr {[llength $changed] ? ": [lrange $changed 0 3]" : ""}]"

if {$failures} {
    puts "ECO CHECK FAIL: $failures items"
    exit 1
}
puts "ECO CHECK PASS"
