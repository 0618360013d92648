# usage: openroad -exit scripts/check_eco_c0.tcl
# env: ECO_START_DEF (B0's final DEF), ECO_FINAL_DEF (C0's final DEF), ECO_NEW_SINKS (the new flops
#      and clock gates, one a line), CHECK_PENDING (open items), PLATFORM_DIR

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

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc listed {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? ", ..." : ""}]"
}

# C0 in the session's database, B0 in a second one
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

set new_sinks {}
set handle [open $::env(ECO_NEW_SINKS)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
        lappend new_sinks [plain [string trim $line]]
    }
}
close $handle

# Fill is laid again after the ECO, so fill and decap cells are left out. Taps count.
proc cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Supply pins are left out, since both layouts join them to the same special nets.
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

set b0 [cells $start]
set c0 [cells $final]
judge eco_read [expr {[dict size $b0] > 0 && [dict size $c0] > 0}] \
    "[dict size $b0] cells in $::env(ECO_START_DEF), [dict size $c0] in $::env(ECO_FINAL_DEF), fill aside;\
    [llength $new_sinks] new sinks listed in $::env(ECO_NEW_SINKS)"
if {![dict size $b0] || ![dict size $c0]} {
    puts "ECO CHECK FAIL: $failures items"
    exit 1
}

# touched cells
set added 0
set removed 0
set resized 0
set moved 0
set reconnected 0
set touched 0
set largest 0.0
set largest_name ""
dict for {name place} $b0 {
    if {![dict exists $c0 $name]} {
        incr removed
        incr touched
        continue
    }
    lassign $place b0_master b0_x b0_y b0_orient
    lassign [dict get $c0 $name] c0_master c0_x c0_y c0_orient
    set changed 0
    if {$b0_master ne $c0_master} {
        incr resized
        set changed 1
    }
    if {$b0_x != $c0_x || $b0_y != $c0_y || $b0_orient ne $c0_orient} {
        incr moved
        set changed 1
        set distance [expr {hypot($c0_x - $b0_x, $c0_y - $b0_y) / $dbu}]
        if {$distance > $largest} {
            set largest $distance
            set largest_name [plain $name]
        }
    }
    if {[pin_nets [$start findInst $name]] ne [pin_nets [$final findInst $name]]} {
        incr reconnected
        set changed 1
    }
    incr touched $changed
}
dict for {name place} $c0 {
    if {![dict exists $b0 $name]} {
        incr added
        incr touched
    }
}
set instances [dict size $b0]
set share [expr {100.0 * $touched / $instances}]
judge eco_touched [expr {$share <= 4.0}] \
    [format "%d of %d instances (%.2f%%), limit 4%%: %d added, %d removed, %d resized, %d moved, %d reconnected, each cell once" \
    $touched $instances $share $added $removed $resized $moved $reconnected]
judge eco_largest_move [expr {$largest <= 2.0}] \
    [format "%.3f um%s, limit 2 um" $largest [expr {$largest_name eq "" ? "" : " ($largest_name)"}]]

# hold-cell share of C0
# Hold cells are the buffers that the timing repair names hold and a number, and every delay cell.
set logic_area 0.0
set hold_area 0.0
set hold_named 0
set delay_cells 0
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$final getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master getType] in $physical_types || [regexp {^(FILLER|DECAP)} $master_name]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {(^|[./])hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} $master_name]} {
        incr hold_named
    } elseif {[string match HB* $master_name]} {
        incr delay_cells
    } else {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
}
set hold_share [expr {$logic_area > 0 ? 100.0 * $hold_area / $logic_area : 100.0}]
judge eco_hold_area [expr {$hold_named + $delay_cells > 0 && $hold_share < 7.0}] \
    [format "%d hold cells and %d other delay cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit under 7%%" \
    $hold_named $delay_cells $hold_area $hold_share $logic_area]

# macros
set changed {}
set count 0
foreach inst [$start getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr count
    set name [$inst getName]
    if {![dict exists $c0 $name] || [dict get $c0 $name] ne [dict get $b0 $name]} {
        lappend changed [plain $name]
    }
}
foreach inst [$final getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $b0 [$inst getName]]} {
        lappend changed [plain [$inst getName]]
    }
}
judge eco_macros [expr {$count > 0 && ![llength $changed]}] \
    "[llength $changed] of $count macros added, removed, moved, turned or changed[listed $changed]"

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
set b0_pins [pins $start]
set c0_pins [pins $final]
set changed [lmap name [lsort -unique [concat [dict keys $b0_pins] [dict keys $c0_pins]]] {
    if {[dict exists $b0_pins $name] && [dict exists $c0_pins $name] && [dict get $b0_pins $name] eq [dict get $c0_pins $name]} {
        continue
    }
    set name
}]
judge eco_pins [expr {[dict size $b0_pins] > 0 && ![llength $changed]}] \
    "[llength $changed] of [dict size $b0_pins] pins added, removed, moved or on another net[listed $changed]"

# power grid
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
set b0_grid [grid $start]
set c0_grid [grid $final]
set shapes 0
dict for {name list} $b0_grid {
    incr shapes [llength $list]
}
set changed [lmap name [lsort -unique [concat [dict keys $b0_grid] [dict keys $c0_grid]]] {
    if {[dict exists $b0_grid $name] && [dict exists $c0_grid $name] && [dict get $b0_grid $name] eq [dict get $c0_grid $name]} {
        continue
    }
    set name
}]
judge eco_power_grid [expr {$shapes > 0 && ![llength $changed]}] \
    "$shapes special wires and vias on [dict size $b0_grid] nets, [llength $changed] nets changed[listed $changed]"

# link flops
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
set b0_link [link_flops $start]
set c0_link [link_flops $final]
set changed [lmap name [lsort -unique [concat [dict keys $b0_link] [dict keys $c0_link]]] {
    if {[dict exists $b0_link $name] && [dict exists $c0_link $name] && [dict get $b0_link $name] eq [dict get $c0_link $name]} {
        continue
    }
    plain $name
}]
judge eco_link_flops [expr {[dict size $b0_link] == 584 && ![llength $changed]}] \
    "[dict size $b0_link] link flops in B0 (584 expected), [llength $changed] changed[listed $changed]"

# clock networks
# A net belongs to a clock when it is marked as one or when it is reached from a clock port
# through buffers, inverters and the clock input of a gate, so that a gated net of a new gate
# counts even when the ECO left it unmarked.
proc clock_network {block} {
    set clock_of {}
    set front {}
    foreach port {clk_core clk_fab} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            dict set clock_of [[$bterm getNet] getName] $port
            lappend front [$bterm getNet] $port
        }
    }
    while {[llength $front]} {
        set next {}
        foreach {net clock} $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {!([regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK"))} {
                    continue
                }
                foreach out [$inst getITerms] {
                    set out_net [$out getNet]
                    if {[$out isOutputSignal] && $out_net ne "NULL" && ![dict exists $clock_of [$out_net getName]]} {
                        dict set clock_of [$out_net getName] $clock
                        lappend next $out_net $clock
                    }
                }
            }
        }
        set front $next
    }

    set nets {}
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![dict exists $clock_of [$net getName]]} {
            continue
        }
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst_name [plain [[$iterm getInst] getName]]
            lappend pins "$inst_name/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $clock_of $nets [dict keys $drivers]]
}

lassign [clock_network $start] b0_clock_of b0_clock_nets b0_clock_cells
lassign [clock_network $final] c0_clock_of c0_clock_nets c0_clock_cells

# Every listed name is a flop or clock gate that C0 added.
set list_faults {}
set new_names {}
foreach name $new_sinks {
    dict set new_names $name 1
}
set plain_b0 {}
dict for {name place} $b0 {
    dict set plain_b0 [plain $name] 1
}
set plain_c0 {}
dict for {name place} $c0 {
    dict set plain_c0 [plain $name] [lindex $place 0]
}
foreach name $new_sinks {
    if {![dict exists $plain_c0 $name]} {
        lappend list_faults "$name not in C0"
    } elseif {[dict exists $plain_b0 $name]} {
        lappend list_faults "$name already in B0"
    } elseif {![regexp {^(SDFH|ICG)} [dict get $plain_c0 $name]]} {
        lappend list_faults "$name is a [dict get $plain_c0 $name]"
    }
}

proc pin_listed {pin} {
    global new_names
    return [expr {[string first / $pin] > 0 && [dict exists $new_names [string range $pin 0 [expr {[string last / $pin] - 1}]]]}]
}

set net_faults {}
set added_pins 0
dict for {name pins} $b0_clock_nets {
    if {![dict exists $c0_clock_nets $name]} {
        lappend net_faults "[plain $name] no longer a clock net"
        continue
    }
    set now [dict get $c0_clock_nets $name]
    foreach pin $pins {
        if {$pin ni $now} {
            lappend net_faults "$pin left [plain $name]"
        }
    }
    foreach pin $now {
        if {$pin in $pins} {
            continue
        }
        if {[pin_listed $pin]} {
            incr added_pins
        } else {
            lappend net_faults "unlisted $pin on [plain $name]"
        }
    }
}
set new_nets 0
dict for {name pins} $c0_clock_nets {
    if {[dict exists $b0_clock_nets $name]} {
        continue
    }
    incr new_nets
    foreach pin $pins {
        if {[pin_listed $pin]} {
            incr added_pins
        } else {
            lappend net_faults "unlisted $pin on new clock net [plain $name]"
        }
    }
}

set cell_faults {}
foreach name $b0_clock_cells {
    if {![dict exists $c0 $name]} {
        lappend cell_faults "[plain $name] removed"
    } elseif {[dict get $c0 $name] ne [dict get $b0 $name]} {
        lappend cell_faults "[plain $name] [lindex [dict get $b0 $name] 0] now [lindex [dict get $c0 $name] 0]\
            at [lrange [dict get $c0 $name] 1 3]"
    }
}
foreach name $c0_clock_cells {
    if {$name ni $b0_clock_cells && ![dict exists $new_names [plain $name]]} {
        lappend cell_faults "unlisted [plain $name] drives a clock net"
    }
}

set sinks 0
dict for {name pins} $b0_clock_nets {
    incr sinks [llength $pins]
}
set clock_faults [concat $list_faults $cell_faults $net_faults]
judge eco_clock_tree [expr {[llength $b0_clock_cells] > 0 && ![llength $clock_faults]}] \
    [format "%d clock nets with %d pins and %d cells driving them in B0; %d new clock nets, %d pins of %d listed sinks added;\
    %d list, %d cell and %d net faults%s" \
    [dict size $b0_clock_nets] $sinks [llength $b0_clock_cells] $new_nets $added_pins [llength $new_sinks] \
    [llength $list_faults] [llength $cell_faults] [llength $net_faults] [listed $clock_faults]]

# scan chains of C0
# Each scan net is followed through the buffers, delay cells and inverters that repair put on it
# to the scan inputs and the scan output gate that it reaches without inversion.
proc chain_loads {net} {
    set found {}
    set front [list $net 0]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach {current inverted} $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set flip [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $inverted : $inverted}]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet] $flip
                        }
                    }
                } elseif {!$inverted} {
                    lappend found $iterm
                }
            }
            if {!$inverted} {
                foreach bterm [$current getBTerms] {
                    lappend found $bterm
                }
            }
        }
        set front $next
    }
    return $found
}

set scan_flops {}
foreach inst [$final getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        set clock ""
        if {$clock_net ne "NULL" && [dict exists $c0_clock_of [$clock_net getName]]} {
            set clock [dict get $c0_clock_of [$clock_net getName]]
        }
        dict set scan_flops [$inst getName] $clock
    }
}

set chain_faults {}
set membership {}
set lengths {}
for {set chain 0} {$chain < 32} {incr chain} {
    set bterm [$final findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    set domain [expr {$chain < 31 ? "clk_core" : "clk_fab"}]
    set net [$bterm getNet]
    set length 0
    set end ""
    set foreign {}
    while {$net ne "NULL"} {
        set next "NULL"
        set inputs 0
        foreach load [chain_loads $net] {
            if {[string match *BTerm* $load]} {
                if {[regexp {^scan_out} [$load getName]]} {
                    set end [$load getName]
                }
                continue
            }
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                incr inputs
                dict lappend membership [$inst getName] $chain
                if {[llength [dict get $membership [$inst getName]]] > 1} {
                    continue
                }
                incr length
                if {[dict get $scan_flops [$inst getName]] ne $domain} {
                    lappend foreign [plain [$inst getName]]
                }
                set next [[$inst findITerm QN] getNet]
            } elseif {[string match AND2* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        foreach port [chain_loads [$out getNet]] {
                            if {[string match *BTerm* $port] && [regexp {^scan_out} [$port getName]]} {
                                set end [$port getName]
                            }
                        }
                    }
                }
            }
        }
        if {$inputs > 1} {
            lappend chain_faults "chain $chain branches"
            break
        }
        set net $next
    }
    dict set lengths $chain $length
    if {$length > 800} {
        lappend chain_faults "chain $chain has $length flops"
    }
    if {$length == 0} {
        lappend chain_faults "chain $chain is empty"
    }
    if {[llength $foreign]} {
        lappend chain_faults "chain $chain holds [llength $foreign] flops not on $domain ([lindex $foreign 0])"
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on [expr {$end eq "" ? "no scan_out" : $end}]"
    }
}
set unchained 0
set repeated 0
dict for {name clock} $scan_flops {
    if {![dict exists $membership $name]} {
        incr unchained
    } elseif {[llength [dict get $membership $name]] > 1} {
        incr repeated
    }
}
if {$unchained} {
    lappend chain_faults "$unchained scan flops on no chain"
}
if {$repeated} {
    lappend chain_faults "$repeated scan flops on more than one chain"
}
set core_lengths [lmap chain [lrange [dict keys $lengths] 0 30] { dict get $lengths $chain }]
set fab_length [expr {[dict exists $lengths 31] ? [dict get $lengths 31] : 0}]
judge eco_chains [expr {[dict size $lengths] == 32 && [dict size $scan_flops] > 0 && ![llength $chain_faults]}] \
    [format "%d scan flops; chains 0 to 30 of %s flops on clk_core, chain 31 of %d on clk_fab, limit 800%s" \
    [dict size $scan_flops] \
    [expr {[llength $core_lengths] ? "[tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths]" : "no"}] \
    $fab_length [expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 5] {; }]" : ""}]]

if {$failures} {
    puts "ECO CHECK FAIL: $failures items"
    exit 1
}
puts "ECO CHECK PASS"
