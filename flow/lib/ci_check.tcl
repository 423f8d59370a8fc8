# ===========================================================================
# ci_check.tcl  Constraints, macros and supplies after global placement
# ===========================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. A check that cannot run fails.

set failures 0

proc verdict { name ok detail } {
  if { $ok } {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

foreach name {ODB_FILE SDC_FILE} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL  input                  $name is not set or not readable"
    exit 1
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The project's own SDC is read again, because the engine's copy keeps only
# what matched. Every warning or error of the timer while reading it counts.
utl::teeStringBegin
set read_failed [catch { read_sdc $::env(SDC_FILE) } message]
set sdc_log [utl::teeStringEnd]
set sdc_issues [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
verdict sdc-objects [expr { !$read_failed && [llength $sdc_issues] == 0 }] \
  "[file tail $::env(SDC_FILE)] [expr { $read_failed ? $message : {} }] [lrange $sdc_issues 0 2]"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
set unconstrained 0
set unclocked 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> unconstrained
regexp {There (?:is|are) (\d+) unclocked register} $setup_log -> unclocked
verdict endpoints [expr { $unconstrained == 0 && $unclocked == 0 }] \
  "$unconstrained unconstrained endpoints, $unclocked unclocked registers"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# R0 or MY only, fixed, inside the core, apart, and every signal pin on a
# routing track of its layer.
set core [$block getCoreArea]
set bad {}
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getOrient] ni {R0 MY} } {
    lappend bad "$name [$inst getOrient]"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend bad "$name [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend bad "$name outside the core"
  }
  foreach other [$block getInsts] {
    if { $other ne $inst && [[$other getMaster] isBlock] } {
      set o [$other getBBox]
      if { [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] \
           && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax] } {
        lappend bad "$name overlaps [$other getName]"
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL" } {
      continue
    }
    set shapes [$iterm getGeometries]
    if { [llength $shapes] == 0 } {
      continue
    }
    lassign [lindex $shapes 0] layer shape
    set grid [$block findTrackGrid $layer]
    if { $grid == "NULL" } {
      lappend bad "$name no tracks on [$layer getName]"
      continue
    }
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set center [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
      set tracks [$grid getGridY]
    } else {
      set center [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
      set tracks [$grid getGridX]
    }
    if { [lsearch -exact -integer -sorted $tracks $center] < 0 } {
      lappend bad "$name/[[$iterm getMTerm] getName] off track"
    }
  }
}
verdict macros [expr { [llength $bad] == 0 }] "$macros macros [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply-pins [expr { [llength $bad] == 0 }] \
  "every supply pin on a net of its kind [lrange $bad 0 3]"

foreach net {VDD VSS} {
  set failed [catch { check_power_grid -net $net -floorplanning } message]
  verdict grid-$net [expr { !$failed }] "connected to its pins [expr { $failed ? $message : {} }]"
}

puts ""
if { $failures > 0 } {
  puts "ci_check: $failures checks failed"
  exit 1
}
puts "ci_check: all checks passed"
exit 0
