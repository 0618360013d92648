set libraries_only 1
source flow/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lef $macro_lef] {
    read_lef $file
}
read_def $::env(DEF)

# the supply straps would hide the macros and cells
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
