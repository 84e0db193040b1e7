# Session of a speed grade
#
# A speed grade runs the released scripts unchanged, so that the released
# blocks keep their stage keys, and reads its own files in place of the
# released ones of the same name: constraints/<grade>/ for constraints/, and
# tests/<grade>/ for tests/views/. Each file that a script reads by source,
# read_sdc, read_verilog or open goes through grade_path, and each one taken
# from the grade's folders is named in the log. MHD_SCRIPT is the script to
# run, MHD_DESIGN the grade.

set grade_root [file normalize [file join [file dirname [info script]] .. ..]]
set grade_name $::env(MHD_DESIGN)
set grade_folders [list \
  [file join $grade_root constraints] [file join $grade_root constraints $grade_name] \
  [file join $grade_root tests views] [file join $grade_root tests $grade_name]]
foreach {released own} $grade_folders {
  if {![file isdirectory $own]} {
    error "grade: $grade_name has no folder $own"
  }
}

proc grade_path {path} {
  set full [file normalize $path]
  foreach {released own} $::grade_folders {
    if {[file dirname $full] eq $released && [file exists [file join $own [file tail $full]]]} {
      set mapped [file join $own [file tail $full]]
      puts "grade: $::grade_name reads [string range $mapped [string length $::grade_root/] end]"
      return $mapped
    }
  }
  return $path
}

foreach command {source read_sdc read_verilog} {
  if {[llength [info commands $command]]} {
    rename $command grade_released_$command
    proc $command {args} [string map [list @ $command] {
      if {[llength $args]} {
        lset args end [grade_path [lindex $args end]]
      }
      uplevel 1 [list grade_released_@ {*}$args]
    }]
  }
}
rename open grade_released_open
proc open {path args} {
  if {![llength $args] || [string match r* [lindex $args 0]]} {
    set path [grade_path $path]
  }
  return [grade_released_open $path {*}$args]
}

puts "grade: $grade_name runs $::env(MHD_SCRIPT)"
source $::env(MHD_SCRIPT)
