# ===========================================================================
# clock.tcl  Top level clock tree hooks
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
source $::env(PROJECT_ROOT)/flow/ppe_top/trunk.tcl
clock_prepare

# The tree builder builds the trees below the region taps and the clock
# gates only (trunk.tcl); the trunk from the clock port to them is built
# and balanced after it, in clock_post.tcl. The net names are passed as one
# plain string: as a Tcl list, names with brackets come in braces, which the
# tree builder does not find (CTS-0056).
trunk_split
set ::env(POST_CTS_TCL) $::env(PROJECT_ROOT)/flow/ppe_top/clock_post.tcl
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [concat $::trunk_tap_nets $::trunk_gated_nets] " "]]

# The engine legalizes the tree right after building it with the stock
# reach, and cells that the tree builder leaves over the tile row then have
# no row within it. Every legalization of this stage takes the level's own
# reach, and cells standing in a tap fence, or between one and the die
# edge, join its group first.
source $::env(PROJECT_ROOT)/flow/ppe_top/fences.tcl
rename detailed_placement clock_legalize_stock
proc detailed_placement { args } {
  fences_adopt_edge
  clock_legalize_stock {*}$::env(DETAIL_PLACEMENT_ARGS) {*}$args
}

# Each block buffer's clock pins get a clock buffer of their own beside
# them, driven from the leaf net that the pins are given, as in the tile
# (flow/ppe_tile/clock.tcl), where SRAM clock pins on leaf nets broke the
# clock slew limit. The buffers are made in odb: insert_buffer stops on
# EST-0104 (inconsistent parasitics state) once the stage has estimated
# parasitics.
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
    if { [lindex $pins 0] ne $iterm } {
      continue
    }
    # Beside the SRAM's edge that holds the pin (the block buffers are
    # mirrored to face each other)
    lassign [$iterm getAvgXY] ok x y
    set box [$inst getBBox]
    set side [expr { $x - [$box xMin] < [$box xMax] - $x ? -3.0 : 3.0 }]
    set name clock_sram_buf_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $buffer setLocation [expr { int($x + $side * $dbu) }] $y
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
