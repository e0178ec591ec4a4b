# ============================================================================
# picture.tcl
# Layout picture of a placed or routed level (PICTURE_DEF names the DEF)
# ============================================================================

source flow/settings.tcl
source flow/$level/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $picture_def

# Whole die at 0.2 um a pixel, below which the viewer stops drawing cells
set die    [[ord::get_db_block] getDieArea]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $picture_scale -area "0 0 $width $height" $picture_file
exit
