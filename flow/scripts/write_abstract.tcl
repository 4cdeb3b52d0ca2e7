# ---------------------------------------------------------------------------
# write_abstract.tcl  Slice LEF or one corner's Liberty view
# ---------------------------------------------------------------------------
set view $::env(ABSTRACT_VIEW)
set out  $::env(ABSTRACT_DIR)

# LEF
if {$view eq "lef"} {
  read_db $::env(ABSTRACT_ODB)
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  exit
}

# Liberty
# Only this corner's libraries are read.
set corner_libs [string toupper $view]_LIB_FILES
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Without a driving cell on the inputs, the arcs start at the pins.
set ::timing_view 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics once routed, estimates once every cell is placed
set spef [file rootname $::env(ABSTRACT_ODB)].spef
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {[file exists $spef]} {
  read_spef $spef
} elseif {$unplaced == 0} {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $::env(ABSTRACT_ODB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
  $out/$::env(DESIGN_NAME)_$view.lib
