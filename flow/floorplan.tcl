source flow/setup.tcl

set stage_dir $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set_dont_use $dont_use
read_constraints func

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
write_unit_counts $stage_dir/units_synthesized.txt

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_space 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die, which is what the top level places, is exactly 3:2. With a 2.16 um margin every even
# row count gives a core width on the site grid, so the row count alone sets the utilization.
set rows [expr {2 * round(sqrt($core_area / 1.5) / (2 * $row_height))}]
set best_rows $rows
foreach candidate [list [expr {$rows - 2}] $rows [expr {$rows + 2}]] {
    set height [expr {$candidate * $row_height}]
    set width [expr {1.5 * ($height + 2 * $core_space) - 2 * $core_space}]
    set best_height [expr {$best_rows * $row_height}]
    set best_width [expr {1.5 * ($best_height + 2 * $core_space) - 2 * $core_space}]
    if {abs($width * $height - $core_area) < abs($best_width * $best_height - $core_area)} {
        set best_rows $candidate
    }
}
set core_height [expr {$best_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_space}]
set die_width [expr {1.5 * $die_height}]
set core_width [expr {$die_width - 2 * $core_space}]
set sites [expr {$core_width / $site_width}]
if {abs($sites - round($sites)) > 1e-6} {
    error "floorplan: a core width of $core_width um is off the site grid"
}
set core_width [expr {round($sites) * $site_width}]
set core_left $core_space
set core_bottom $core_space
set core_right [expr {$core_space + $core_width}]
set core_top [expr {$core_space + $core_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, %d rows, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $best_rows $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# macros by unit
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name -> first second]} {
            lappend found [list [expr {$first eq "" ? 0 : $first}] [expr {$second eq "" ? 0 : $second}] [$inst getName]]
        }
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 $found]]
}

proc macro_size {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

set line_buffers [find_macros fakeram_256x128 {u_line_buffer.*g_sram\[(\d+)\]()}]
set lane_banks [find_macros fakeregfile_128x64 {g_lane\[(\d+)\].*g_bank\[(\d+)\]}]
set pattern_tables [find_macros fakeram_256x64 {u_pattern_table.*g_table\[(\d+)\]()}]
set keypoint_queue [find_macros fakeregfile_64x64 {u_kp_queue().*u_ring_ram()}]
set output_fifo [find_macros fakeregfile_128x64 {u_desc_out().*u_fifo_ram()}]
set lanes [llength [lsort -unique [lmap bank $lane_banks { lindex $bank 0 }]]]
puts "macros: [llength $line_buffers] line buffer, [llength $lane_banks] lane bank, [llength $pattern_tables] pattern table,\
    [llength $keypoint_queue] keypoint queue, [llength $output_fifo] output FIFO; $lanes lanes"
if {[llength $line_buffers] != 15 || [llength $pattern_tables] != 3 || [llength $keypoint_queue] != 1
    || [llength $output_fifo] != 1 || [llength $lane_banks] != 8 * $lanes || $lanes < 1} {
    error "floorplan: the netlist does not hold the planned macros"
}

# The pin channel between the faces of a pair is 6.5 um, and the 1 um halo on each face leaves
# 4.5 um of rows for the buffers and hold cells of both macros.
set channel 6.5
set halo 1.0

lassign [macro_size fakeram_256x128] buffer_width buffer_height
lassign [macro_size fakeregfile_128x64] bank_width bank_height
lassign [macro_size fakeram_256x64] table_width table_height
lassign [macro_size fakeregfile_64x64] queue_width queue_height
set buffer_pair [expr {2 * $buffer_width + $channel}]
set bank_pair [expr {2 * $bank_width + $channel}]

# A macro in MY has its pins on the east face, in R0 on the west face. Its origin goes onto the M4
# track pitch in y, so that its M4 pins meet the tracks, and stays inside the core.
proc put_macro {name x y orientation} {
    global core_left core_bottom core_right core_top
    set pitch 0.048
    set inst [[ord::get_db_block] findInst $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$pitch * round($y / $pitch)}]
    if {$y < $core_bottom} {
        set y [expr {$y + $pitch}]
    } elseif {$y + $height > $core_top} {
        set y [expr {$y - $pitch}]
    }
    if {$x < $core_left - 1e-6 || $x + $width > $core_right + 1e-6} {
        error "floorplan: $name does not fit the core at x $x"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# line buffers, octave 0 along the north edge and octaves 1 to 3 along the south edge
foreach entry $line_buffers {
    lassign $entry index - name
    if {$index < 8} {
        set slot $index
        set y [expr {$core_top - $buffer_height}]
    } else {
        set slot [expr {$index - 8}]
        set y $core_bottom
    }
    set x [expr {$core_left + ($slot / 2) * $buffer_pair}]
    if {$slot % 2} {
        put_macro $name [expr {$x + $buffer_width + $channel}] $y R0
    } else {
        put_macro $name $x $y MY
    }
}
set west_end [expr {$core_left + 4 * $buffer_pair}]

# regions
# The east region starts near two thirds of the core width, on the 10.8 um step of the upper
# straps and at the offset from it that routed clean. The facing pin rows of the lane banks are
# sensitive to where they fall against the straps and tracks: a start 0.65 um further east left
# 400 spacing faults at two faces that the router could not clear.
set east_start [expr {$core_left + 10.8 * floor(2.0 * $core_width / 3.0 / 10.8) + 2.4133}]
if {$east_start < $west_end + $queue_width + 2 * $channel} {
    error "floorplan: the core is too narrow for the link band"
}
set link_centre [expr {($west_end + $east_start) / 2.0}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

# keypoint queue at the centre of the link band
put_macro [lindex $keypoint_queue 0 2] [expr {$link_centre - $queue_width / 2.0}] \
    [expr {$core_middle - $queue_height / 2.0}] MY

# pattern tables at the west side of the east region, pins facing the lanes
# The stacked tables keep a gap of two halos, because a read pin at the edge of one table sits too
# close to the obstruction of the next for the router's M4 spacing.
set table_gap [expr {2 * $halo}]
set table_bottom [expr {$core_middle - 1.5 * $table_height - $table_gap}]
foreach entry $pattern_tables {
    lassign $entry index - name
    put_macro $name $east_start [expr {$table_bottom + (2 - $index) * ($table_height + $table_gap)}] MY
}

# output FIFO at the east edge centre, pins facing west
set fifo_x [expr {$core_right - $bank_width}]
put_macro [lindex $output_fifo 0 2] $fifo_x [expr {$core_middle - $bank_height / 2.0}] R0

# lane bands from north to south, each with its banks in two rows of two facing pairs beside its logic
set band_height [expr {$core_height / $lanes}]
set banks_x [expr {$east_start + $table_width + $channel}]
if {$band_height < 2 * ($bank_height + $halo)} {
    error "floorplan: a lane band of [format %.1f $band_height] um is too low for two rows of banks"
}
if {$banks_x + 2 * $bank_pair + $channel > $fifo_x} {
    error "floorplan: the east region is too narrow for the pattern tables and the lane banks"
}
foreach entry $lane_banks {
    lassign $entry lane bank name
    set band_middle [expr {$core_top - ($lane + 0.5) * $band_height}]
    set row [expr {$bank / 4}]
    set column [expr {$bank % 4}]
    set x [expr {$banks_x + ($column / 2) * $bank_pair}]
    set y [expr {$row == 0 ? $band_middle : $band_middle - $bank_height}]
    if {$column % 2} {
        put_macro $name [expr {$x + $bank_width + $channel}] $y R0
    } else {
        put_macro $name $x $y MY
    }
}

# rows and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# The stock tap insertion gives no tap to rows under 14 um beside a macro, such as those of the pin
# channels, so every row piece without a tap gets one in its middle.
set tap_cell [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_cell} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set has_tap 0
    if {[dict exists $tapped $row_y]} {
        foreach x [dict get $tapped $row_y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {$has_tap} {
        continue
    }
    set site_dbu [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_dbu}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_dbu}]
    set tap [odb::dbInst_create $block $tap_cell TAP_channel_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $row_y
    $tap setPlacementStatus LOCKED
    incr added
}
puts "taps: $added added in row pieces that the stock insertion left without one"

# keep-outs
# A soft blockage over each pin channel keeps logic out of it while repair may still put buffers
# and hold cells there.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set channels 0
foreach first $macros {
    if {[$first getOrient] ne "MY"} {
        continue
    }
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {[$second getOrient] ne "R0" || [$b xMin] < [$a xMax]
            || [$b xMin] - [$a xMax] > 2 * $channel * $dbu
            || [$b yMin] >= [$a yMax] || [$b yMax] <= [$a yMin]} {
            continue
        }
        set blockage [odb::dbBlockage_create $block [$a xMax] [expr {max([$a yMin], [$b yMin])}] \
            [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
        $blockage setSoft
        incr channels
    }
}
puts "keep-outs: $channels pin channels"

# pins
proc port_bits {names} {
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list 0 $port]
            } elseif {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
                lappend bits [list $bit $port]
            }
        }
        if {![llength $bits]} {
            error "floorplan: no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend found [lindex $bit 1]
        }
    }
    return $found
}

# Pins are spread evenly over their stretch of the edge, in bit order, and moved onto the nearest
# free track of their layer.
proc place_edge_pins {ports edge from to} {
    global die_width die_height
    set count [llength $ports]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set layer M5; set location [list $along $die_height] }
            south { set layer M5; set location [list $along 0] }
            west { set layer M4; set location [list 0 $along] }
            east { set layer M4; set location [list $die_width $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set band_bottom [expr {$core_bottom + $buffer_height + $halo}]
set band_top [expr {$core_top - $buffer_height - $halo}]
set band_margin [expr {0.1 * ($band_top - $band_bottom)}]
place_edge_pins [port_bits {pix_tdata pix_tvalid pix_tuser pix_tlast pix_tready}] west \
    [expr {$band_bottom + $band_margin}] [expr {$band_top - $band_margin}]

place_edge_pins [port_bits {desc_tdata desc_tvalid desc_tlast desc_tready}] east \
    [expr {$die_height / 3.0}] [expr {2.0 * $die_height / 3.0}]

set link_from [expr {$west_end + $channel}]
set link_to [expr {$east_start - $channel}]
place_edge_pins [port_bits {link_in_data link_credit_out}] north $link_from $link_to
place_edge_pins [port_bits {link_out_data link_credit_in}] south $link_from $link_to

place_edge_pins [port_bits {clk_core rst_core_n clk_fab rst_fab_n}] south \
    [expr {$link_from - 4 * $channel}] [expr {$link_from - $channel}]

place_edge_pins [port_bits {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
    ahb_hreadyout ahb_hresp ahb_hrdata}] south [expr {2.0 * $die_width / 3.0 + $channel}] [expr {$die_width - $channel}]

place_edge_pins [port_bits {scan_en scan_in scan_out}] south $channel [expr {$die_width / 3.0 - $channel}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else continue
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

# power grid
source flow/pdn.tcl

# scan flops
source flow/scan.tcl
replace_scan_flops

save_stage $stage_dir/floorplan
