# ===========================================================================
# repair.tcl  Setup repair and Vt balance after placement
# ===========================================================================

# The engine leaves timing repair to the clock tree stage. Placement is
# judged at the slow corner, so setup is repaired here on ideal clocks, to
# the level's margin for what the tree and routing will take.
set place_margin $::env(PLACE_SETUP_MARGIN)
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $place_margin -repair_tns 100 -skip_last_gasp -verbose

# ---------------------------------------------------------------------------
# Vt balance
# ---------------------------------------------------------------------------
# At most 32% of the cells may be SLVT. Cells with the most slack go back to
# LVT, which has the same footprint, until 30% is left, and only where
# 60 ps of slack remains to absorb the slower cell.
proc vt_cells { } {
  set cells [dict create L {} R {} SL {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^(TAPCELL|FILLER|DECAP)} $name] \
         && [regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base vt] } {
      dict lappend cells $vt [list $inst $base]
    }
  }
  return $cells
}

set vt_limit 0.30
set vt_slack 60.0
set cells [vt_cells]
set total [expr { [llength [dict get $cells L]] + [llength [dict get $cells R]] \
                  + [llength [dict get $cells SL]] }]
set excess [expr { [llength [dict get $cells SL]] - int($vt_limit * $total) }]
if { $excess > 0 } {
  set ranked {}
  foreach entry [dict get $cells SL] {
    lassign $entry inst base
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if { $pin_slack ne "INF" && $pin_slack < $slack } {
        set slack $pin_slack
      }
    }
    if { $slack > $vt_slack } {
      lappend ranked [list $inst $base $slack]
    }
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 2 $ranked] {
    if { $swapped >= $excess } {
      break
    }
    lassign $entry inst base
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if { $master != "NULL" } {
      $inst swapMaster $master
      incr swapped
    }
  }
  utl::info FLW 951 "Vt balance: $swapped of [llength [dict get $cells SL]] SLVT cells to LVT"
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place_margin -repair_tns 100 -skip_last_gasp -skip_vt_swap \
    -skip_crit_vt_swap
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/lib/fences.tcl
if { [info exists ::env(DETAIL_PLACEMENT_ARGS)] } {
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
