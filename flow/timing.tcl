# ============================================================================
# timing.tcl
# Liberty, constraints and wire values of a level
# ============================================================================

foreach lib [concat $cell_libs $macro_libs $block_libs] {
  read_liberty $lib
}
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use
