# ---------------------------------------------------------------------------
# slice_pdn.tcl  Slice power grid, M1 to M5
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Rails and straps
# ===========================================================================
# The M5 straps are the slice's supply pins, so the top drops its via stacks
# onto them. Nothing of the grid lies above M5.
define_pdn_grid -name slice -voltage_domains CORE -pins M5

add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 2.7

# Register file columns
# Each register file draws about 5 mA through its M4 bars, and under the
# one or two strap pairs that cross it the drop reached 0.80% (run 015).
# Over the register files the grid also takes the pairs of the half-pitch
# set, whose first straps' centres stand 5.4 um after the others', where a
# pair lies wholly over a register file with 0.096 um to spare at either
# edge, so that each register file lies under three pairs. They belong to
# the slice grid, because only its straps become the pins that the top's
# via stacks land on.
set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set core_x  [expr {double([[$block getCoreArea] xMin]) / $units}]
set pitch   5.4
set margin  0.096
set before  0.06
set after   [expr {0.12 / 2 + 0.072 + 0.12}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    dict set columns [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]
  }
}
dict for {left right} $columns {
  set first [expr {int(ceil(($left + $margin + $before - $core_x - $pitch) / $pitch))}]
  set last  [expr {int(floor(($right - $margin - $after - $core_x - $pitch) / $pitch))}]
  if {$last >= $first} {
    add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
      -offset [expr {$pitch + $pitch * $first}] -number_of_straps [expr {$last - $first + 1}]
  }
}

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# ===========================================================================
# Register files
# ===========================================================================
# Their supply pins are M4 bars across the whole macro, met by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
