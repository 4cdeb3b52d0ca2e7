# ---------------------------------------------------------------------------
# global_place.tcl  Top scan chains and port buffers
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Passing-bus stages
# ---------------------------------------------------------------------------
# pass_stages.tcl held them fixed through global placement. The detailed
# placer may now move them onto legal sites.
foreach inst [$block getInsts] {
  if {[string match {u_pass_bus/*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Chains by place, then a buffer on every port, as in the slice
source $::env(SHARED_HOOKS)/slice_global_place.tcl

# ---------------------------------------------------------------------------
# Port buffers beside their logic
# ---------------------------------------------------------------------------
# buffer_ports leaves each buffer on its pin. The passing-bus pins lie over
# the slices, where the nearest rows are a slice height away and the detailed
# placer gives up, so every port buffer is moved to the mean place of the
# cells or macro pins that it meets inside.
set moved 0
foreach bterm [$block getBTerms] {
  set outer [$bterm getNet]
  if {$outer eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue

  set buffers [lmap iterm [$outer getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {[llength $buffers] != 1} continue
  set buffer [lindex $buffers 0]

  set xs {}
  set ys {}
  foreach iterm [$buffer getITerms] {
    set inner [$iterm getNet]
    if {$inner eq "NULL" || $inner eq $outer || [$iterm isSpecial]} continue
    foreach other [$inner getITerms] {
      set inst [$other getInst]
      if {$inst eq $buffer} continue
      if {[[$inst getMaster] isBlock]} {
        set box [$other getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      } else {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} continue

  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr moved
}
utl::info FLW 931 "Moved $moved port buffers beside their logic."
