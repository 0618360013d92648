# usage: openroad -exit scripts/check_floorplan.tcl
# env: CHECK_DEF (floorplan, placed, routed or final DEF), CHECK_STAGE (floorplan, placed, stitched or routed),
#      CHECK_UTILIZATION (starting utilization in percent), PLATFORM_DIR

set libraries_only 1
source flow/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lef $macro_lef] {
    read_lef $file
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed stitched routed}} {
    error "CHECK_STAGE must be floorplan, placed, stitched or routed, not '$stage'"
}
set failures 0

proc result {item ok text} {
    global failures
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
# The die is exactly 3:2: its width is within one site of one and a half times its height.
set ratio [expr {$die_width / $die_height}]
set excess [expr {$die_width - 1.5 * $die_height}]
result outline [expr {abs($excess) <= $site_width + 1e-6}] \
    [format "die %.2f x %.2f um, ratio %.4f, width %.3f um from 3:2, long side east-west" \
        $die_width $die_height $ratio $excess]

# starting utilization
# Scan flops count at the area of the plain flop that they replaced, so that the figure is the one
# that sized the core from the synthesized netlist.
set plain_twin {SDFHx1 DFFHQNx1 SDFHx2 DFFHQNx2 SDFHx3 DFFHQNx3 SDFHx4 DFFHQNx3}
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {$type ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(SDFHx\d)_ASAP7_75t_(\w+)$} $name -> base flavor]} {
        incr scan_flops
        set twin [[ord::get_db] findMaster [dict get $plain_twin $base]_ASAP7_75t_$flavor]
        if {$twin ne "NULL"} {
            set master $twin
        }
    } elseif {[regexp {^DFF} $name]} {
        incr flops
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
    result utilization [expr {abs($utilization - $::env(CHECK_UTILIZATION)) <= 0.75}] \
        [format "%.2f%% of the core (cells %.0f um2, macros %.0f um2), target %s%%" \
        $utilization $cell_area $macro_area $::env(CHECK_UTILIZATION)]
} else {
    puts [format "note  utilization: %.2f%% at the %s stage, not judged after the floorplan (cells %.0f um2, macros %.0f um2)" \
        $utilization $stage $cell_area $macro_area]
}

# macros
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set bad_orient {}
set loose {}
set no_halo {}
set lb_misplaced {}
set lane_misplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "$name [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - 0.99 * $dbu && [$row_box xMin] < [$box xMax] + 0.99 * $dbu
            && [$row_box yMax] > [$box yMin] - 0.99 * $dbu && [$row_box yMin] < [$box yMax] + 0.99 * $dbu} {
            lappend no_halo $name
            break
        }
    }
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {[regexp {u_line_buffer.g_sram\[(\d+)\]} $name -> index]} {
        set west [expr {$x1 <= $core_left + 0.55 * $core_width}]
        set edge [expr {$index < 8 ? abs($y1 - $core_top) <= 0.5 : abs($y0 - $core_bottom) <= 0.5}]
        if {!$west || !$edge} {
            lappend lb_misplaced $name
        }
    }
    if {[regexp {g_lane\[(\d+)\]} $name]} {
        if {$x0 < $core_left + 2.0 * $core_width / 3.0 - 0.01} {
            lappend lane_misplaced $name
        }
    }
}
result macro_orientation [expr {![llength $bad_orient]}] \
    [expr {[llength $bad_orient] ? "not R0 or MY: $bad_orient" : "every macro in R0 or MY"}]
result macro_status [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "not fixed: $loose" : "every macro fixed"}]
result keep_outs [expr {![llength $no_halo]}] \
    [expr {[llength $no_halo] ? "rows within 1 um of: $no_halo" : "no row within 1 um of a macro"}]
result line_buffers [expr {![llength $lb_misplaced]}] \
    [expr {[llength $lb_misplaced] ? "off their edge or region: $lb_misplaced" : "octave 0 on the north edge, octaves 1 to 3 on the south edge, west of the link band"}]
result lane_banks [expr {![llength $lane_misplaced]}] \
    [expr {[llength $lane_misplaced] ? "outside the east third: $lane_misplaced" : "in the east third"}]

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result channels [expr {$soft > 0}] "$soft soft blockages over pin channels"

# pins
# Each interface has its edge, its stretch of that edge in thirds from the west or south end, and
# its number of bits.
set pin_rules {
    {^pix_}                 west  0 3  68
    {^desc_}                east  0 3  131
    {^ahb_}                 south 2 3  88
    {^link_in_data\[}       north 1 2  288
    {^link_credit_out\[}    north 1 2  4
    {^link_out_data\[}      south 1 2  288
    {^link_credit_in\[}     south 1 2  4
    {^scan_}                south 0 1  65
    {^(clk|rst)_}           south 1 2  4
}
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set reach [expr {round(1.0 * $dbu)}]
set top_signal_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set misplaced {}
set unplaced {}
set unmatched {}
set high_layer {}
set found {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule {}
    foreach {pattern edge from to bits} $pin_rules {
        if {[regexp $pattern $name]} {
            set rule [list $edge $from $to]
            dict incr found $pattern
            break
        }
    }
    if {![llength $rule]} {
        lappend unmatched $name
        continue
    }
    lassign $rule edge from to
    if {$edge in {north south}} {
        set low [expr {$die_left + $from * ($die_right - $die_left) / 3.0}]
        set high [expr {$die_left + $to * ($die_right - $die_left) / 3.0}]
    } else {
        set low [expr {$die_bottom + $from * ($die_top - $die_bottom) / 3.0}]
        set high [expr {$die_bottom + $to * ($die_top - $die_bottom) / 3.0}]
    }
    set boxes 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            continue
        }
        foreach box [$bpin getBoxes] {
            incr boxes
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_signal_level} {
                lappend high_layer "$name [$layer getName]"
            }
            switch $edge {
                north { set on [expr {[$box yMax] >= $die_top - $reach}]; set start [$box xMin]; set stop [$box xMax] }
                south { set on [expr {[$box yMin] <= $die_bottom + $reach}]; set start [$box xMin]; set stop [$box xMax] }
                west { set on [expr {[$box xMin] <= $die_left + $reach}]; set start [$box yMin]; set stop [$box yMax] }
                east { set on [expr {[$box xMax] >= $die_right - $reach}]; set start [$box yMin]; set stop [$box yMax] }
            }
            if {!$on || $start < $low || $stop > $high} {
                lappend misplaced [format "%s (%s, %.2f to %.2f um along it, allowed %.2f to %.2f)" $name $edge \
                    [um $start] [um $stop] [um $low] [um $high]]
            }
        }
    }
    if {!$boxes} {
        lappend unplaced $name
    }
}
set miscounted {}
foreach {pattern edge from to bits} $pin_rules {
    set count [expr {[dict exists $found $pattern] ? [dict get $found $pattern] : 0}]
    if {$count != $bits} {
        lappend miscounted "$pattern $count of $bits"
    }
}
set pin_faults {}
foreach {label list} [list misplaced $misplaced unplaced $unplaced "not in the port table" $unmatched \
                          "wrong bit count" $miscounted] {
    if {[llength $list]} {
        lappend pin_faults "$label ([llength $list]): [join [lrange $list 0 9] {, }]"
    }
}
result pin_sides [expr {![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? [join $pin_faults {; }] : "[tcl::mathop::+ {*}[dict values $found]] ports on their edges and in their stretches, link pins in the middle third"}]

# routing layers
# The flow's settings and the pins are held to M7 here. The wires of a routed database are left
# to the sign-off routing check, whose locked top layer is M7.
set layer_ok 1
set settings {}
foreach {file pattern} {
    flow/setup.tcl {set_routing_layers -signal M\d+-M(\d+)}
    flow/detail_route.tcl {-top_routing_layer M(\d+)}
} {
    set handle [open $file]
    set matches [regexp -all -inline -- $pattern [read $handle]]
    close $handle
    if {![llength $matches]} {
        set layer_ok 0
        lappend settings "$file: no setting"
    }
    foreach {match level} $matches {
        lappend settings "$file: M$level"
        if {$level != 7} {
            set layer_ok 0
        }
    }
}
result routing_layers [expr {$layer_ok && ![llength $high_layer]}] \
    "flow settings [join $settings {, }]; pins above M7: [llength $high_layer][expr {[llength $high_layer] ? " ([lrange $high_layer 0 9])" : ""}]"

# A routed stage without a single signal wire was read from the wrong file.
if {$stage eq "routed"} {
    set routed_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed_nets
        }
    }
    result routed_input [expr {$routed_nets > 0}] "$routed_nets signal nets with wires"
}

# scan
result scan_flops [expr {$flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $flops plain flops left"
if {$stage in {stitched routed}} {
    # Repair puts buffers and inverter pairs into the chains, so each net is followed through
    # buffers and inverters to the scan inputs and gates that it reaches without inversion.
    proc chain_loads {net} {
        set found {}
        set front [list $net 0]
        for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
            set next {}
            foreach {current inverted} $front {
                foreach iterm [$current getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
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

    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net [$bterm getNet]
        set length 0
        set end ""
        set seen {}
        while {$net ne "NULL"} {
            set next "NULL"
            set inputs 0
            foreach load [chain_loads $net] {
                if {[string match *BTerm* $load]} {
                    continue
                }
                set inst [$load getInst]
                set pin [[$load getMTerm] getName]
                if {$pin eq "SI" && [$inst getName] ni $seen} {
                    lappend seen [$inst getName]
                    incr length
                    incr inputs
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
                set end "a branch"
                break
            }
            set net $next
        }
        lappend chains $chain [list $length $end]
    }
    set long {}
    set empty {}
    set open {}
    foreach {chain figures} $chains {
        lassign $figures length end
        if {$length > 800} {
            lappend long "$chain ($length)"
        }
        if {$length == 0} {
            lappend empty $chain
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend open "$chain ([expr {$end eq "" ? "no scan_out" : $end}])"
        }
    }
    set lengths [lmap {chain figures} $chains { lindex $figures 0 }]
    set chained [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
    set chain_faults {}
    foreach {label list} [list "over 800 flops" $long empty $empty "not ending on their own scan_out" $open] {
        if {[llength $list]} {
            lappend chain_faults "$label: $list"
        }
    }
    if {$chained != $scan_flops} {
        lappend chain_faults "[expr {$scan_flops - $chained}] scan flops in no chain"
    }
    set range [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "no"}]
    result chains [expr {[llength $chains] == 64 && ![llength $chain_faults]}] \
        "[expr {[llength $chains] / 2}] chains of $range flops, $chained flops in all[expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]"
} else {
    puts "note  chains: judged at the stitched and routed stages only"
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
