# ===========================================================================
# clock.tcl  Step tile clock tree hooks
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
clock_prepare

# Each SRAM clock pin is 25 fF. Hung straight on a leaf net after the tree,
# the leaf's sinks and the SRAM pins saw clock slews of 121.5 ps against the
# 60 ps limit (ppe_tile-route-4). Here every SRAM's clock pins get a clock
# buffer of their own, placed beside them and driven from the leaf net that
# the pins were given, before the stage's repair and legalization. The
# buffers are made in odb: insert_buffer stops on EST-0104 (inconsistent
# parasitics state) once the stage has estimated parasitics.
rename clock_attach_srams clock_attach_srams_leaf
proc clock_attach_srams { } {
  clock_attach_srams_leaf
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry $::clock_sram_pins {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set pins {}
    foreach other [$inst getITerms] {
      if { [[$other getMTerm] getName] in {clk wclk rclk} && [$other getNet] eq $net } {
        lappend pins $other
      }
    }
    # An SRAM whose pins share a net is buffered once
    if { [lindex $pins 0] ne $iterm } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set name clock_sram_buf_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $buffer setLocation [expr { int($x - 3.0 * $dbu) }] $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach load $pins {
      $load disconnect
      $load connect $out
    }
    incr count
  }
  utl::info FLW 962 "clock: $count SRAM clock buffers"
}
