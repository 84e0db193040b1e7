# Top of a speed grade for synthesis

# Make the four-bin mhd the top under the grade's name, as mhd4_top.tcl does
# for mhd4: the grade's top file is the same wrapper under another name, so
# its netlist is mhd4's under that name.
set top $::env(DESIGN_NAME)
set listing [yosys tee -q -s result.string ls]
set core "mhd\$$top.u_mhd"
if {[lsearch -exact $listing $core] < 0} {
  error "grade_top: no module $core in the design"
}
yosys delete $top
yosys rename $core $top

yosys hierarchy -check -top $top
puts "grade_top: mhd at four bins is the top, as $top"
