# The SRAMs' address and mask pins held to 0.5 ns from floorplan on, as the
# routed repair holds them: layout run 17's first attempt
set sram_pins_late 0
