# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing and port skew across both levels
# ---------------------------------------------------------------------------
# Run by sta, with one mode and one corner loaded. The slices are linked from
# their netlist as modules, so each instance takes its own SPEF by read_spef
# -path and the nets that cross a slice edge are stitched at its pins.
set check       $::env(FLAT_CHECK)
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set estimated   $::env(FLAT_ESTIMATED)
set report_file $::env(FLAT_REPORT)

set started [clock seconds]
set failures {}
set report [open $report_file w]
fconfigure $report -buffering line

proc say {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL  $text"
}

proc finish {} {
  say ""
  say "Run time [expr {[clock seconds] - $::started}] s"
  if {$::estimated} {
    say "NOT SIGN-OFF: parasitics estimated from placement"
  }
  if {[llength $::failures]} {
    say "[llength $::failures] failures"
  } elseif {!$::estimated} {
    say "PASS"
  }
  close $::report
  exit [expr {[llength $::failures] || $::estimated}]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# The instance that a leaf pin belongs to at the first level: a slice or top
proc level {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::slices} {
    return $first
  }
  return top
}

say "Flat timing of tsb: check $check, mode $mode, corner $corner"
say "SDC $::env(FLAT_SDC)"
say ""

# ===========================================================================
# Inputs
# ===========================================================================
set slice_spefs $::env(FLAT_SLICE_SPEFS)
set slices      [dict keys $slice_spefs]

foreach file [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_VERILOG) $::env(FLAT_SLICE_VERILOG) \
                $::env(FLAT_SDC) $::env(FLAT_TOP_SPEF)] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {[llength $failures]} {
  finish
}

# ===========================================================================
# Netlists
# ===========================================================================
# The kit's own suppression, as in the flow
suppress_msg 1212

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_VERILOG)
read_verilog $::env(FLAT_TOP_VERILOG)

# A missing module or cell is a warning, and link_design then returns 0.
if {[catch {link_design -no_black_boxes tsb} linked] || !$linked} {
  fail "tsb does not link, see the log for the module or cell not found"
  finish
}

# Every leaf must have a Liberty cell, and every slice must be the module.
set unlinked {}
set cells [dict create top 0]
foreach slice $slices {
  dict set cells $slice 0
  set instance [sta::find_instance $slice]
  if {$instance eq "NULL"} {
    fail "$slice is not in the top netlist"
  } elseif {[$instance is_leaf] || [[$instance cell] name] ne "tsb_slice"} {
    fail "$slice is not linked to the tsb_slice module of $::env(FLAT_SLICE_VERILOG)"
  }
}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} {
    if {[[$instance cell] name] eq "tsb_slice" && [get_full_name $instance] ni $slices} {
      fail "[get_full_name $instance] is a slice without a SPEF"
    }
    continue
  }
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
  dict incr cells [level [get_full_name $instance]]
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}

say "Leaf cells by level"
dict for {name count} $cells {
  say [format "  %-10s %8d" $name $count]
}
say ""

# ===========================================================================
# Parasitics
# ===========================================================================
# The top is read first: each slice's port nets then join the top's nets.
read_spef $::env(FLAT_TOP_SPEF)
foreach {slice spef} $slice_spefs {
  if {[file readable $spef]} {
    read_spef -path $slice $spef
  } else {
    fail "missing SPEF of $slice: $spef"
  }
}

# ===========================================================================
# Constraints
# ===========================================================================
# Clock arcs that case analysis disables while the cell's output is not
# held, each with the transitions that no other arc from its pin still carries
proc stopped_clock_arcs {} {
  set found {}
  foreach edge [sta::disabled_edges_sorted] {
    if {![$edge is_disabled_constant] || [$edge role] eq "wire" || [$edge sim_timing_sense] eq "none"} {
      continue
    }
    set from [[$edge from] pin]
    if {![sta::is_clock $from] || [sta::pin_sim_logic_value [[$edge to] pin]] in {0 1}} {
      continue
    }
    set kept {}
    set others [[$edge to] in_edge_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[[$other from] pin] eq $from && ![$other is_disabled_constant]} {
        lappend kept {*}[lmap arc [$other timing_arcs] {$arc to_edge_name}]
      }
    }
    $others finish
    set lost [lsort -unique [lmap arc [$edge timing_arcs] {
      if {[$arc to_edge_name] in $kept} continue
      $arc to_edge_name
    }]]
    if {[llength $lost]} {
      lappend found [list $edge $lost]
    }
  }
  return $found
}

# This OpenSTA drops the plain CLK to GCLK arc of a clock gate once one of
# its conditional arcs is true, and the kit's conditional arcs carry the
# falling edge only. With scan_en held high the rising clock then stops at
# every gate. The constant gate pins behind each stopped arc are set to X
# as soon as the SDC's case analysis is set, before the SDC measures the
# mean clock arrival, and they still count as held below.
set released [dict create]
proc release_stopped_clocks {args} {
  foreach item [stopped_clock_arcs] {
    foreach pin [[lindex $item 0] disabled_constant_pins] {
      dict set ::released [get_full_name $pin] $pin
    }
  }
  if {[dict size $::released]} {
    set_logic_dc [dict values $::released]
  }
}

# The tree is built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
trace add execution ::sta::set_case_analysis leave release_stopped_clocks
read_sdc $::env(FLAT_SDC)
trace remove execution ::sta::set_case_analysis leave release_stopped_clocks
set_propagated_clock [all_clocks]

# Planted faults of the bad-input runs
if {$::env(FLAT_HOOK) ne ""} {
  say "Planted fault from $::env(FLAT_HOOK)"
  source $::env(FLAT_HOOK)
}

say "Clock gate pins released from case analysis: [dict size $released]"
set stopped [stopped_clock_arcs]
if {[llength $stopped]} {
  lassign [lindex $stopped 0] edge lost
  fail "[llength $stopped] clock arcs stopped by case analysis, first\
        [get_full_name [[$edge from] pin]] to [get_full_name [[$edge to] pin]] ($lost)"
}
say ""

# Arrivals for the reports below
sta::worst_slack_cmd max

say "Port budgets count from"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($name) vertices] 0]
  set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  say "  $clock  $label  [ps $late] ps"
}
say ""

# ===========================================================================
# Annotation
# ===========================================================================
# Judged after the SDC, because a net reduced by an earlier delay
# calculation would miss the SDC's port loads. A driver without a load has
# no net to annotate.
set drivers [dict create top 0]
foreach slice $slices {
  dict set drivers $slice 0
}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_leaf] && [$pin is_driver]} {
    dict incr drivers [level [get_full_name $pin]]
  }
}
foreach port [all_inputs] {
  dict incr drivers top
}

proc has_load {pin} {
  set loaded 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
      break
    }
  }
  $connected finish
  return $loaded
}

sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing   [dict map {name count} $drivers {expr 0}]
set unloaded  [dict map {name count} $drivers {expr 0}]
set partial   [dict map {name count} $drivers {expr 0}]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set where [level $name]
  if {$section eq "partially unannotated"} {
    dict incr partial $where
  } elseif {$pin ne "NULL" && ![has_load $pin]} {
    dict incr unloaded $where
  } else {
    dict incr missing $where
  }
}

say "Parasitic annotation by level (drivers)"
say [format "  %-10s %8s %10s %9s %8s %8s" level drivers annotated unloaded missing partial]
dict for {name count} $drivers {
  set annotated [expr {$count - [dict get $missing $name] - [dict get $unloaded $name] - [dict get $partial $name]}]
  say [format "  %-10s %8d %10d %9d %8d %8d" $name $count $annotated \
         [dict get $unloaded $name] [dict get $missing $name] [dict get $partial $name]]
  if {[dict get $missing $name] || [dict get $partial $name]} {
    fail "$name: $annotated of [expr {$count - [dict get $unloaded $name]}] loaded drivers annotated"
  }
}
say ""

# ===========================================================================
# Unconstrained endpoints
# ===========================================================================
# An endpoint that the mode's case analysis holds, itself or at every setup
# check, is left untimed on purpose and is not counted.
proc held {name} {
  if {[dict exists $::released $name]} {
    return 1
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  set checks 0
  set stopped 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      incr checks
      incr stopped [$edge is_disabled_constant]
    }
  }
  $edges finish
  expr {$checks && $checks == $stopped}
}

if {$check eq "timing"} {
  sta::with_output_to_variable setup_check {
    check_setup -verbose -unconstrained_endpoints
  }
  set unconstrained {}
  set skipped 0
  foreach line [split $setup_check \n] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      if {[held $name]} {
        incr skipped
      } else {
        lappend unconstrained $name
      }
    }
  }
  say "Unconstrained endpoints: [llength $unconstrained] ($skipped more held by case analysis)"
  foreach name [lrange $unconstrained 0 49] {
    say "  $name"
  }
  if {[llength $unconstrained] > 50} {
    say "  and [expr {[llength $unconstrained] - 50}] more"
  }
  if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints"
  }
  say ""
}

# ===========================================================================
# Setup or hold
# ===========================================================================
if {$check eq "timing"} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set name [expr {$side eq "max" ? "setup" : "hold"}]

  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violating [sta::endpoint_violation_count $side]
  say [format "%-22s %10s ps" "$name WNS" [ps $worst]]
  say [format "%-22s %10s ps" "$name TNS" [ps $total]]
  say [format "%-22s %10d" "violating endpoints" $violating]
  if {$worst < 0} {
    fail "$name WNS [ps $worst] ps at $corner, $violating violating endpoints"
  }
  say ""

  # Worst paths, each marked with the levels that its data passes, then the
  # worst of those that pass a slice pin. The path ends of one search are
  # freed by the next, so each list is reported before the next search.
  set slice_pins {}
  foreach pin [get_pins [lmap slice $slices {string cat $slice /*}]] {
    if {[get_name $pin] ne "clk"} {
      lappend slice_pins $pin
    }
  }
  sta::set_report_path_format full_clock_expanded
  set paths ""
  foreach {title through} [list "Worst $name paths" {} "Worst $name paths through a slice pin" $slice_pins] {
    set options [list -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $through]} {
      lappend options -through $through
    }
    set ends [lrange [find_timing_paths {*}$options] 0 9]
    say "$title (crossing: the levels that the data passes)"
    say [format "  %9s  %-24s  %s" "slack ps" crossing "startpoint -> endpoint"]
    foreach end $ends {
      set levels {}
      set start ""
      foreach pin [lreverse [[$end path] pins]] {
        if {[sta::is_clock $pin]} {
          set start [get_full_name $pin]
          continue
        }
        if {$start eq ""} {
          set start [get_full_name $pin]
        }
        set where [level [get_full_name $pin]]
        if {[lindex $levels end] ne $where} {
          lappend levels $where
        }
      }
      set crossing [expr {[llength $levels] > 1 ? [join $levels " > "] : "-"}]
      say [format "  %9s  %-24s  %s -> %s" [ps [$end slack]] $crossing $start \
             [get_full_name [$end pin]]]
    }
    say ""
    sta::with_output_to_variable text {
      sta::report_path_ends $::ends
    }
    append paths "$title\n\n$text"
  }
  say $paths
}

# ===========================================================================
# Port-register skew
# ===========================================================================
if {$check eq "skew"} {
  set limit $::env(FLAT_SKEW_LIMIT)

  set register_of [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_of [get_full_name [$pin instance]] $pin
  }

  # Clock arrival at a register, midway between early and late
  set arrivals [dict create]
  proc arrival {clock_pin} {
    set name [get_full_name $clock_pin]
    if {![dict exists $::arrivals $name]} {
      set vertex [lindex [$clock_pin vertices] 0]
      set late  [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
      set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
      dict set ::arrivals $name [expr {($late + $early) / 2}]
    }
    return [dict get $::arrivals $name]
  }

  # Clock pins of the registers of one level among the ends of a cone
  proc registers {pins where} {
    set found {}
    foreach pin $pins {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $::register_of $instance] && [level $instance] eq $where} {
        lappend found [dict get $::register_of $instance]
      }
    }
    return [lsort -unique $found]
  }

  set pairs {}
  set unpaired {}
  foreach slice $slices {
    set iterator [[sta::find_instance $slice] pin_iterator]
    while {[$iterator has_next]} {
      set port_pin [$iterator next]
      set port [lindex [split [get_full_name $port_pin] /] end]
      if {$port eq "clk"} continue

      # Leaf pins on each side of the slice pin
      set inside_drivers {}
      set inside_loads {}
      set outside_drivers {}
      set outside_loads {}
      set connected [$port_pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_leaf]} continue
        set where [level [get_full_name $other]]
        if {$where eq $slice} {
          set side inside
        } elseif {$where eq "top"} {
          set side outside
        } else {
          continue
        }
        if {[$other is_driver]} {
          lappend ${side}_drivers $other
        } elseif {[$other is_load]} {
          lappend ${side}_loads $other
        }
      }
      $connected finish

      if {[llength $inside_drivers]} {
        set direction out
        set top_registers {}
        if {[llength $outside_loads]} {
          set top_registers [registers [get_fanout -from $outside_loads -flat -endpoints_only] top]
        }
        set slice_registers {}
        if {[llength $top_registers]} {
          set slice_registers [registers [get_fanin -to $inside_drivers -flat -startpoints_only] $slice]
        }
      } else {
        set direction in
        set top_registers {}
        if {[llength $outside_drivers]} {
          set top_registers [registers [get_fanin -to $outside_drivers -flat -startpoints_only] top]
        }
        set slice_registers {}
        if {[llength $top_registers] && [llength $inside_loads]} {
          set slice_registers [registers [get_fanout -from $inside_loads -flat -endpoints_only] $slice]
        }
      }

      if {![llength $top_registers] || ![llength $slice_registers]} {
        lappend unpaired "$slice/$port"
        continue
      }
      foreach top $top_registers {
        foreach inner $slice_registers {
          lappend pairs [list $slice $port $direction $top $inner]
        }
      }
    }
  }

  # rst_n reaches every slice register with a reset, behind the slice's own
  # 600 ps reset tree, so its pairs are listed apart and not held to the
  # skew figure of the port registers.
  set groups [dict create]
  set worst 0.0
  set over 0
  set listing [open [file rootname $report_file]_pairs.txt w]
  puts $listing [format "%-9s %-20s %-3s %9s %9s %8s  %s -> %s" slice port dir "top ps" "slice ps" "skew ps" top slice]
  foreach pair $pairs {
    lassign $pair slice port direction top inner
    set top_arrival   [arrival $top]
    set slice_arrival [arrival $inner]
    set skew [expr {$slice_arrival - $top_arrival}]
    set bus [regsub {\[\d+\]$} $port ""]
    set key [list $slice $bus $direction]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 1 -1 1 -1 0.0]
    }
    lassign [dict get $groups $key] count top_low top_high slice_low slice_high group_worst
    incr count
    set top_low    [expr {min($top_low, $top_arrival)}]
    set top_high   [expr {max($top_high, $top_arrival)}]
    set slice_low  [expr {min($slice_low, $slice_arrival)}]
    set slice_high [expr {max($slice_high, $slice_arrival)}]
    if {abs($skew) > abs($group_worst)} {
      set group_worst $skew
    }
    dict set groups $key [list $count $top_low $top_high $slice_low $slice_high $group_worst]
    puts $listing [format "%-9s %-20s %-3s %9s %9s %8s  %s -> %s" $slice $port $direction \
                     [ps $top_arrival] [ps $slice_arrival] [ps $skew] [get_full_name $top] [get_full_name $inner]]
    if {$bus ne "rst_n"} {
      if {abs($skew) > abs($worst)} {
        set worst $skew
      }
      if {abs($skew) * 1e12 > $limit} {
        incr over
      }
    }
  }
  close $listing

  # Insertion delay inside each slice, from its clock pin to its port
  # registers
  say "Clock arrival at the slice clock pins and insertion delay to the port registers, $corner corner"
  say [format "  %-9s %12s %19s" slice "pin ps" "insertion ps"]
  foreach slice $slices {
    set entry ""
    set connected [[sta::find_pin $slice/clk] connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load] && [level [get_full_name $other]] eq $slice} {
        set entry $other
        break
      }
    }
    $connected finish
    set inner [lsort -unique [lmap pair $pairs {
      if {[lindex $pair 0] ne $slice} continue
      lindex $pair 4
    }]]
    if {$entry eq "" || ![llength $inner]} {
      say [format "  %-9s %12s" $slice "no clock pin load or no pairs"]
      continue
    }
    set pin_arrival [arrival $entry]
    set delays [lmap clock_pin $inner {expr {[arrival $clock_pin] - $pin_arrival}}]
    say [format "  %-9s %12s %8s..%-8s" $slice [ps $pin_arrival] \
           [ps [tcl::mathfunc::min {*}$delays]] [ps [tcl::mathfunc::max {*}$delays]]]
  }
  say ""

  say "Clock arrival at port-register pairs, $corner corner (midway between early and late)"
  say "Skew is the slice register's arrival less the top register's; limit $limit ps."
  say [format "  %-9s %-16s %-3s %6s %17s %17s %9s" slice port dir pairs "top ps" "slice ps" "skew ps"]
  foreach key [lsort [dict keys $groups]] {
    lassign $key slice bus direction
    lassign [dict get $groups $key] count top_low top_high slice_low slice_high group_worst
    set mark [expr {$bus eq "rst_n" ? "  (reset, not judged)" : (abs($group_worst) * 1e12 > $limit ? "  over" : "")}]
    say [format "  %-9s %-16s %-3s %6d %8s..%-7s %8s..%-7s %9s%s" $slice $bus $direction $count \
           [ps $top_low] [ps $top_high] [ps $slice_low] [ps $slice_high] [ps $group_worst] $mark]
  }
  say ""
  say "Pairs: [llength $pairs], worst skew [ps $worst] ps, over the limit: $over"
  say "Slice pins without a register at both ends: [llength $unpaired]"
  foreach slice $slices {
    set names [lmap name [lsearch -all -inline $unpaired $slice/*] {lindex [split $name /] end}]
    if {[llength $names]} {
      say "  $slice  [join $names]"
    }
  }
  if {![llength $pairs]} {
    fail "no port-register pairs found"
  }
  if {$over} {
    fail "$over port-register pairs skewed over $limit ps, worst [ps $worst] ps"
  }
}

finish
