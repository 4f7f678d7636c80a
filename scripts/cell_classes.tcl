# Instance lists of stage databases, one TSV a stage, for cell_classes.py

# CELL_STAGES holds pairs of stage=database; CELL_LIST_DIR receives stage.tsv for each.
set stages [string trim $::env(CELL_STAGES)]
set out_dir $::env(CELL_LIST_DIR)
if {![llength $stages]} {
  puts "cell_classes: CELL_STAGES names no database"
  exit 1
}
file mkdir $out_dir

# A session holds one database, so a list runs one child session a stage.
if {[llength $stages] > 1} {
  foreach pair $stages {
    set ::env(CELL_STAGES) $pair
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] \
        >@ stdout 2>@ stderr} message]} {
      puts "cell_classes: FAIL on $pair: $message"
      exit 1
    }
  }
  exit 0
}

# one stage
if {![regexp {^([A-Za-z0-9_.]+)=(.+)$} $stages -> stage database]} {
  puts "cell_classes: cannot read the pair $stages (stage=database)"
  exit 1
}
if {![file readable $database]} {
  puts "cell_classes: no database $database"
  exit 1
}
suppress_message ORD 2011
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "cell_classes: no design in $database"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

set path [file join $out_dir $stage.tsv]
file delete -force $path
set out [open $path.part w]
puts $out "instance\tmaster\tarea_um2\tstatus"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out [format "%s\t%s\t%.6f\t%s" [$inst getName] [$master getName] $area [$inst getPlacementStatus]]
  incr count
}
close $out
if {$count == 0} {
  puts "cell_classes: $database holds no instances"
  file delete $path.part
  exit 1
}

# renamed only when complete, so that a crash leaves no list behind
file rename -force $path.part $path
puts "cell_classes: $stage, $count instances from $database"
exit 0
