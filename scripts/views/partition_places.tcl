# ===========================================================================
# partition_places.tcl  Places and orientations of the partitions at the top
# ===========================================================================

# Run in OpenROAD with ODB_FILE (a top-level database) and PLACES_FILE in
# the environment. Writes one line for each instance of ppe_tile and
# ppe_solver: name, master, x and y of its origin (database units) and its
# orientation, sorted by name. scripts/views/same_places.py compares two
# such files. Exits 1 when an input is missing or no partition is found.

foreach name {ODB_FILE PLACES_FILE} {
  if { ![info exists ::env($name)] } {
    puts "FAIL  partition places: $name is not set"
    exit 1
  }
}
if { ![file readable $::env(ODB_FILE)] } {
  puts "FAIL  partition places: cannot read $::env(ODB_FILE)"
  exit 1
}
read_db $::env(ODB_FILE)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {ppe_tile ppe_solver} } {
    continue
  }
  lassign [$inst getOrigin] x y
  lappend lines [format "%s %s %d %d %s %s" [$inst getName] $master $x $y \
    [$inst getOrient] [$inst getPlacementStatus]]
}
if { [llength $lines] == 0 } {
  puts "FAIL  partition places: no instance of ppe_tile or ppe_solver in $::env(ODB_FILE)"
  exit 1
}
set channel [open $::env(PLACES_FILE) w]
puts $channel [join [lsort $lines] "\n"]
close $channel
puts "INFO  partition places: [llength $lines] partitions written to $::env(PLACES_FILE)"
