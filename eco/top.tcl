# ============================================================================
# top.tcl
# Base top's routed layout on the ECO walker's abstract
# ============================================================================

source flow/settings.tcl
source flow/$level/settings.tcl

# The walker's abstract is the ECO's, every other view the base top's.
set eco_walker_lef $::env(ECO_WALKER_LEF)
set block_lefs [lmap lef $block_lefs {expr {[string match */repl_walker.lef $lef] ? $eco_walker_lef : $lef}}]
if {$eco_walker_lef ni $block_lefs} {
  error "no walker abstract among the top's block views: $block_lefs"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $build_dir/6_final.def

# Every pin of the walker instance must find its wire in the routed top.
set block [ord::get_db_block]
set walker [$block findInst u_walker]
if {$walker == "NULL"} {
  error "the top has no u_walker instance"
}
set open 0
foreach iterm [$walker getITerms] {
  if {[$iterm getNet] == "NULL" && [[$iterm getMTerm] getSigType] == "SIGNAL"} {
    puts "walker pin [[$iterm getMTerm] getName] has no net"
    incr open
  }
}
puts "ECO top: [llength [$walker getITerms]] walker pins, $open without a net"

write_def $::env(ECO_TOP_DEF)
exit
