# ============================================================================
# scenes.tcl
# Both modes at the slow and fast corners
# ============================================================================

foreach corner $repair_corners {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc

foreach mode {func shift} {
  foreach corner $repair_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
}

source $rc_script
set_dont_use $dont_use
