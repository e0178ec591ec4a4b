# ============================================================================
# session.tcl
# Flat session of the whole hierarchy, one mode and corner
# ============================================================================

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Mode, corner and inputs
# ----------------------------------------------------------------------------

set mode        [need_env FLAT_MODE]
set corner      [need_env FLAT_CORNER]
set sdc_file    [need_file [need_env FLAT_SDC]]
set liberty_dir [need_env FLAT_LIBERTY_DIR]

if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}

# Level, signoff folder and instances at the top
set levels [list \
  p2mp_top    [need_env FLAT_TOP_DIR]    {} \
  lsp_slice   [need_env FLAT_SLICE_DIR]  {u_slice0 u_slice1 u_slice2 u_slice3} \
  repl_walker [need_env FLAT_WALKER_DIR] {u_walker}]

set top_level  p2mp_top
set partitions {lsp_slice repl_walker}

foreach {level folder instances} $levels {
  need_file $folder/layout/final.v
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set cell_lib_files {
  asap7sc7p5t_SEQ_%1$s_%2$s_nldm_220123.lib
  asap7sc7p5t_AO_%1$s_%2$s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%1$s_%2$s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%1$s_%2$s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%1$s_%2$s_nldm_211120.lib.gz
}
set macro_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib]

# The clock arc of each ICG cell is conditioned on ENA or SE, so OpenSTA
# passes no clock edge through a gate whose enable is held at 1 (scan_en in
# shift). A run-time copy of the flop libraries without that condition keeps
# the gated registers clocked.
file mkdir $liberty_dir
set icg_condition {when : "(ENA) + (!ENA * SE)";}

suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach name $cell_lib_files {
    set path [need_file $lib_dir/[format $name $vt $corner]]
    if {[string match *_SEQ_* $name]} {
      set source [open $path r]
      set text   [read $source]
      close $source
      set copy   $liberty_dir/[file tail $path]
      set target [open $copy w]
      puts -nonewline $target [string map [list $icg_condition {}] $text]
      close $target
      set path $copy
    }
    read_liberty $path
  }
}
foreach path $macro_libs {
  read_liberty [need_file $path]
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------

foreach {level folder instances} $levels {
  read_verilog $folder/layout/final.v
}

# Every partition instance must resolve to its netlist, never a black box.
if {[catch {link_design -no_black_boxes $top_level} message]} {
  fail "link of $top_level: $message"
}

foreach {level folder instances} $levels {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      fail "instance $instance of $level is missing in $top_level"
    }
    if {[get_property $cell ref_name] ne $level} {
      fail "instance $instance is [get_property $cell ref_name], not $level"
    }
    if {![get_property $cell is_hierarchical]} {
      fail "instance $instance of $level is not linked to its netlist"
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each partition's own nets by its instance path, then the top nets with
# the partitions' port nets joined onto them by stitch_spef.py
set spef_dir [need_env FLAT_SPEF_DIR]
foreach {level folder instances} $levels {
  foreach instance $instances {
    set spef [need_file $spef_dir/$instance.spef]
    if {[catch {read_spef -path $instance $spef} message]} {
      fail "SPEF $spef: $message"
    }
  }
}
set spef [need_file $spef_dir/top.spef]
if {[catch {read_spef $spef} message]} {
  fail "SPEF $spef: $message"
}

# A driver without parasitics fails the run unless its net has no load,
# as on the unused outputs of adder cells.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded    0
set listing     0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set listing 0
    if {$count > 0} {
      fail "$count drivers are partially annotated"
    }
    continue
  }
  if {!$listing || [string trim $line] eq ""} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {$pin eq ""} {
    fail "unparsed line of the annotation report: $line"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no parasitics, first [lrange $unannotated 0 9]"
}
puts "parasitics: every loaded net annotated, $unloaded drivers without load"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival after the tree.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "SDC $sdc_file: $message"
}

# The SRAM views are typical only, so they get twice the cell derate. The
# top constraints name no SRAM, because only the partitions hold them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

set_propagated_clock [all_clocks]
