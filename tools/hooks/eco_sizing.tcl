# Setup repair by cell sizes alone, with laypnr's own list of moves.
# Sourced by flow/eco.tcl: only the cells that it leaves free are sized, and
# nothing is buffered, moved or rebuilt.
proc size_for_setup {margin} {
  repair_timing -setup -setup_margin $margin -sequence size -skip_last_gasp
}
