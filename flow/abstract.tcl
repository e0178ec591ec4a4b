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

# Pin access notches: on its own layer the cover stops at the layer's
# minimum spacing beside each pin on the north and south edges, from the
# pin's inner end to the edge, so that a wire from outside can land on the
# pin without touching the cover. Inside the block no other net comes
# nearer to a pin than that spacing, since the block's own route is free of
# spacing faults. With the full cover the top's router marked a spacing
# fault beside one such pin of each slice; notches beside the pins on the
# east and west edges (M4) gave 314 markers of their own, since wires along
# M4 run longer beside the notch walls, so those pins keep the full cover.
proc cut_rect {box hole} {
  lassign $box x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set my1 [expr {max($y1, $hy1)}]
  set my2 [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} { lappend pieces [list $x1 $my1 $hx1 $my2] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $my1 $x2 $my2] }
  return $pieces
}

set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set notches 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {![dict exists $kept $layer]} {
        continue
      }
      set space [expr {[[$pin_box getTechLayer] getSpacing] / double($dbu)}]
      set px1 [expr {[$pin_box xMin] / double($dbu)}]
      set py1 [expr {[$pin_box yMin] / double($dbu)}]
      set px2 [expr {[$pin_box xMax] / double($dbu)}]
      set py2 [expr {[$pin_box yMax] / double($dbu)}]
      set touch 0.0005
      if {$py2 >= $height - $touch} {
        set hole [list [expr {$px1 - $space}] $py1 [expr {$px2 + $space}] $height]
      } elseif {$py1 <= $touch} {
        set hole [list [expr {$px1 - $space}] 0.0 [expr {$px2 + $space}] $py2]
      } elseif {$px1 <= $touch || $px2 >= $width - $touch} {
        continue
      } else {
        error "pin [$bterm getName] does not touch the outline"
      }
      set boxes {}
      foreach box [dict get $kept $layer] {
        lappend boxes {*}[cut_rect $box $hole]
      }
      dict set kept $layer $boxes
      incr notches
    }
  }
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
puts "abstract: cover clipped to $width x $height, $notches pin notches, $outside shapes beyond the outline kept"
