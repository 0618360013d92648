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
