# ===========================================================================
# eco_carry.tcl  A closed routed database carried over to new partition views
# ===========================================================================

# Two steps, each a session of its own. The first runs only where a level's
# ECO starts from another build's closed routed database (ECO_BASE_<level>
# in the Makefile): the final top starts from the base top's and reads the
# final tile's views. The second runs there and at every level of
# ECO_REFERENCE_LEVELS (the top, in both revisions).
#
# ECO_STEP abstract, once before the first pass. The database carries the
#   masters of the build that it came from, and a macro's abstract is read
#   from its LEF only when a database is made. Each block master of the
#   database that a LEF of this build (ADDITIONAL_LEFS) also defines is
#   read again from that LEF, every instance takes the new master, and the
#   old one is destroyed. odb keeps a master's obstructions when told to
#   destroy one of them, so the master is replaced whole. Outline and pins
#   must be the same; the stage stops otherwise.
#
# ECO_STEP reference, in each pass between timing and repair. The port
#   delays count from the register nearest the mean clock arrival
#   (constraints/<level>.sdc), which the clock tree stage chose on its own
#   layout and the written constraints keep. The repairs after the tree and
#   other partition views move the arrivals: the final top's constraints
#   kept a reference 16.5 ps before the one that sign-off chose on the
#   finished layout, and the final top missed setup by 9.6 ps at a port
#   where the ECO had read +6.9 ps (ppe_top-final-eco-2); the base top
#   missed hold at FF by 6.4 ps on scan input paths where its ECO had read
#   +4.1 ps (ppe_top-route-7). This session reads the database with no
#   constraints, reads the pass's extracted parasitics, reads the level's
#   constraints once the tree is built, as the clock tree stage does, adds
#   the level's own repair settings (flow/<level>/eco_carry.tcl), and
#   writes them for the repair.

source $::env(SCRIPTS_DIR)/load.tcl

proc carry_fail { message } {
  utl::error FLW 970 "eco_carry: $message"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
proc carry_shapes { boxes } {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

proc carry_pins { master } {
  set pins {}
  foreach term [$master getMTerms] {
    set boxes {}
    foreach mpin [$term getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    lappend pins [list [$term getName] [$term getIoType] [carry_shapes $boxes]]
  }
  return [lsort $pins]
}

proc carry_abstract { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set folder $::env(RESULTS_DIR)/5_eco_abstract
  file delete -force $folder
  file mkdir $folder
  set replaced 0
  foreach lef $::env(ADDITIONAL_LEFS) {
    set names {}
    set channel [open $lef r]
    while { [gets $channel line] >= 0 } {
      if { [regexp {^MACRO\s+(\S+)\s*$} $line -> name] } {
        lappend names $name
      }
    }
    close $channel
    # Cell libraries define no block and stay as they are.
    set blocks [lmap name $names {
      set master [$db findMaster $name]
      expr { $master ne "NULL" && [$master isBlock] ? $name : [continue] }
    }]
    if { [llength $blocks] == 0 } {
      continue
    }
    if { [llength $names] != 1 } {
      carry_fail "$lef defines [llength $names] macros, a macro's LEF one"
    }
    set name [lindex $names 0]
    set old [$db findMaster $name]
    # The library takes the file's name, which no library of the database
    # has yet.
    set copy $folder/carried_$name.lef
    file copy -force $lef $copy
    read_lef -library $copy
    set library [$db findLib carried_$name]
    if { $library eq "NULL" } {
      carry_fail "read_lef made no library carried_$name"
    }
    set new [$library findMaster $name]
    if { [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight] } {
      carry_fail "$name of $lef is [$new getWidth] x [$new getHeight], the database's [$old getWidth] x [$old getHeight]"
    }
    if { [carry_pins $new] ne [carry_pins $old] } {
      carry_fail "$name of $lef has other pins than the database's"
    }
    set before [carry_shapes [$old getObstructions]]
    set after  [carry_shapes [$new getObstructions]]
    set count 0
    foreach inst [$block getInsts] {
      if { [$inst getMaster] eq $old } {
        if { ![$inst swapMaster $new] } {
          carry_fail "[$inst getName] does not take the master $name of $lef"
        }
        incr count
      }
    }
    set old_library [$old getLib]
    odb::dbMaster_destroy $old
    if { [llength [$old_library getMasters]] == 0 } {
      odb::dbLib_destroy $old_library
    }
    if { [$db findMaster $name] ne $new } {
      carry_fail "$name still resolves to the old master"
    }
    utl::info FLW 971 "eco_carry: $name read again from $lef for $count instances,\
      [expr { $before eq $after ? "same obstructions" : "[llength [lindex [carry_difference $before $after] 1]] obstructions differ" }]"
    incr replaced
  }
  return $replaced
}

# Boxes of the first list that the second lacks, and the reverse
proc carry_difference { first second } {
  set only_first  [lmap box $first  { expr { $box in $second ? [continue] : $box } }]
  set only_second [lmap box $second { expr { $box in $first  ? [continue] : $box } }]
  return [list $only_first $only_second]
}

if { $::env(ECO_STEP) eq "abstract" } {
  load_design 5_route.odb 5_route.sdc
  set replaced [carry_abstract]
  utl::info FLW 972 "eco_carry: $replaced masters replaced"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------
if { $::env(ECO_STEP) eq "reference" } {
  # The database without constraints: a port delay that names a reference
  # pin cannot be replaced in the same session.
  set empty $::env(RESULTS_DIR)/5_eco_reference_empty.sdc
  set channel [open $empty w]
  puts $channel "# No constraints: eco_carry.tcl reads the level's after the parasitics."
  close $channel
  load_design 5_route.odb [file tail $empty]
  set spef $::env(RESULTS_DIR)/5_eco.spef
  if { ![file readable $spef] } {
    carry_fail "no extracted parasitics $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  # A level may add constraints of the flow's own for the repair
  # (flow/LEVEL/eco_carry.tcl).
  set level_settings $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/eco_carry.tcl
  if { [file exists $level_settings] } {
    source $level_settings
  }
  if { ![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0 } {
    carry_fail "the constraints chose no reference pin"
  }
  # The reference that the written constraints kept, for the log
  set kept {}
  set channel [open $::env(RESULTS_DIR)/5_route.sdc r]
  while { [gets $channel line] >= 0 } {
    if { [regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name] && $name ni $kept } {
      lappend kept $name
    }
  }
  close $channel
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    utl::info FLW 973 "eco_carry: port delays of $clock count from $label (the written constraints kept [join $kept {, }])"
  }
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  file delete $empty
  exit
}

carry_fail "ECO_STEP $::env(ECO_STEP) is not abstract or reference"
