read_db $::env(FINAL_DB)

# abstract
# Every layer that the block uses is blocked over the whole die, as in the kit's SRAM views.
# The block routes on M1 to M7 and has its supply straps on M8 and M9, so nothing of the top
# passes over it.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# netlist with the physical cells and supply connections, for the top's LVS
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)

# pin order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side_order {north east south west}
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set edges {}
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[llength $edges] != 1} {
                error "pin order: $name has a shape on [llength $edges] die edges"
            }
            set side [lindex $edges 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set along [expr {$side in {north south} ? $x : $y}]
            lappend rows [list [lsearch $side_order $side] $along $side $name [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] $x $y]
        }
    }
    if {$shapes == 0} {
        error "pin order: $name has no pin shape"
    }
}

# edges in the order north, east, south and west, each from its west or south end
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

set out [open $::env(PINS) w]
puts $out "port,direction,side,layer,x_um,y_um"
foreach row $rows {
    lassign $row rank along side name direction layer x y
    puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer $x $y]
}
close $out
puts "pin order: [llength $rows] pins"
