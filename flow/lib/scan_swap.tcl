# ===========================================================================
# scan_swap.tcl  Replace every flop by its scan flop
# ===========================================================================

# scan_replace is broken on this kit, so the swap is done in the database.
# SDFHx<n> holds QN = !D with SE low and QN = !SI with SE high, the same
# function as DFFHQNx<n>, so every flop keeps its drive strength and Vt.
# SI stays open here and is stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_swap: no net scan_en in [$block getName]"
}

# ---------------------------------------------------------------------------
# Flops to replace
# ---------------------------------------------------------------------------
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    if { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "scan_swap: no master SDFHx${drive}_ASAP7_75t_$vt"
  }

  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Every other register type needs its own scan cell, which this flow does
# not provide, so it stops here rather than leave flops off the chains.
if { [llength $refused] > 0 } {
  utl::error FLW 903 "scan_swap: [llength $refused] flops without a scan twin,\
    first [lrange $refused 0 4]"
}

utl::info FLW 904 "scan_swap: $swapped flops replaced by scan flops"
