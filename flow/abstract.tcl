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
if {$corner != "ss"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# The cover of each occupied layer reaches 23 nm past the outline, where the
# rails end, and so hides the edge pins from any wire coming from outside.
# The cover is therefore clipped to the outline, and only the shapes that
# really cross it are added back from a shape-level abstract.
set cover_lef  $build_dir/abstract_cover.lef
set shapes_lef $build_dir/abstract_shapes.lef
write_abstract_lef -bloat_occupied_layers $cover_lef
write_abstract_lef $shapes_lef

proc lef_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

proc obs_rects {lines} {
  set rects {}
  set inside 0
  foreach line $lines {
    set words [string trim $line " ;\t"]
    if {$words == "OBS"} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^LAYER (\S+)$} $words -> layer]} {
      continue
    }
    if {[regexp {^RECT +(\S+) +(\S+) +(\S+) +(\S+)$} $words -> x1 y1 x2 y2]} {
      lappend rects [list $layer $x1 $y1 $x2 $y2]
      continue
    }
    if {$words == "END"} {
      return $rects
    }
    error "abstract OBS line not understood: $line"
  }
  error "abstract without an OBS section"
}

set cover_lines [lef_lines $cover_lef]
set size_line   [lsearch -inline -regexp $cover_lines {^ *SIZE }]
if {![regexp {SIZE +(\S+) +BY +(\S+)} $size_line -> width height]} {
  error "abstract without a SIZE line"
}

# Cover clipped to the outline
set layers {}
set kept   {}
foreach rect [obs_rects $cover_lines] {
  lassign $rect layer x1 y1 x2 y2
  if {$layer ni $layers} {
    lappend layers $layer
  }
  dict lappend kept $layer [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
                                 [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
}

# Shapes beyond the outline
set outside 0
foreach rect [obs_rects [lef_lines $shapes_lef]] {
  lassign $rect layer x1 y1 x2 y2
  set pieces [list \
    [list $x1 $y1 $x2 [expr {min($y2, 0)}]] \
    [list $x1 [expr {max($y1, $height)}] $x2 $y2] \
    [list $x1 [expr {max($y1, 0)}] [expr {min($x2, 0)}] [expr {min($y2, $height)}]] \
    [list [expr {max($x1, $width)}] [expr {max($y1, 0)}] $x2 [expr {min($y2, $height)}]]]
  foreach piece $pieces {
    lassign $piece px1 py1 px2 py2
    if {$px2 > $px1 && $py2 > $py1} {
      if {$layer ni $layers} {
        lappend layers $layer
      }
      dict lappend kept $layer $piece
      incr outside
    }
  }
}

# Rewritten OBS section
set target [open $build_dir/$level.lef w]
set inside 0
foreach line $cover_lines {
  set words [string trim $line " ;\t"]
  if {$words == "OBS"} {
    puts $target $line
    foreach layer $layers {
      puts $target "    LAYER $layer ;"
      foreach box [dict get $kept $layer] {
        puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
    }
    set inside 1
    continue
  }
  if {$inside && $words != "END"} {
    continue
  }
  set inside 0
  puts $target $line
}
close $target
puts "abstract: cover clipped to $width x $height, $outside shapes beyond the outline kept"
