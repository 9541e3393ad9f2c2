# Layout picture from a DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
