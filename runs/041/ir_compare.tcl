# ---------------------------------------------------------------------------
# ir_compare.tcl  Static VDD drop of a top clock tree database
# ---------------------------------------------------------------------------
# Run 041: make's 'run' target in each scratch tree, with IR_OUT naming the
# voltage file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tsb_slice"} { set_pdnsim_inst_power -inst [$inst getName] -power 0.03583 }
}
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.5E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.5E-01
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
analyze_power_grid -net VDD -source_type BUMPS -voltage_file $::env(IR_OUT)
