# Metal fill for the GDS

source [file join [file dirname [info script]] open.tcl]
read_db $build/7_eco.odb

# Write the fill rules
# Metal1 to Metal5 take squares of 5, 3 or 2 um, 0.6 um apart and 0.5 um
# from other shapes, inside the kit's filler rules (at most 5 um wide, 0.42 um
# from the same metal). The platform's 1.2 um and 1.0 um left Metal2, Metal3
# and Metal5 under the 25% that each 800 um window needs. TopMetal1 keeps the
# platform's 10 x 5 um shapes, and nothing is drawn on TopMetal2.
set layers {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67}
set entries {}
foreach {name number} $layers {
  lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
    "non-opc": {"datatype": 22, "width": [5.0, 3.0, 2.0], "height": [5.0, 3.0, 2.0],
    "space_to_fill": 0.6, "space_to_non_fill": 0.5}}} $name $number $name]
}
lappend entries {"TopMetal1": {"layer": 126, "datatype": 0, "name": "TopMetal1", "space_to_outline": 0,
    "non-opc": {"datatype": 22, "width": [10.0], "height": [5.0], "space_to_fill": 3.0, "space_to_non_fill": 4.9}}}
set rules [open $build/fill.json w]
puts $rules "{\"layers\": {[join $entries ,\n]}, \"outline\": {\"layer\": 39, \"datatype\": 4}}"
close $rules

# Fill and write the DEF that the GDS is streamed from
# The timing database stays without fill.
density_fill -rules $build/fill.json
set fills [llength [[ord::get_db_block] getFills]]
if {$fills == 0} {
  error "fill: no fill shape was placed"
}
puts "fill: $fills fill shapes"
write_def $build/7_eco_fill.def
