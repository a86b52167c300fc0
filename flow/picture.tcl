# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of the placed or routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $flow_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]

# Supply nets hide the cells, so the picture leaves them out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1200 [file normalize $flow_dir/$stage.png]
