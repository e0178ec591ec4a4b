# ============================================================================
# abstract.tcl
# Abstract LEF and one timing view of a partition
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/6_final.odb
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# The view is written from the constraints without their driving cells,
# because the model would add the driver's delay to every arc.
set source [open $func_sdc]
set text   [read $source]
close $source
set view_sdc $build_dir/abstract_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
