# Layout picture from a DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# Supply nets hidden, so that the cells and signal wires show
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE)
