# Metal fill for the GDS

source [file join [file dirname [info script]] open.tcl]
read_db $build/7_eco.odb

# Fill Metal1 to TopMetal1 to the kit's density rules
# The rules are the platform's without TopMetal2, on which the block draws
# nothing. The timing database stays without fill; only the DEF that the
# GDS is streamed from carries it.
density_fill -rules $build/fill.json
set fills [llength [[ord::get_db_block] getFills]]
if {$fills == 0} {
  error "fill: no fill shape was placed"
}
puts "fill: $fills fill shapes"
write_def $build/7_eco_fill.def
