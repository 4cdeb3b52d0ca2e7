# ---------------------------------------------------------------------------
# bus_slack.tcl  Worst flat slack of each long bus (hook of flat_timing.tcl)
# ---------------------------------------------------------------------------
# Sourced by scripts/flat_timing.tcl through FLAT_HOOK once both levels,
# their parasitics and the SDC are loaded. It prints, for each long bus of
# doc/bus_plan.rst, the worst slack of the paths through its top ports or
# slice pins at the loaded corner: setup at the slow corner, hold at the
# fast one. It changes no timing, so the report that follows it is the
# plain flat report.
set bus_check [expr {$::env(FLAT_CORNER) eq "slow" ? "max" : "min"}]
set buses [list \
  "load request"   {ports {load_*}           pins {load_valid load_addr* load_tag*}} \
  "verdict"        {ports {verdict_*}        pins {verdict_*}} \
  "read rows"      {ports {}                 pins {read_data*}} \
  "drain"          {ports {drain_*}          pins {drain_*}} \
  "forwarded row"  {ports {}                 macro {wdata_in* wmask_in*}} \
  "fill"           {ports {fill_*}           pins {}} \
  "merged"         {ports {merged_*}         pins {}} \
  "store"          {ports {store_*}          pins {store_*}} \
  "passing bus"    {ports {pass_in* pass_out*} pins {}} \
  "configuration"  {ports {cfg_*}            pins {age_limit* watermark* forward_enable drain_enable flush}} \
]

say [format "Worst %s slack of each long bus, %s corner" \
  [expr {$bus_check eq "max" ? "setup" : "hold"}] $::env(FLAT_CORNER)]
foreach {bus where} $buses {
  set through {}
  foreach pattern [dict get $where ports] {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      fail "bus $bus: no port matches $pattern"
    }
    lappend through {*}$found
  }
  if {[dict exists $where pins]} {
    foreach pattern [dict get $where pins] {
      foreach slice $slices {
        set found [get_pins -quiet $slice/$pattern]
        if {![llength $found]} {
          fail "bus $bus: no pin of $slice matches $pattern"
        }
        lappend through {*}$found
      }
    }
  }
  if {[dict exists $where macro]} {
    foreach pattern [dict get $where macro] {
      set found [get_pins -quiet u_forward_buffer/*/u_macro/$pattern]
      if {![llength $found]} {
        fail "bus $bus: no register file pin matches $pattern"
      }
      lappend through {*}$found
    }
  }
  set worst ""
  set ends [find_timing_paths -path_delay $bus_check -through $through -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "bus $bus: no timed path"
    continue
  }
  say [format "  %-16s %6d pins %9s ps" $bus [llength $through] [ps $worst]]
}
say ""
