# Antenna diodes beside the pins that the ECO left over or near the limit

source [file join [file dirname [info script]] open.tcl]

read_db $build/7_eco.odb
mhd_set_rc
set block [ord::get_db_block]
file mkdir $build/reports

# The margin under each cumulative limit, in ratio units
# check_antennas leaves out the gate's own cell pin on Metal1, which the
# kit's deck counts: the largest such term in the cell library is 5.3
# (sg13g2_sdfbbp_1 SET_B, pin area over gate area in the cell LEF), and
# 3.9 for the hold cells' input. On mhd, four gates that check_antennas
# read at 197.1 to 199.98 read 200.7 to 201.7 in the kit's deck.
set ::antenna_margin 10.0

# List the pins over or within the margin of a cumulative metal limit, as
# net and pin names without escapes, and count those over the limit
proc violating_pins {report} {
  check_antennas -verbose -report_file $report
  set file [open $report]
  set pins {}
  set over [dict create]
  set net_name ""
  set pin_name ""
  set layer ""
  set cumulative ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net_name [string map {\\ {}} $name]
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin_name [string map {\\ {}} $name]
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
      set cumulative ""
    } elseif {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set cumulative $value
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {$cumulative ne "" && $required > 0 && [string match *Metal* $layer]
          && $cumulative >= $required - $::antenna_margin && $pin_name ne ""} {
        if {[lsearch -exact $pins [list $net_name $pin_name]] < 0} {
          lappend pins [list $net_name $pin_name]
        }
        puts "antenna: $pin_name on $net_name, $layer cumulative ratio $cumulative against $required"
        if {$cumulative >= $required} {
          dict set over $pin_name 1
        }
      }
      set cumulative ""
    }
  }
  close $file
  set ::antenna_over [dict size $over]
  return $pins
}

# Leave a clean database as the ECO wrote it
set pins [violating_pins $build/reports/7_eco_antenna_pins.rpt]
if {[llength $pins] == 0} {
  puts "antenna: no pin over or within $::antenna_margin of the limit, 7_eco kept"
  exit
}

set clock_layers [expr {[info exists ::env(MHD_CLOCK_LAYERS)] ? $::env(MHD_CLOCK_LAYERS) : "Metal2-Metal5"}]
set_routing_layers -signal Metal2-TopMetal1 -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0

# Add a diode beside each pin over the limit, then route its net again
# repair_antennas places its diode where the router then leaves the long
# segment in front of the gate (mhd4, bist_port_bm[3]), so each diode here
# goes beside the gate's own cell. A net that is routed again can put
# another of its gates over the limit, so this runs up to three rounds.
for {set round 0} {$round < 3 && [llength $pins]} {incr round} {
  puts "antenna: round $round, [llength $pins] pins over or within $::antenna_margin of the limit: $pins"
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
  }
  remove_fillers
  global_route -start_incremental

  set added [dict create]
  foreach pin $pins {
    lassign $pin net_name pin_name
    set cell_name [file dirname $pin_name]
    if {![dict exists $instances $cell_name] || ![dict exists $nets $net_name]} {
      error "antenna: no cell $cell_name or net $net_name in the database"
    }
    set cell [dict get $instances $cell_name]
    set net [dict get $nets $net_name]
    while {[$block findInst antenna_eco_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master antenna_eco_$index]
    lassign [$cell getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set added [$diode getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "antenna: [$diode getName] beside $pin_name on $net_name"
  }

  # Legalize the diodes alone
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement

  global_route -end_incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
  file delete $build/reports/7_eco_drc.rpt
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -output_maze $build/reports/7_eco_maze.log \
    -droute_end_iter 64 -verbose 1
  set pins [violating_pins $build/reports/7_eco_antennas.rpt]
}
set left $::antenna_over
puts "antenna: $left pins over the limit and [llength $pins] over or within $::antenna_margin of it after the diodes"
global_connect

# Write the database, its netlists and its extraction again
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/7_eco.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/7_eco_pg.v
mhd_extract 7_eco

set markers 0
if {[file exists $build/reports/7_eco_drc.rpt]} {
  set file [open $build/reports/7_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "antenna: $markers router violations"
if {$markers > 0 || $left > 0} {
  error "antenna: $left antenna pins and $markers router violations left"
}
