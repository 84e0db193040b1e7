# Four-bin top for synthesis

# Make the four-bin mhd the top under the name mhd4
# The wrapper adds nothing but a level of hierarchy, which would put u_mhd in
# front of every instance name that the constraints, the flow and sign-off
# use. Its ports equal mhd's at four bins.
set listing [yosys tee -q -s result.string ls]
set core {mhd$mhd4.u_mhd}
if {[lsearch -exact $listing $core] < 0} {
  error "mhd4_top: no module $core in the design"
}
yosys delete mhd4
yosys rename $core mhd4

yosys hierarchy -check -top mhd4
puts "mhd4_top: mhd at four bins is the top, as mhd4"
