# Layout picture

set build [expr {[info exists ::env(MHD_BUILD)] ? $::env(MHD_BUILD) : "[file dirname [info script]]/../../build/flow"}]
set stage [expr {[info exists ::env(MHD_STAGE)] ? $::env(MHD_STAGE) : "3_place"}]
read_db $build/$stage.odb

# Show cells and macros without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width 640 $build/${stage}_full.png
