source flow/setup.tcl
source flow/figures.tcl
source flow/scan.tcl

set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1
read_db $::env(B0_FINAL_DB)
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# B0 margins in both modes
set hold_uncertainty 10
set max_transition 110
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [concat $liberty($corner) $macro_liberty]
}
set_mode func

set repair_design_options {}
set hold_repair_options {}
set setup_repair_options {}
set detail_route_options {}
run_hook eco_c0_settings

set step_times {}
proc step_done {name start} {
    global step_times
    lappend step_times [list $name [expr {[clock seconds] - $start}]]
    puts "eco: $name [expr {[clock seconds] - $start}] s"
}

# B0 as routed, without its fill
# B0's ECO left its frozen cells and nets under dont_touch, which would stop the patch. This stage
# sets its own below.
set start [clock seconds]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set fill 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "eco: $fill fill cells removed"

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# the largest move of a cell of B0 so far, and its name
proc largest_move {b0_cells} {
    set largest 0
    set name ""
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getName]
        if {![dict exists $b0_cells $cell]} {
            continue
        }
        lassign [dict get $b0_cells $cell] - x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {hypot($new_x - $x, $new_y - $y)}]
        if {$distance > $largest} {
            set largest $distance
            set name $cell
        }
    }
    return [list $largest $name]
}

# The legalizer may still move a cell of B0 that gives way further than asked. Each cell of B0
# that has moved by more than 1.5 um goes back to its place in B0, and only the cells that now
# overlap it, and the new cells, are legalized again, three passes at most.
proc restore_far_movers {b0_cells} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set far {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $b0_cells $name]} {
                continue
            }
            lassign [dict get $b0_cells $name] - x y orient
            lassign [$inst getLocation] new_x new_y
            if {hypot($new_x - $x, $new_y - $y) > 1.5 * $dbu} {
                $inst setOrient $orient
                $inst setLocation $x $y
                dict set far $inst 1
            }
        }
        if {![dict size $far]} {
            return
        }
        set boxes [lmap inst [dict keys $far] {
            set box [$inst getBBox]
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        set locked {}
        set freed 0
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set free 0
            if {![dict exists $far $inst]} {
                if {![dict exists $b0_cells [$inst getName]]} {
                    set free 1
                } else {
                    set box [$inst getBBox]
                    foreach other $boxes {
                        lassign $other x0 y0 x1 y1
                        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                            set free 1
                            incr freed
                            break
                        }
                    }
                }
            }
            if {!$free} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "eco: pass $pass, [dict size $far] cells of B0 back to their places, $freed cells of B0 in their way"
        detailed_placement -max_displacement 1
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    error "eco: cells of B0 still moved by more than 1.5 um after three passes"
}

proc cell_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set nets [$inst getName] $pins
    }
    return $nets
}

set b0_cells [cell_places]
set b0_nets [cell_nets]
set b0_instances [dict size $b0_cells]

# frozen objects, as in B0's ECO: clock nets and all their cells, macros and both link stages
set frozen_cells {}
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend frozen_nets $net
        foreach iterm [$net getITerms] {
            lappend frozen_cells [$iterm getInst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend frozen_cells $inst
    } elseif {[regexp {^u_link_pipe\.(data|credit)_stage[12]\\?\[} [$inst getName]]} {
        lappend frozen_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
                lappend frozen_nets [$iterm getNet]
            }
        }
    }
}
set frozen_cells [lsort -unique $frozen_cells]
set frozen_nets [lsort -unique $frozen_nets]
# B0's frozen cells never give way to a repaired neighbour, so that the clock tree keeps its places.
set b0_frozen {}
foreach inst $frozen_cells {
    dict set b0_frozen $inst 1
}
step_done start $start

# functional patch
# The edits come from the comparison of B0's netlist with the synthesized C0 netlist: cells of the
# changed cones, pins moved to their nets, and the cells that lost every load.
set start [clock seconds]
# Names of the netlist keep their brackets bare, where the database escapes them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    return $net
}

# An input port's net reaches the logic of B0 only through the port's input buffer, so a new or
# moved input pin on such a net takes the buffer's output net instead (the sign-off's electrical
# check found 12 address bits read unbuffered when the patch kept the port's net).
proc past_port_buffer {net iterm} {
    if {![$iterm isInputSignal]} {
        return $net
    }
    set input 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set input 1
        }
    }
    if {!$input} {
        return $net
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [string match input* [$inst getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    incr ::past_port_buffers
                    return [$out getNet]
                }
            }
        }
    }
    # scan_en feeds its own buffer tree, and the scan stitch below moves every new SE pin to it
    return $net
}
set past_port_buffers 0

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

set handle [open $::env(ECO_EDITS)]
set edits {}
foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields]} {
        dict lappend edits [lindex $fields 0] [lrange $fields 1 end]
    }
}
close $handle
foreach kind {net cell move remove} {
    if {![dict exists $edits $kind]} {
        dict set edits $kind {}
    }
}

global_route -start_incremental

foreach fields [dict get $edits net] {
    odb::dbNet_create $block [lindex $fields 0]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set new_flops {}
set new_gates {}
set pending_clocks {}
foreach fields [dict get $edits cell] {
    set name [lindex $fields 0]
    set master_name [lindex $fields 1]
    set flop [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]
    if {$flop} {
        set master_name SDFHx${drive}_ASAP7_75t_$flavor
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "eco: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend new_cells $inst
    foreach connection [lrange $fields 2 end] {
        regexp {^([^=]+)=(.*)$} $connection -> pin net_name
        if {[string match clock:* $net_name]} {
            lappend pending_clocks $inst $pin
            continue
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            error "eco: net $net_name of $name/$pin is missing"
        }
        [$inst findITerm $pin] connect [past_port_buffer $net [$inst findITerm $pin]]
    }
    if {$flop} {
        lappend new_flops $inst
        [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    }
    if {[string match ICG* $master_name]} {
        lappend new_gates $inst
    }
}

set moved_pins 0
foreach fields [dict get $edits move] {
    lassign $fields inst_name pin from to
    set inst [find_inst $inst_name]
    set net [find_net $to]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: cannot move $inst_name/$pin to $to"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [past_port_buffer $net $iterm]
    incr moved_pins
}
puts "eco: $past_port_buffers new or moved input pins take an input port's buffered net"

set emptied {}
foreach fields [dict get $edits remove] {
    set inst [find_inst [lindex $fields 0]]
    if {$inst eq "NULL"} {
        error "eco: cannot remove [lindex $fields 0]"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend emptied [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
foreach fields [dict get $edits move] {
    set net [find_net [lindex $fields 2]]
    if {$net ne "NULL"} {
        lappend emptied $net
    }
}
set nets_removed 0
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
puts "eco: [llength $new_cells] cells added ([llength $new_flops] flops, [llength $new_gates] clock gates),\
    [llength [dict get $edits remove]] removed, $moved_pins pins moved, $nets_removed empty nets removed"
step_done patch $start

# first places
# Each new cell starts at the mean of the placed cells on its nets, so that it stands beside its
# fan-in and fan-out. Clock, scan enable and nets of more than 24 pins are left out of the mean,
# unless a cell has no other neighbour.
set start [clock seconds]
set unplaced $new_cells
for {set pass 0} {$pass < 24 && [llength $unplaced]} {incr pass} {
    set left {}
    set fanout_limit [expr {$pass < 20 ? 24 : 100000}]
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} {
                continue
            }
            if {[llength [$net getITerms]] > $fanout_limit || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED"} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        } else {
            lappend left $inst
        }
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells have no placed neighbour, such as [[lindex $unplaced 0] getName]"
}

# clocks
# New flops and clock gates first hang on the nearest ungated net of clk_core that they may take,
# and move by arrival once the patch is routed (below).
# C0's netlist puts each new clock gate and each new ungated flop on clk_core itself, so only nets
# of B0's tree with no clock gate between them and the port may take them: a net behind a gate
# would gate the new sink by that gate's enable.
proc ungated_core_net {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk_core"}]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# The ungated nets of clk_core that a new sink of a unit may take, each at its driver's place: as
# "flop", the nets that clock flops of the unit directly, and as "gate", every ungated net of the
# tree below the port, since a new gate's own delay and net need an earlier point of the tree than
# its unit's leaf nets; the arrival step below keeps a gate within 60 um of its net.
proc clock_candidates {unit} {
    set block [ord::get_db_block]
    set gates {}
    set flops {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set level 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {[unit_of [$inst getName]] eq $unit && [string match SDFH* [[$inst getMaster] getName]]} {
                set level 1
            } elseif {$level == 0 && [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        foreach leaf [[$out getNet] getITerms] {
                            set leaf_inst [$leaf getInst]
                            if {[$leaf isInputSignal] && [unit_of [$leaf_inst getName]] eq $unit
                                    && [string match SDFH* [[$leaf_inst getMaster] getName]]} {
                                set level 2
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || ![ungated_core_net $net]} {
            continue
        }
        lassign [$driver getLocation] x y
        lappend gates [list $x $y $net]
        if {$level == 1} {
            lappend flops [list $x $y $net]
        }
    }
    return [list [lsort -unique $gates] [lsort -unique $flops]]
}

proc nearest_entry {entries x y} {
    set best 1e30
    set found ""
    foreach entry $entries {
        lassign $entry entry_x entry_y
        set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set found $entry
        }
    }
    return $found
}

# Each new clock gate stands at the middle of its flops and drives them as the gates of B0's tree
# are sized, from the SLVT sizes by its load.
foreach gate $new_gates {
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    set xs [lmap sink $sinks { lindex [$sink getLocation] 0 }]
    set ys [lmap sink $sinks { lindex [$sink getLocation] 1 }]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set size [expr {[llength $sinks] <= 4 ? 2 : ([llength $sinks] <= 8 ? 3 : 4)}]
    $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_SL]
}

# Each new flop takes the nearest ungated net of clk_core that clocks flops of its unit, and each
# new gate the nearest such net or net in front of their buffers, that the fewest new loads have
# taken, so that no net of B0's tree slows past its slew limit.
set clock_nets {}
set new_loads {}
foreach {inst pin} $pending_clocks {
    set unit [unit_of [$inst getName]]
    if {![dict exists $clock_nets $unit]} {
        dict set clock_nets $unit [clock_candidates $unit]
    }
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? 0 : 1}]
    lassign [$inst getLocation] x y
    set entry ""
    for {set taken 0} {$entry eq "" && $taken < 4} {incr taken} {
        set open [lmap entry [lindex [dict get $clock_nets $unit] $kind] {
            set net [lindex $entry 2]
            expr {[dict exists $new_loads $net] && [dict get $new_loads $net] > $taken ? [continue] : $entry}
        }]
        set entry [nearest_entry $open $x $y]
    }
    if {$entry eq ""} {
        error "eco: no clock net of unit $unit for [$inst getName]"
    }
    set net [lindex $entry 2]
    [$inst findITerm $pin] connect $net
    dict incr new_loads $net
}
puts "eco: [expr {[llength $pending_clocks] / 2}] new clock loads on [dict size $new_loads] clock nets of B0"

# scan enable from the nearest scan flop, and the new flops into the core chains with room
# The SI pin that a scan net reaches, through the buffer trees and inverter pairs that repair put
# on the flop's output.
proc scan_successor {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                    return $iterm
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

proc chain_of_flops {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < 32} {incr chain} {
        set members {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while {[llength $members] <= 2000} {
            set successor [scan_successor $net]
            if {$successor eq ""} {
                break
            }
            set next [$successor getInst]
            lappend members $next
            set net [[$next findITerm QN] getNet]
        }
        lappend chains $members
    }
    return $chains
}

set chains [chain_of_flops]
set longest 800
set room {}
set chain_index {}
for {set chain 0} {$chain < 31} {incr chain} {
    set members [lindex $chains $chain]
    lappend room [expr {$longest - [llength $members]}]
    foreach member [lrange $members 0 end-1] {
        dict set chain_index $member $chain
    }
}
puts "eco: core chains of [tcl::mathfunc::min {*}[lmap members [lrange $chains 0 30] { llength $members }]] to\
    [tcl::mathfunc::max {*}[lmap members [lrange $chains 0 30] { llength $members }]] flops, [tcl::mathop::+ {*}$room] places free"

# Each new flop follows the nearest flop of a core chain with room, ahead of that flop's successor.
# A link flop is never the flop before or after a new one, since that would change its frozen
# nets. The scan enable comes from the nearest scan flop whose SE net is not frozen and has taken
# the fewest new loads, so that no net of the scan enable tree slows past its slew limit and every
# net that takes a load can still be repaired.
set frozen_set {}
foreach inst $frozen_cells {
    if {[regexp {^u_link_pipe\.(data|credit)_stage[12]\\?\[} [$inst getName]]} {
        dict set frozen_set $inst 1
    }
}
puts "eco: [dict size $frozen_set] link flops kept out of the new flops' chain places"
set frozen_net_set {}
foreach net $frozen_nets {
    dict set frozen_net_set $net 1
}
set places {}
set enables {}
dict for {member chain} $chain_index {
    if {[dict exists $frozen_set $member]} {
        continue
    }
    lappend places [list {*}[$member getLocation] $member $chain]
    set enable [[$member findITerm SE] getNet]
    if {$enable ne "NULL" && ![dict exists $frozen_net_set $enable]} {
        lappend enables [list {*}[$member getLocation] $enable]
    }
}
set new_enable_loads {}
proc scan_enable_net {x y} {
    global enables new_enable_loads
    for {set taken 0} {$taken < 16} {incr taken} {
        set open [lmap entry $enables {
            set net [lindex $entry 2]
            expr {[dict exists $new_enable_loads $net] && [dict get $new_enable_loads $net] > $taken ? [continue] : $entry}
        }]
        set entry [nearest_entry $open $x $y]
        if {$entry ne ""} {
            set net [lindex $entry 2]
            dict incr new_enable_loads $net
            return $net
        }
    }
    error "eco: no scan enable net near $x $y"
}
set stitched 0
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set open [lmap place $places { expr {[lindex $room [lindex $place 3]] > 0 ? $place : [continue]} }]
    while 1 {
        set place [nearest_entry $open $x $y]
        if {$place eq ""} {
            error "eco: no core chain has room for [$flop getName]"
        }
        lassign $place - - after chain
        set successor [scan_successor [[$after findITerm QN] getNet]]
        if {$successor ne "" && ![dict exists $frozen_set [$successor getInst]]} {
            break
        }
        set open [lsearch -all -inline -not -exact $open $place]
    }
    set link [$successor getNet]
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [scan_enable_net $x $y]
    lset room $chain [expr {[lindex $room $chain] - 1}]
    lappend places [list $x $y $flop $chain]
    incr stitched
}
foreach gate $new_gates {
    lassign [$gate getLocation] x y
    set test_pin [$gate findITerm SE]
    $test_pin disconnect
    $test_pin connect [scan_enable_net $x $y]
}
puts "eco: [dict size $new_enable_loads] scan enable nets of B0 take the new flops and gates, at most\
    [tcl::mathfunc::max {*}[dict values $new_enable_loads]] each"
puts "eco: $stitched new flops stitched into the core chains"

# legal places for the new cells; the cells of B0 stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $b0_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement 40
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [largest_move $b0_cells] move mover
puts [format "eco: largest move of a cell of B0 %s: %.3f um (%s)" "after placing the patch" [expr {$move / $dbu}] $mover]
foreach inst [concat $new_flops $new_gates] {
    lappend frozen_cells $inst
}
foreach inst $frozen_cells {
    $inst setDoNotTouch 1
}
foreach net $frozen_nets {
    $net setDoNotTouch 1
}
step_done placement $start

# routes of the patch
proc touched_nets {b0_nets} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        if {![dict exists $b0_nets $name]} {
            foreach {pin net} $pins {
                dict set nets $net 1
            }
        } elseif {$pins ne [dict get $b0_nets $name]} {
            foreach {pin net} [concat $pins [dict get $b0_nets $name]] {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

set start [clock seconds]
set patch_nets [touched_nets $b0_nets]
puts "eco: [destroy_wires $patch_nets] wires of [llength $patch_nets] patched nets destroyed"
global_route -end_incremental
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options -output_drc $stage_dir/patch_drc.rpt {*}$detail_route_options
step_done patch_route $start

# misses in both modes
proc misses {} {
    set result {}
    foreach {mode scenes} {func {ss ff} shift {shift_ss shift_ff}} {
        set slow [lindex $scenes 0]
        set setup [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -scenes $slow]
        set worst_setup [find_timing_paths -path_delay max -group_path_count 1 -scenes $slow]
        set hold {}
        set worst_hold {}
        foreach scene $scenes {
            lappend hold {*}[find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -scenes $scene]
            lappend worst_hold {*}[find_timing_paths -path_delay min -group_path_count 1 -scenes $scene]
        }
        set setup_wns [tcl::mathfunc::min {*}[lmap path $worst_setup { get_property $path slack }]]
        set hold_wns [tcl::mathfunc::min {*}[lmap path $worst_hold { get_property $path slack }]]
        set hold_ends [llength [lsort -unique [lmap path $hold { get_full_name [get_property $path endpoint] }]]]
        dict set result $mode [list [llength $setup] $setup_wns $hold_ends $hold_wns]
    }
    unset_case_analysis [get_ports scan_en]
    dict set result slew [sta::max_slew_violation_count]
    dict set result capacitance [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $result
}

proc say_misses {label result} {
    set lines {}
    foreach mode {func shift} {
        lassign [dict get $result $mode] setup_ends setup_wns hold_ends hold_wns
        lappend lines [format "%-7s %-5s setup WNS %7.1f ps, %5d ends failing; hold WNS %7.1f ps, %5d ends failing" \
            $label $mode $setup_wns $setup_ends $hold_wns $hold_ends]
    }
    lappend lines [format "%-7s pins over the slew limit %d, over the capacitance limit %d" \
        $label [dict get $result slew] [dict get $result capacitance]]
    foreach line $lines {
        puts "eco: $line"
    }
    return $lines
}

# repair on the extracted routes of the patch
set start [clock seconds]
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_options
write_spef $stage_dir/patched.spef
read_spef $stage_dir/patched.spef
set found [say_misses patched [misses]]

set before_repair [cell_places]
set nets_before_repair [cell_nets]
global_route -start_incremental

# clock arrivals of the new sinks
# Hung on the nearest net, a new clock gate's flops arrive up to 60 ps after B0's latest register,
# since the gate's own delay and its unbuffered net come on top of the net's arrival. On the
# extraction of the patch, each new flop on a net of B0 moves to the clock net of its unit within
# 40 um on which it would arrive nearest the mean arrival of the unit's registers in B0, and each
# new clock gate to the ungated net within 60 um on which its latest flop would arrive nearest 8 ps
# after that mean,
# so that the gate's flops spread below it; at most two new loads a net, on nets with slew to spare.
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc mean_arrival {iterms {statistic mean}} {
    set times {}
    foreach iterm $iterms {
        set time [rise_arrival [get_pins [pin_name $iterm]]]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    if {$statistic eq "max"} {
        return [tcl::mathfunc::max {*}$times]
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
# A sink later than the target costs three times as much as one as early, and one later than the
# specification's insertion limit of 300 ps at SS, less 8 ps for the route, is not taken.
proc arrival_error {time target} {
    global latest_register
    if {$time > $latest_register} {
        return 1e9
    }
    return [expr {$time > $target ? 3.0 * ($time - $target) : $target - $time}]
}
set latest_register [expr {300.0 - 8.0}]
set retimed 0
set retime_lines {}
set unit_targets {}
set unit_candidates {}
foreach {inst pin} $pending_clocks {
    set unit [unit_of [$inst getName]]
    set iterm [$inst findITerm $pin]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {![dict exists $unit_targets $unit]} {
        set flops {}
        foreach other [$block getInsts] {
            if {[unit_of [$other getName]] eq $unit && [dict exists $b0_cells [$other getName]]
                    && [string match SDFH* [[$other getMaster] getName]]} {
                lappend flops [$other findITerm CLK]
            }
        }
        dict set unit_targets $unit [mean_arrival [lrange $flops 0 299]]
        set entries {}
        lassign [clock_candidates $unit] gate_nets flop_nets
        foreach kind {gate flop} nets [list $gate_nets $flop_nets] {
            foreach entry $nets {
                lassign $entry x y net
                set sample [lmap it [$net getITerms] {
                    expr {[$it isInputSignal] && [dict exists $b0_cells [[$it getInst] getName]] ? $it : [continue]}
                }]
                set time [mean_arrival [lrange $sample 0 0]]
                if {$time ne ""} {
                    lappend entries [list $x $y $net $kind $time]
                }
            }
        }
        dict set unit_candidates $unit $entries
    }
    set target [dict get $unit_targets $unit]
    set here [rise_arrival [get_pins [pin_name $iterm]]]
    if {$target eq "" || $here eq ""} {
        continue
    }
    set offset 0.0
    if {$gate} {
        set sinks [lmap it [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]
        set below [mean_arrival $sinks max]
        if {$below eq ""} {
            continue
        }
        set offset [expr {$below - $here}]
        set target [expr {$target + 8.0}]
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_error [arrival_error [expr {$here + $offset}] $target]
    foreach entry [dict get $unit_candidates $unit] {
        lassign $entry net_x net_y net kind time
        if {$kind ne [expr {$gate ? "gate" : "flop"}] || abs($net_x - $x) + abs($net_y - $y) > ($gate ? 60 : 40) * $dbu} {
            continue
        }
        # at most two new loads a net, counting those that the nearest-net step hung on it, and none
        # on a net whose sinks see over 60 ps of slew, so that no net of B0's tree slows past the
        # clock slew limit of 70 ps
        set new_loads 0
        set sample ""
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} {
                continue
            }
            if {![dict exists $b0_cells [[$it getInst] getName]]} {
                if {[$it getInst] ne $inst} {
                    incr new_loads
                }
            } elseif {$sample eq ""} {
                set sample $it
            }
        }
        if {$new_loads >= 2 || $sample eq "" || [get_property [get_pins [pin_name $sample]] slew_max] > 60.0} {
            continue
        }
        set error [arrival_error [expr {$time + $offset}] $target]
        if {$error < $best_error - 2.0} {
            set best $net
            set best_error $error
            set best_time $time
        }
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
        lappend retime_lines [format "%s: %.1f ps to %.1f ps against %.1f ps" [$inst getName] \
            [expr {$here + $offset}] [expr {$best_time + $offset}] $target]
        # the new sink and both clock nets are frozen against repair, and only this step moves them
        set old_net [$iterm getNet]
        foreach object [list $inst $old_net $best] {
            $object setDoNotTouch 0
        }
        $iterm disconnect
        $iterm connect $best
        foreach object [list $inst $old_net $best] {
            $object setDoNotTouch 1
        }
        incr retimed
    }
}
puts "eco: $retimed new clock loads moved to nets nearer their unit's mean arrival"
foreach line $retime_lines {
    puts "eco:   $line"
}
repair_limits $repair_design_options
repair_timing -setup {*}$setup_repair_options
repair_timing -hold {*}$hold_repair_options
repair_limits $repair_design_options
# Cells that the repair added or resized are legalized, and the unchanged cells within 4 um of
# a resized one, other than B0's frozen cells, may give way by 1 um, so that no cell of B0 moves by 2 um or more. The repair
# centres a resized cell on its old place, which moves a much larger cell by half the growth, so
# each resized cell goes back to its old origin first.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name] && [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]} {
        $inst setLocation {*}[lrange [dict get $before_repair $name] 1 2]
    }
}
set grown {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name] || [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]} {
        lappend grown [$inst getLocation]
    }
}
set reach [expr {4 * $dbu}]
set bins {}
foreach place $grown {
    lassign $place x y
    dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $place
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_repair $name]
            || [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[dict exists $b0_frozen $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]
            if {[dict exists $bins $key]} {
                foreach place [dict get $bins $key] {
                    if {abs([lindex $place 0] - $x) < $reach && abs([lindex $place 1] - $y) < $reach} {
                        set near 1
                        break
                    }
                }
            }
        }
    }
    if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
lassign [largest_move $b0_cells] move mover
puts [format "eco: largest move of a cell of B0 %s: %.3f um (%s)" "before legalizing the repair" [expr {$move / $dbu}] $mover]
detailed_placement -max_displacement 1
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
lassign [largest_move $b0_cells] move mover
puts [format "eco: largest move of a cell of B0 %s: %.3f um (%s)" "after legalizing the repair" [expr {$move / $dbu}] $mover]
restore_far_movers $b0_cells
check_placement -verbose
lassign [largest_move $b0_cells] move mover
puts [format "eco: largest move of a cell of B0 %s: %.3f um (%s)" "after restoring far moves" [expr {$move / $dbu}] $mover]
set repair_nets [touched_nets $nets_before_repair]
puts "eco: [destroy_wires $repair_nets] wires of [llength $repair_nets] repaired nets destroyed"
global_route -end_incremental
detailed_route {*}$route_options -output_drc $stage_dir/eco_drc.rpt {*}$detail_route_options
step_done repair $start

# slew and late clock gates on the routed patch
# The detailed route lengthens some of the patch's new nets past the global route's estimate, so
# slew is repaired again on each extraction, and only the nets that this changes are routed, until
# the extraction shows no pin over its limit and no late new clock gate, three rounds at most.
proc limit_misses {} {
    unset_case_analysis [get_ports scan_en]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}
# The repair and its routing lengthen some new clock gates' nets, and the flops of one gate arrived
# up to 301.5 ps at SS on B0's ungated net that the arrival step gave it. A new gate whose latest
# flop arrives after 298 ps moves to the ungated net within 10 um of it on which that flop would
# arrive nearest 290 ps, between 260 and 296 ps, with the gate's own delay and net as extracted and
# 1 ps for the new branch. The net's sinks must see at most 60 ps of slew, and every register below
# it must stay within 298 ps with that 1 ps added. No register of B0 moves to another net.
proc late_gates {} {
    global new_gates
    set late {}
    foreach gate $new_gates {
        set here [rise_arrival [get_pins [pin_name [$gate findITerm CLK]]]]
        set sinks [lmap it [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]
        set latest [mean_arrival $sinks max]
        if {$here eq "" || $latest eq ""} {
            error "eco: no clock arrival at the new clock gate [$gate getName] or its flops"
        }
        if {$latest > 298.0} {
            lappend late [list $gate $here $latest]
        }
    }
    return $late
}

# the latest register clocked through a net, past buffers and clock gates
proc latest_below {net} {
    set latest 0.0
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} {
            continue
        }
        set inst [$it getInst]
        if {[regexp {^(BUF|INV|CLKBUF|HB|ICG)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set latest [expr {max($latest, [latest_below [$out getNet]])}]
                }
            }
        } else {
            set time [rise_arrival [get_pins [pin_name $it]]]
            if {$time ne ""} {
                set latest [expr {max($latest, $time)}]
            }
        }
    }
    return $latest
}

proc move_late_gate {gate here latest} {
    global dbu
    set offset [expr {$latest - $here}]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    lassign [$gate getLocation] x y
    set best ""
    set best_error 1e9
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $old_net || ![ungated_core_net $net]} {
            continue
        }
        set near 0
        set sinks {}
        foreach it [$net getITerms] {
            lassign [[$it getInst] getLocation] pin_x pin_y
            if {abs($pin_x - $x) + abs($pin_y - $y) <= 10 * $dbu} {
                set near 1
            }
            if {[$it isInputSignal]} {
                lappend sinks $it
            }
        }
        if {!$near || ![llength $sinks] || [latest_below $net] + 1.0 > 298.0} {
            continue
        }
        set slew_ok 1
        foreach it $sinks {
            if {[get_property [get_pins [pin_name $it]] slew_max] > 60.0} {
                set slew_ok 0
            }
        }
        set arrival [expr {[mean_arrival $sinks max] + 1.0 + $offset}]
        if {!$slew_ok || $arrival > 296.0 || $arrival < 260.0} {
            continue
        }
        if {abs($arrival - 290.0) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - 290.0)}]
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        puts [format "eco:   %s: latest flop at %.1f ps, no net within 10 um to take it" [$gate getName] $latest]
        return
    }
    foreach object [list $gate $old_net $best] {
        $object setDoNotTouch 0
    }
    $clock_pin disconnect
    $clock_pin connect $best
    foreach object [list $gate $old_net $best] {
        $object setDoNotTouch 1
    }
    puts [format "eco:   %s: latest flop at %.1f ps on %s, %.1f ps on %s" [$gate getName] $latest [$old_net getName] \
        $best_arrival [$best getName]]
}

set start [clock seconds]
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics {*}$extract_options
    write_spef $stage_dir/repaired.spef
    read_spef $stage_dir/repaired.spef
    set over [limit_misses]
    set late [late_gates]
    puts "eco: slew round $round, $over pins over their slew or capacitance limit, [llength $late] new clock gates late"
    if {$over == 0 && ![llength $late]} {
        break
    }
    set before_slew_round [cell_places]
    set nets_before_slew_round [cell_nets]
    global_route -start_incremental
    if {$over > 0} {
        repair_limits $repair_design_options
    }
    foreach entry $late {
        move_late_gate {*}$entry
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_slew_round $name]
                && [lindex [dict get $before_slew_round $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # A cell that this round resizes goes back to its place in B0, or for a new cell to its place
    # before the round, so that two rounds of 1 um never add up to a move of 2 um.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_slew_round $name] && [lindex [dict get $before_slew_round $name] 0] ne [[$inst getMaster] getName]} {
            set origin [expr {[dict exists $b0_cells $name] ? [dict get $b0_cells $name] : [dict get $before_slew_round $name]}]
            $inst setLocation {*}[lrange $origin 1 2]
        }
    }
    detailed_placement -max_displacement 1
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    restore_far_movers $b0_cells
    check_placement -verbose
    lassign [largest_move $b0_cells] move mover
    puts [format "eco: largest move of a cell of B0 %s: %.3f um (%s)" "after legalizing slew round $round" [expr {$move / $dbu}] $mover]
    set slew_nets [touched_nets $nets_before_slew_round]
    puts "eco: [destroy_wires $slew_nets] wires of [llength $slew_nets] nets of slew round $round destroyed"
    global_route -end_incremental
    detailed_route {*}$route_options -output_drc $stage_dir/slew_drc.rpt {*}$detail_route_options
    lappend repair_nets {*}$slew_nets
}
step_done slew $start

# fill
set start [clock seconds]
set fill_cells {}
foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_L DECAPx${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $stage_dir/fill_drc.rpt
set report [open $stage_dir/fill_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $violations router violations after fill, $unrouted unrouted nets"
step_done fill $start

# final views
save_stage $stage_dir/final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/$::env(DESIGN).v

set listing [open $stage_dir/gds_inputs.txt w]
puts $listing "tech $platform/KLayout/asap7.lyt"
foreach file [concat [list $tech_lef] $cell_lef $macro_lef] {
    puts $listing "lef $file"
}
foreach file $cell_gds {
    puts $listing "gds $file"
}
puts $listing "def [file normalize $stage_dir/final.def]"
puts $listing "out [file normalize $::env(GDS)]"
puts $listing "empty fake(ram|regfile)_.*"
close $listing

# the new flops and clock gates, for the frozen table's exceptions and the picture
set out [open $stage_dir/new_sinks.txt w]
foreach inst [concat $new_flops $new_gates] {
    puts $out [$inst getName]
}
close $out

# timing on the final extraction
set start [clock seconds]
extract_parasitics {*}$extract_options
write_spef $stage_dir/$::env(DESIGN).spef
read_spef $stage_dir/$::env(DESIGN).spef
set left [say_misses left [misses]]
write_stage_figures eco $stage_dir/figures.txt
step_done timing $start

report_checks -path_delay max -group_path_count 10 -scenes ss -fields {slew capacitance fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes ff -digits 1 > $stage_dir/hold_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes shift_ff -digits 1 > $stage_dir/hold_paths_shift.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes ss > $stage_dir/electrical.txt
set_case_analysis 0 [get_ports scan_en]

set out [open $stage_dir/figures_shift.txt w]
puts $out "eco: shift mode, setup at ss and hold at ff, ps"
puts $out [format "%-12s %10s %12s %8s %10s %12s %8s" group "setup wns" "setup tns" failing "hold wns" "hold tns" failing]
foreach group [sta::path_group_names] {
    set setup [worst_and_total $group max shift_ss]
    set hold [worst_and_total $group min shift_ff]
    if {![llength $setup] && ![llength $hold]} {
        continue
    }
    lassign [concat [expr {[llength $setup] ? $setup : {0 0 0}}] [expr {[llength $hold] ? $hold : {0 0 0}}]] \
        setup_worst setup_total setup_count hold_worst hold_total hold_count
    puts $out [format "%-12s %10.1f %12.1f %8d %10.1f %12.1f %8d" $group $setup_worst $setup_total $setup_count \
        $hold_worst $hold_total $hold_count]
}
close $out

# what the ECO changed, by kind, against B0's routed cells
set final_cells [cell_places]
set final_nets [cell_nets]
set added {}
set removed {}
set resized {}
set moved {}
set reconnected {}
set largest_move 0.0
dict for {name place} $final_cells {
    if {[regexp {^(FILLER|DECAP)} [lindex $place 0]]} {
        continue
    }
    if {![dict exists $b0_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $b0_cells $name] b0_master b0_x b0_y b0_orient
    lassign $place master x y orient
    if {$master ne $b0_master} {
        lappend resized $name
    }
    if {$x != $b0_x || $y != $b0_y || $orient ne $b0_orient} {
        lappend moved $name
        set largest_move [expr {max($largest_move, hypot($x - $b0_x, $y - $b0_y) / $dbu)}]
    }
    if {[dict get $final_nets $name] ne [dict get $b0_nets $name]} {
        lappend reconnected $name
    }
}
dict for {name place} $b0_cells {
    if {![dict exists $final_cells $name]} {
        lappend removed $name
    }
}
set touched [lsort -unique [concat $added $removed $resized $moved $reconnected]]
set out [open $stage_dir/touched.txt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved reconnected $reconnected] {
    foreach name $names {
        puts $out "$kind $name"
    }
}
close $out
set out [open $stage_dir/figures.txt a]
puts $out ""
puts $out "eco: C0 patch on B0's routed database, at B0's margins (hold uncertainty 10 ps, signal slew 110 ps)"
puts $out "patch cells [llength [dict get $edits cell]] added, [llength [dict get $edits remove]] removed, $moved_pins pins moved"
foreach line $found {
    puts $out $line
}
puts $out [format "changed cells added %d, removed %d, resized %d, moved %d, reconnected %d; touched %d of %d instances (%.2f%%)" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $reconnected] [llength $touched] \
    $b0_instances [expr {100.0 * [llength $touched] / $b0_instances}]]
puts $out [format "changed largest move %.3f um; %d nets rerouted" $largest_move [llength [lsort -unique [concat $patch_nets $repair_nets]]]]
foreach line $left {
    puts $out $line
}
puts $out "router violations $violations"
puts $out "unrouted nets $unrouted"
puts $out "run time [join [lmap step $step_times { format "%s %d s" {*}$step }] {, }]"
close $out
