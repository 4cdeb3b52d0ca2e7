# ---------------------------------------------------------------------------
# pdn.tcl  Top power mesh on M8 and M9 with stacks to M5
# ---------------------------------------------------------------------------
# Masters of the hardened slices and register files, from the placed instances.
proc masters_named {pattern} {
  set names [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} continue
    $master getName
  }]]
  if {![llength $names]} {
    error "no block master matches $pattern"
  }
  return $names
}

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M9 straps are as wide as M9 allows (2 um, M9.W.5) and each rail has one
# every 6.25 um, so that every 16 um bump covers two or three straps of its
# own rail wherever it lands. With 1.6 um straps every 12.5 um, the drop
# analysis of run 011 with M9 ten times less resistive fell from 22.7 to
# 17.2 mV at the top's cells.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 2.70
# The M8 period divides the slice pitch, so every slice gets the same
# landings, one for each net every 6.48 um along its M5 straps. M8 carries
# no signal, and its straps are as wide as the 2 um maximum (M8.W.5): the
# east column, 34 um east of the last VDD bump column, dropped 29.5 mV over
# 0.8 um straps (run 010).
set m8_width 2.000
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$::env(M8_PERIOD) / 2 - $m8_width}] \
  -pitch $::env(M8_PERIOD) -offset 1.00
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.125 -pitch 6.25 -offset 2.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stock via arrays break the V6, V7 and V8 spacing rules, so the stacks get
# explicit cut pitches. A stack from M5 to an M8 strap is at most eight cuts
# tall: with ten, its M6 landings were 756 nm tall, over M6's maximum width
# of 640 nm (M6.W.2 at 1,086 sampled places, run 010); eight make 600 nm.
set stack_rows 8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Each slice's M5 straps are its supply pins and meet every M8 strap that
# crosses them. Over a slice M6 is the top's only horizontal layer, and an
# eight-row landing (600 nm) closes it across a whole gcell row at each
# stack, so these stacks are four rows tall.
define_pdn_grid -macro -name slices -cells [masters_named tsb_slice] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# ---------------------------------------------------------------------------
# Register files
# ---------------------------------------------------------------------------
define_pdn_grid -macro -name rams -cells [masters_named fakeregfile*] \
  -voltage_domains CORE -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
                                   $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# Two core M5 straps cross each 8.36 um register file, and the drop analysis
# of a scratch floorplan put 58% of the mask file's VDD drop between its M8
# landing and its M4 rails (run 037's sign-off: 17.7 mV, over the 17.5 mV
# share). Straps every 2.16 um over the files took it to 0.79 of that in the
# same analysis, for 18 of the 174 M5 tracks over a file.
add_pdn_stripe -grid rams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
