# hold padding takes the kit's hold buffers, which the rest of the flow leaves alone with the
# other fractional-drive cells: an HB4xp67 gives about 2.3 times the delay of a BUFx2 at the
# fast corner for under a third of its internal energy a transition and a larger input pin, so a
# chain needs fewer cells and draws less for the same hold time
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}
