# ===========================================================================
# flat_timing.tcl  Estimator timed flat across its levels
# ===========================================================================

# Run in sta by flat_timing.sh, one mode and one corner a session.

proc verdict { name ok detail } {
  puts [format "%s  %-18s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
}

proc figure { name detail } {
  puts [format "INFO  %-18s %s" $name $detail]
}

proc give_up { message } {
  puts [format "FAIL  %-18s %s" input $message]
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_CLOCKS FLAT_NETLISTS FLAT_SPEF FLAT_REPORTS FLAT_CONSTRAINTS FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set ideal   [expr { $::env(FLAT_CLOCKS) eq "ideal" }]
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The SIMPLE libraries give timing groups on output pins, which the timer
# skips with message 1212.
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libraries [glob -nocomplain $nldm/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  lappend libraries $nldm/$macro.lib
}
foreach library $libraries {
  if { [llength $library] != 1 || ![file readable $library] } {
    give_up "no single Liberty file for '$library' at corner $corner"
  }
  if { [catch { read_liberty $library } message] } {
    give_up "read_liberty $library: $message"
  }
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
foreach netlist $::env(FLAT_NETLISTS) {
  if { [catch { read_verilog $netlist } message] } {
    give_up "read_verilog $netlist: $message"
  }
}
if { [catch { link_design ppe_top } message] } {
  give_up "link_design ppe_top: $message"
}

set partitions {}
foreach cell [get_cells *] {
  if { [get_property $cell is_hierarchical] } {
    lappend partitions [get_full_name $cell] [get_property $cell ref_name]
  }
}
if { [llength $partitions] == 0 } {
  give_up "ppe_top holds no partition netlist"
}

# The joined nets come last and replace both sides of each partition pin.
set spef $::env(FLAT_SPEF)
set reads [list [list $spef/ppe_top.spef]]
foreach {instance module} $partitions {
  lappend reads [list -path $instance $spef/$module.spef]
}
lappend reads [list $spef/boundary.spef]
foreach arguments $reads {
  if { ![file readable [lindex $arguments end]] } {
    give_up "cannot read [lindex $arguments end]"
  }
  if { [catch { read_spef {*}$arguments } message] } {
    give_up "read_spef $arguments: $message"
  }
}

# Annotation
# A driver left without parasitics, or with loads outside its network,
# fails unless its net has no load at all.
proc has_loads { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set port [get_ports -quiet $name]
    if { $port eq "" } {
      give_up "annotation report names $name, which the netlist does not hold"
    }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  foreach vertex [$pin vertices] {
    if { $vertex eq "NULL" } {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        incr loads
      }
    }
    $edges finish
  }
  return [expr { $loads > 0 }]
}

set annotation $reports/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set missing {}
set section ""
set input [open $annotation r]
while { [gets $input line] >= 0 } {
  if { [regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers\.$} $line -> section] || $line eq "" } {
    continue
  }
  if { ![regexp {^( +)(\S+)$} $line -> indent name] } {
    give_up "unparsed line in $annotation: $line"
  }
  if { $section eq "unannotated" && [has_loads $name] || $section eq "partially unannotated" && $indent eq "  " } {
    lappend missing $name
  }
}
close $input
verdict annotation [expr { [llength $missing] == 0 }] \
  "[llength $missing] driven pins without parasitics [lrange $missing 0 3]"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The constraints that the top's sign-off applied in this mode and corner
# (its effective SDC), with the partitions' SRAM derates, which their own
# constraints carry and the top's leave out. The file names the register
# from which the top's port delays count. The sign-off writes it in ns; the
# reports here are in ps, the libraries' unit.
set sdc $::env(FLAT_CONSTRAINTS)
if { ![file readable $sdc] } {
  give_up "cannot read $sdc"
}

# Clock gates under scan_en
# With SE at 1 the timer takes the gate's condition (ENA | SE) as true and
# drops its unconditional CLK to GCLK arc, the only one with a rising edge,
# so every register behind the gate goes untimed. Right after each case
# value of the constraints, SE is therefore set to 0 at the gates alone. The
# gate stays open to the clock, its ENA check is timed as well, and the
# scan flops keep scan_en at 1. The timer's warning that the value differs
# from the propagated one is silenced for that step only.
proc open_clock_gates { args } {
  set test_enables {}
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    if { [sta::pin_sim_logic_value $pin] eq "1" } {
      lappend test_enables $pin
    }
  }
  if { [llength $test_enables] > 0 } {
    suppress_msg 1521
    set_case_analysis 0 $test_enables
    sta::pin_sim_logic_value [lindex $test_enables 0]
    unsuppress_msg 1521
  }
  incr ::opened_gates [llength $test_enables]
}

set opened_gates 0
trace add execution set_case_analysis leave open_clock_gates
set_cmd_units -time ns -capacitance fF
if { [catch { source $sdc } message] } {
  give_up "$sdc: $message"
}
set_cmd_units -time ps -capacitance fF
trace remove execution set_case_analysis leave open_clock_gates
set periods [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
if { [llength $periods] == 0 } {
  give_up "$sdc defines no clock"
}
set references {}
set channel [open $sdc r]
while { [gets $channel line] >= 0 } {
  if { [regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name] && $name ni $references } {
    lappend references $name
  }
}
close $channel
figure constraints "$sdc, [join $periods {, }], port delays from\
  [expr { [llength $references] ? [join $references {, }] : "the clock source" }]"
figure "clock gates" [format "%d gates, SE set to 0 at %d" \
  [llength [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]] $opened_gates]

set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells
if { $ideal } {
  unset_propagated_clock [all_clocks]
  figure clocks "ideal, no clock tree"
} else {
  set_propagated_clock [all_clocks]
  figure clocks "propagated"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set timed [expr { abs($worst) < 1e20 }]
  verdict $check [expr { $timed && $worst >= 0.0 }] \
    [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $worst $total $count]

  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $reports/$check.rpt

  # Worst paths
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    figure "$check path" [format "%8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }

  # Worst path through the pins of each partition instance
  foreach {instance module} $partitions {
    set ends [find_timing_paths -path_delay $side -through [get_pins $instance/*] -group_path_count 1]
    if { [llength $ends] == 0 } {
      verdict "$check boundary" 0 "$instance: no timed path through its pins"
      continue
    }
    set end [lindex $ends 0]
    figure "$check boundary" [format "%8.1f ps  %s: %s -> %s" [get_property $end slack] $instance \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# ---------------------------------------------------------------------------
# Clock skew
# ---------------------------------------------------------------------------
# Latest rising arrival at the clock pins of the top's flops, of the block
# buffers and of each partition's flops. Clock gates and the partitions'
# SRAMs are left out. A clock pin held constant, such as one behind a
# closed gate, reports an arrival of 0 and counts as not reached.
proc latency_summary { name pins } {
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set constant [expr { [sta::pin_sim_logic_value $pin] in {0 1} }]
    if { !$constant && [string is double -strict $arrival] && abs($arrival) < 1e20 } {
      lappend times $arrival
    }
  }
  if { [llength $pins] == 0 || [llength $times] != [llength $pins] } {
    verdict skew 0 "$name: [llength $times] of [llength $pins] clock pins reached by the clock"
    return {}
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  figure latency [format "%-16s %6d pins  min %7.1f  mean %7.1f  max %7.1f ps" \
    $name [llength $times] $low $mean $high]
  return [list $low $mean $high]
}

if { $ideal } {
  figure skew "not measured, clocks are ideal"
} else {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [regexp {^(fake|ICG)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set owner top
    foreach {instance module} $partitions {
      if { [string first $instance/ [get_full_name $pin]] == 0 } {
        set owner $instance
      }
    }
    dict lappend groups $owner $pin
  }
  set buffers {}
  foreach cell [get_cells -quiet -filter "ref_name == fakeram7_64x256" *] {
    lappend buffers {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  dict set groups "block buffers" $buffers

  set lows {}
  set means {}
  set highs {}
  foreach name [list top "block buffers" {*}[dict keys $partitions]] {
    set pins [expr { [dict exists $groups $name] ? [dict get $groups $name] : {} }]
    set summary [latency_summary $name $pins]
    if { $summary ne {} } {
      lassign $summary low mean high
      lappend lows $low
      lappend means $mean
      lappend highs $high
    }
  }
  if { [llength $means] > 0 } {
    figure skew [format "%.1f ps between group means, %.1f ps over all pins" \
      [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }] \
      [expr { [tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows] }]]
  }
}

figure done "$mode $corner"
