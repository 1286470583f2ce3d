# capture registers first, so that the chains are stitched at their final places
set hook_dir [file dirname [info script]]
source $hook_dir/sram_capture.tcl
source $hook_dir/scan_stitch.tcl

# capture registers keep their drive from here on
foreach register $::capture_registers {
  $register setDoNotTouch 1
}

# spare cells at their planned places, held from here on
source $hook_dir/spares.tcl

# reset trees from the placed loads, spare flip-flops included, ahead of the repair of the placement
source $hook_dir/reset_tree.tcl
