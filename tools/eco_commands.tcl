# laypnr options the ECO relies on: extraction for timing only, and repair without moving cells

proc extract_wires {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

proc repair_setup_in_place {} {
  repair_timing -setup -skip_cell_moves
}

proc repair_hold_in_place {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves
}
