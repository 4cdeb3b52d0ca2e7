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

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# ===========================================================================
# Register files
# ===========================================================================
# Their supply pins are M4 bars across the whole macro, met by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
