# scan replacement, after the floorplan
# Every DFFHQN becomes the SDFH of the same drive and flavor, which has only QN, so a chain inverts
# at each flop. Until the chains are stitched, SI reads the flop's own QN, which adds no load to
# any other net and no path between flops.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set replaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL" || $scan_master eq ""} {
            error "scan: no scan flop for [$master getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect [dict get $nets QN]
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus $status
        incr replaced
    }

    # clock gates
    set gates 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_pin [$inst findITerm SE]
        set net [$test_pin getNet]
        if {$net eq $scan_enable} {
            continue
        }
        if {$net ne "NULL"} {
            lappend ties $net
        }
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr gates
    }

    # tie cells left without a load
    set removed 0
    foreach net [lsort -unique $ties] {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
                incr removed
            }
            odb::dbNet_destroy $net
        }
    }
    puts "scan: $replaced flops replaced, $gates clock gate test inputs joined to scan_en, $removed tie cells removed"
}

# stitching by location, after global placement

# The position of a point along a Hilbert curve over a grid of 2^order cells a side, so that
# flops that follow each other on the curve also lie near each other on the die.
proc hilbert_index {order x y} {
    set index 0
    for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
        set right [expr {($x & $side) > 0}]
        set upper [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $right) ^ $upper)}]
        if {!$upper} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc synchronizer_flop {inst} {
    return [regexp {sync\.stage[12]\$} [string map {\\ {}} [$inst getName]]]
}

# Removes cells whose outputs drive nothing any more, such as the tie and its buffer that held a
# scan output low, and the nets left without pins.
proc remove_dead_drivers {nets} {
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net [lsort -unique $nets] {
            if {[llength [$net getBTerms]]} {
                continue
            }
            set drivers {}
            set loads 0
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend drivers [$pin getInst]
                } else {
                    incr loads
                }
            }
            if {$loads} {
                continue
            }
            foreach inst $drivers {
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
            }
            odb::dbNet_destroy $net
        }
        set nets $next
    }
    return $removed
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Chains 0 to 30 shift on clk_core and chain 31 on clk_fab. Each clock's flops are taken in
# Hilbert order and cut into chains of equal length, so that a chain covers one compact piece of
# the die. The last flop's QN reaches scan_out through an AND with scan_en, so that scan_out stays
# at 0 in func mode.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set die [$block getDieArea]
    set order 10
    set cell [expr {max([$die dx], [$die dy]) / double(1 << $order) + 1}]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set and_master [$db findMaster AND2x2_ASAP7_75t_L]
    set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
    set core [$block getCoreArea]
    set longest 800

    # flops by clock
    set flops [dict create clk_core {} clk_fab {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $flops $clock]} {
            error "scan: [$inst getName] is clocked from '$clock', not from clk_core or clk_fab"
        }
        dict lappend flops $clock $inst
    }

    set chains {}
    foreach {clock first count} {clk_core 0 31 clk_fab 31 1} {
        set pool [dict get $flops $clock]

        # In func mode scan_in has half a period to the first SI, and a flop to the next SI has a
        # whole one, so each chain begins with the free flop nearest its scan_in pin.
        set leads {}
        for {set chain $first} {$chain < $first + $count} {incr chain} {
            set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
            set pin_x [$pin xCenter]
            set pin_y [$pin yCenter]
            set nearest ""
            set best 1e30
            foreach inst $pool {
                if {[synchronizer_flop $inst] || $inst in $leads} {
                    continue
                }
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $inst
                }
            }
            lappend leads $nearest
        }

        set ranked {}
        foreach inst $pool {
            if {$inst ni $leads} {
                lassign [$inst getLocation] x y
                lappend ranked [list [hilbert_index $order [expr {int($x / $cell)}] [expr {int($y / $cell)}]] $inst]
            }
        }
        set sorted [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
        set total [llength $sorted]
        for {set chain 0} {$chain < $count} {incr chain} {
            set begin [expr {$chain * $total / $count}]
            set end [expr {($chain + 1) * $total / $count - 1}]
            set piece [lrange $sorted $begin $end]

            # the piece is entered at its end nearer the lead
            set lead [lindex $leads $chain]
            lassign [$lead getLocation] lead_x lead_y
            lassign [[lindex $piece 0] getLocation] head_x head_y
            lassign [[lindex $piece end] getLocation] tail_x tail_y
            if {abs($tail_x - $lead_x) + abs($tail_y - $lead_y) < abs($head_x - $lead_x) + abs($head_y - $lead_y)} {
                set piece [lreverse $piece]
            }
            set members [concat [list $lead] $piece]

            # synchronizer flops are kept off the last place of the chain
            set position [expr {[llength $members] - 1}]
            for {set swap $position} {$swap > 0 && [synchronizer_flop [lindex $members $swap]]} {incr swap -1} {}
            if {$swap != $position} {
                set held [lindex $members $position]
                lset members $position [lindex $members $swap]
                lset members $swap $held
            }

            lappend chains [expr {$first + $chain}] $members
            if {[llength $members] > $longest} {
                puts "scan: chain [expr {$first + $chain}] on $clock holds [llength $members] flops, over $longest"
            }
        }
    }

    set stale {}
    foreach {chain members} $chains {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $members {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $flop QN]
        }

        # scan_out, after the tie that held it low is taken away
        set port [$block findBTerm "scan_out\[$chain\]"]
        set port_net [$port getNet]
        foreach pin [$port_net getITerms] {
            if {[$pin isOutputSignal]} {
                $pin disconnect
                set input_net [output_net [$pin getInst] [[$pin getMTerm] getName]]
                lappend stale $input_net
            }
        }

        # The gate and the port's buffer stand at the pin. In func mode the gate's output is
        # constant and repair leaves its net alone, so the long wire must be the one from the
        # last flop, which repair buffers.
        set pin_box [$port getBBox]
        set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
        set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
        set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect $gated
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $port_net
        foreach inst [list $gate $buffer] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    set removed [remove_dead_drivers $stale]

    set lengths [lmap {chain members} $chains { llength $members }]
    puts "scan: [llength $lengths] chains stitched, clk_core [llength [dict get $flops clk_core]] flops,\
        clk_fab [llength [dict get $flops clk_fab]] flops, lengths [tcl::mathfunc::min {*}$lengths] to\
        [tcl::mathfunc::max {*}$lengths], $removed cells of the old scan_out ties removed"
}
