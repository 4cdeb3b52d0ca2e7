# ---------------------------------------------------------------------------
# clock_tree.tcl  Clock tree of the top, built by location (PRE_CTS_TCL)
# ---------------------------------------------------------------------------
# The top is one column, 664 um tall, with registers along both edges and
# clock gates whose registers span its whole height. The stock tree builder
# gave leaf buffers of 250 ps and a latency spread of 600 ps there (run 009).
# This script builds clk by hand, the same depth to every register:
#
#   port buffer > root > spine (binary, CLOCK_REGIONS taps a side)
#     > tap > branch buffers > leaf drivers > registers
#
# A leaf driver is a buffer, or a copy of the clock gate whose registers it
# clocks, so that each gate copy serves registers of one region only. A leaf
# group holds at most CLOCK_LEAF_SINKS registers within CLOCK_LEAF_SPAN um
# of width plus height: in run 010, 76 gate copies drove registers over more
# than 40 um, up to 95 um, and their clock pins saw slews up to 125 ps. Every
# copy keeps its gate's enable and test enable, and so each register sees
# the same gating function as before. The slices' clock pins hang on a
# branch of their own, taken from the net named by CLOCK_SLICE_SOURCE, so
# that their insertion delay can be set against the top's registers.
#
# Only cfg_clk is left to the tree builder.
source $::env(SHARED_HOOKS)/slice_cts.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [$die xMax]
set die_h [$die yMax]

set regions   $::env(CLOCK_REGIONS)
set leaf_max  $::env(CLOCK_LEAF_SINKS)
set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN) * $dbu)}]
set fan_max   $::env(CLOCK_BRANCH_FANOUT)
set trunk_cell [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set leaf_cell  [$db findMaster $::env(CLOCK_LEAF_CELL)]
set gate_cell  [$db findMaster $::env(CLOCK_GATE_CELL)]
foreach {name master} [list trunk $trunk_cell leaf $leaf_cell gate $gate_cell] {
  if {$master eq "NULL" || $master eq ""} {
    utl::error FLW 950 "Clock tree $name cell not found."
  }
}

# ===========================================================================
# Helpers
# ===========================================================================
proc ::ct_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Splits a list of {object x y} in halves across its longer extent until no
# part holds more than max items, nor, when span is given (in database
# units), spans more than span in width plus height.
proc ::ct_bisect {items max {span 0}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max && ($span <= 0 || $wide + $tall <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$wide > $tall ? 1 : 2}] $items]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [::ct_bisect [lrange $sorted 0 [expr {$half - 1}]] $max $span] \
                 [::ct_bisect [lrange $sorted $half end] $max $span]]
}

proc ::ct_centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set n [llength $items]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# A driver placed at a point, its output on a new clock net
proc ::ct_driver {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] connect $net
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::ct_output {inst} {
  return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

proc ::ct_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# ===========================================================================
# Sinks of clk
# ===========================================================================
set clk [$block findNet clk]
set slices {}
set gates  {}
set plain  {}
foreach iterm [$clk getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend slices $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
    lappend plain $iterm
  } else {
    utl::error FLW 951 "clk reaches [$inst getName]/[[$iterm getMTerm] getName], which is neither a register, a gate nor a slice."
  }
}

# Side (west or east) and region of a point
set region_h [expr {double($die_h) / $regions}]
# Hook scripts run inside a procedure, so what the procedures share is global.
set ::ct_die_w    $die_w
set ::ct_region_h $region_h
set ::ct_regions  $regions
proc ::ct_region {x y} {
  set side [expr {$x < $::ct_die_w / 2 ? "w" : "e"}]
  set row  [expr {min($::ct_regions - 1, max(0, int($y / $::ct_region_h)))}]
  return "$side$row"
}

# Leaf groups: key {region gate}, gate "" for plain registers
set groups {}
foreach iterm $plain {
  lassign [::ct_xy $iterm] x y
  dict lappend groups [list [::ct_region $x $y] ""] [list $iterm $x $y]
}
set gate_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 952 "Gate [$gate getName] drives [[$iterm getInst] getName], which is not a register."
    }
    lassign [::ct_xy $iterm] x y
    dict lappend groups [list [::ct_region $x $y] $gate] [list $iterm $x $y]
  }
  incr gate_count
}

# ===========================================================================
# Leaf drivers
# ===========================================================================
set leaves {}
set leaf_count 0
set copy_count 0
dict for {key members} $groups {
  lassign $key region gate
  set part 0
  foreach chunk [::ct_bisect $members $leaf_max $leaf_span] {
    lassign [::ct_centroid $chunk] x y
    if {$gate eq ""} {
      set driver [::ct_driver $leaf_cell "clk_leaf_${region}_$leaf_count" $x $y]
    } else {
      set driver [::ct_driver $gate_cell "[$gate getName]_${region}_$part" $x $y]
      foreach pin {ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      incr copy_count
    }
    foreach item $chunk {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect [::ct_output $driver]
    }
    dict lappend leaves $region [list $driver $x $y]
    incr leaf_count
    incr part
  }
}

# The original gates now drive nothing.
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
}
utl::info FLW 953 "Clock tree: [llength $plain] plain registers and $gate_count gates on clk, $leaf_count leaf drivers, $copy_count of them gate copies."

# ===========================================================================
# Late leaves
# ===========================================================================
# Registers that capture slice outputs and feed nothing near a port may see
# the edge later, level with the slice registers that launch their data,
# which see it about 100 ps after the top's registers at SS (flat timing of
# run 022). The copies of each gate named in CLOCK_LATE_GATES hang, in
# groups of at most CLOCK_BRANCH_FANOUT within a region, on a driver that a
# chain of CLOCK_LATE_STAGES cells of CLOCK_LATE_CELL feeds from the tap's
# branch. The chain counts as one leaf driver of its region.
set late_gates  [expr {[info exists ::env(CLOCK_LATE_GATES)] ? $::env(CLOCK_LATE_GATES) : ""}]
set late_stages [expr {[info exists ::env(CLOCK_LATE_STAGES)] ? $::env(CLOCK_LATE_STAGES) : 0}]
if {[llength $late_gates] && $late_stages > 0} {
  set late_cell [$db findMaster $::env(CLOCK_LATE_CELL)]
  if {$late_cell eq "NULL" || $late_cell eq ""} {
    utl::error FLW 948 "CLOCK_LATE_CELL $::env(CLOCK_LATE_CELL) not found."
  }
  set late_copies 0
  set late_chains 0
  set late_leaves {}
  dict for {region items} $leaves {
    set keep {}
    set late {}
    foreach item $items {
      set name [[lindex $item 0] getName]
      set matched 0
      foreach gate $late_gates {
        if {[string match "${gate}_*" $name]} {
          set matched 1
        }
      }
      if {$matched} {
        lappend late $item
      } else {
        lappend keep $item
      }
    }
    set part 0
    foreach chunk [expr {[llength $late] ? [::ct_bisect $late $fan_max] : {}}] {
      lassign [::ct_centroid $chunk] x y
      set head [::ct_driver $trunk_cell "clk_late_${region}_$part" $x $y]
      foreach item $chunk {
        [::ct_input [lindex $item 0]] connect [::ct_output $head]
        incr late_copies
      }
      for {set stage 1} {$stage <= $late_stages} {incr stage} {
        set cell [::ct_driver $late_cell "clk_late_${region}_${part}_delay$stage" $x $y]
        [::ct_input $head] connect [::ct_output $cell]
        set head $cell
      }
      lappend keep [list $head $x $y]
      incr late_chains
      incr part
    }
    dict set late_leaves $region $keep
  }
  if {!$late_copies} {
    utl::error FLW 949 "CLOCK_LATE_GATES $late_gates match no gate copy."
  }
  set leaves $late_leaves
  utl::info FLW 947 "Late leaves: $late_copies gate copies on $late_chains chains of $late_stages $::env(CLOCK_LATE_CELL)."
}

# ===========================================================================
# Branches and taps
# ===========================================================================
# Spine x of each side: the median x of its leaf drivers
foreach side {w e} {
  set xs {}
  dict for {region items} $leaves {
    if {[string index $region 0] eq $side} {
      foreach item $items {
        lappend xs [lindex $item 1]
      }
    }
  }
  set xs [lsort -integer $xs]
  dict set spine_x $side [lindex $xs [expr {[llength $xs] / 2}]]
}

set taps {}
dict for {region items} $leaves {
  set side [string index $region 0]
  set row  [string range $region 1 end]
  set tap  [::ct_driver $trunk_cell "clk_tap_$region" [dict get $spine_x $side] [expr {($row + 0.5) * $region_h}]]
  set part 0
  foreach chunk [::ct_bisect $items $fan_max] {
    lassign [::ct_centroid $chunk] x y
    set branch [::ct_driver $trunk_cell "clk_branch_${region}_$part" $x $y]
    [::ct_input $branch] connect [::ct_output $tap]
    foreach item $chunk {
      [::ct_input [lindex $item 0]] connect [::ct_output $branch]
    }
    incr part
  }
  dict set taps $side $row $tap
}

# ===========================================================================
# Spine: a binary tree over the regions of each side
# ===========================================================================
# A node of level l stands at the middle of its 2^(levels - l) regions, so
# that every tap is as far from the spine's root as every other.
set levels [expr {int(round(log($regions) / log(2)))}]
if {(1 << $levels) != $regions} {
  utl::error FLW 954 "CLOCK_REGIONS must be a power of two."
}
set ::ct_taps       $taps
set ::ct_levels     $levels
set ::ct_spine_x    $spine_x
set ::ct_trunk_cell $trunk_cell
set ::ct_spine_reach [expr {round($::env(CLOCK_SPINE_REACH) * $dbu)}]
proc ::ct_spine {side level index} {
  set levels $::ct_levels
  if {$level == $levels} {
    if {[dict exists $::ct_taps $side $index]} {
      return [dict get $::ct_taps $side $index]
    }
    return ""
  }
  set children {}
  foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    set node [::ct_spine $side [expr {$level + 1}] $child]
    if {$node ne ""} {
      lappend children $node
    }
  }
  if {![llength $children]} {
    return ""
  }
  set span [expr {1 << ($levels - $level)}]
  set y    [expr {($index + 0.5) * $span * $::ct_region_h}]
  set node [::ct_driver $::ct_trunk_cell "clk_spine_${side}_${level}_$index" [dict get $::ct_spine_x $side] $y]

  # Both children of a node stand as far from it, so a repeater on a long
  # segment keeps the spine balanced.
  foreach child $children {
    set target $child
    set child_y [lindex [$child getLocation] 1]
    if {abs($child_y - $y) > $::ct_spine_reach} {
      set target [::ct_driver $::ct_trunk_cell "[$child getName]_repeater" \
        [dict get $::ct_spine_x $side] [expr {($child_y + $y) / 2}]]
      [::ct_input $child] connect [::ct_output $target]
    }
    [::ct_input $target] connect [::ct_output $node]
  }
  return $node
}

# The root stands at the middle of the die, as far from both spines, and a
# buffer beside the port drives it.
set port_pin [[$block findBTerm clk] getBBox]
set port_buf [::ct_driver $trunk_cell clk_port [expr {[$port_pin xMax] + 2 * $dbu}] [$port_pin yMin]]
[::ct_input $port_buf] connect $clk
set root [::ct_driver $trunk_cell clk_root [expr {$die_w / 2}] [expr {$die_h / 2}]]
[::ct_input $root] connect [::ct_output $port_buf]
foreach side {w e} {
  set spine [::ct_spine $side 0 0]
  [::ct_input $spine] connect [::ct_output $root]
}

# ===========================================================================
# Slices
# ===========================================================================
# Each slice's clock pin has a driver of its own, CLOCK_SLICE_OFFSET west of
# the pin, so that no long wire loads the pin. The branch hangs on the port
# net itself, one buffer ahead of the top's root, because the slice's own
# insertion delay (about 300 ps at SS) must come before its pins. The
# drivers of each pair of slices hang on a pair buffer between them, and the
# pair buffers on the branch's root. Every link of the branch longer than
# CLOCK_SLICE_REACH um gets repeaters at even steps along it. In run 012 the
# links were 78 um long with one repeater halfway from the root to each pair
# buffer: the root's net (52 fF, 6 kohm) gave the repeaters a 239 ps slew,
# and the pins saw their edge at 425 ps at SS, about 90 ps after the slices'
# insertion delay allows against the top's registers at 635 ps. The slices'
# outputs lost that much setup, and the store rows into them the same in
# hold at FF.
set ::ct_slice_reach [expr {round($::env(CLOCK_SLICE_REACH) * $dbu)}]
set ::ct_slice_repeaters 0

# Connects the input of sink, which stands at x1 y1, to net, which leaves a
# driver at x0 y0, through repeaters spaced evenly on the line between.
proc ::ct_link {net x0 y0 sink x1 y1 name} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps  [expr {max(1, int(ceil(double($length) / $::ct_slice_reach)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set repeater [::ct_driver $::ct_trunk_cell "${name}_$step" \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    [::ct_input $repeater] connect $net
    set net [::ct_output $repeater]
    incr ::ct_slice_repeaters
  }
  [::ct_input $sink] connect $net
}

set slice_offset [expr {round($::env(CLOCK_SLICE_OFFSET) * $dbu)}]
set slice_pins [lsort -command {apply {{a b} {
  expr {[lindex [::ct_xy $a] 1] - [lindex [::ct_xy $b] 1]}
}}} $slices]
set pairs {}
for {set i 0} {$i < [llength $slice_pins]} {incr i 2} {
  set drivers {}
  foreach iterm [lrange $slice_pins $i [expr {$i + 1}]] {
    lassign [::ct_xy $iterm] x y
    set slice [[$iterm getInst] getName]
    set driver [::ct_driver $trunk_cell "clk_${slice}_driver" [expr {$x - $slice_offset}] $y]
    $iterm disconnect
    $iterm connect [::ct_output $driver]
    lappend drivers [list $driver [expr {$x - $slice_offset}] $y]
  }
  lassign [::ct_centroid $drivers] x y
  set pair_buf [::ct_driver $trunk_cell "clk_slices_$i" $x $y]
  foreach driver $drivers {
    lassign $driver inst driver_x driver_y
    ::ct_link [::ct_output $pair_buf] $x $y $inst $driver_x $driver_y "[$inst getName]_repeater"
  }
  lappend pairs [list $pair_buf $x $y]
}
lassign [::ct_centroid $pairs] root_x root_y
set slice_root [::ct_driver $trunk_cell clk_slices $root_x $root_y]
foreach pair $pairs {
  lassign $pair pair_buf x y
  ::ct_link [::ct_output $slice_root] $root_x $root_y $pair_buf $x $y "[$pair_buf getName]_repeater"
}
set source [$block findNet $::env(CLOCK_SLICE_SOURCE)]
if {$source eq "NULL" || $source eq ""} {
  utl::error FLW 955 "CLOCK_SLICE_SOURCE $::env(CLOCK_SLICE_SOURCE) is no net."
}
# The port net's own driver: the pin itself, or the buffer that drives the
# named net.
if {[$source getName] eq [$clk getName]} {
  set source_x [$port_pin xMax]
  set source_y [$port_pin yMin]
} else {
  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 958 "CLOCK_SLICE_SOURCE $::env(CLOCK_SLICE_SOURCE) has no driver."
  }
  lassign [[$driver getInst] getLocation] source_x source_y
}
::ct_link $source $source_x $source_y $slice_root $root_x $root_y clk_slices_feed
utl::info FLW 957 "Slice clock branch: $::ct_slice_repeaters repeaters at most $::env(CLOCK_SLICE_REACH) um apart."

# Only the port buffer, and the slices' root when it hangs on the port, stay
# on clk.
set expected [expr {[$source getName] eq [$clk getName] ? 2 : 1}]
if {[llength [$clk getITerms]] != $expected} {
  utl::error FLW 956 "clk has [llength [$clk getITerms]] pins besides the port, not $expected."
}

# ===========================================================================
# Scan enable and gate enables
# ===========================================================================
# Each gate copy loads its gate's enable and scan_en. The functional SDC
# holds scan_en at 0, and the resizer leaves a constant net alone, so the
# case is lifted while the resizer builds its tree, and set again. The
# SDC is read once more after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# The tree builder is left cfg_clk only.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets cfg_clk"
