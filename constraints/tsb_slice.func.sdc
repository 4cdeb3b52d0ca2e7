# ---------------------------------------------------------------------------
# tsb_slice.func.sdc  Functional mode constraints of one slice
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ===========================================================================
# Clock
# ===========================================================================
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has only a typical view. Its delays carry 10% either
# way, and both its setup and its hold checks are made 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# ===========================================================================
# Drivers and loads
# ===========================================================================
# The timing views of the slice are written with timing_view set, because
# write_timing_model adds a driving cell's delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================
# Every port path joins a top register and a slice register on one balanced
# tree. The cycle less uncertainty (35 ps), clock derate (15 ps, about half
# on each side), clock to output (124 ps) and setup (35 ps) leaves 902 ps of
# wire and logic. The slice keeps 300 ps of it behind an input and 250 ps
# ahead of an output, and the top gets 602 and 652 ps. rst_n reaches every
# register with a reset, so the slice keeps 600 ps for its tree. Minimum
# delays take the top register's clock to output at FF (45 ps) less its
# derate, and its hold with derate and no wire for outputs.
set outside [at_mean_arrival clk]

set input_max     734
set reset_max     434
set enable_max    100
set input_min      35
set output_max    694
set output_min     20

# Load request (west)
set load_in [get_ports {load_valid load_addr[*] load_tag[*]}]
set_input_delay {*}$outside -max $input_max $load_in
set_input_delay {*}$outside -min $input_min $load_in

# Verdict and read row (west)
set verdict_out [get_ports {verdict_valid verdict_tag[*] verdict_mask[*] verdict_replay read_data[*]}]
set_output_delay {*}$outside -max $output_max $verdict_out
set_output_delay {*}$outside -min $output_min $verdict_out

# Drain (west)
set drain_in [get_ports {drain_grant drain_done drain_done_slot[*]}]
set_input_delay {*}$outside -max $input_max $drain_in
set_input_delay {*}$outside -min $input_min $drain_in

set drain_out [get_ports {drain_valid drain_empty drain_slot[*] drain_addr[*] drain_mask[*] drain_eligible}]
set_output_delay {*}$outside -max $output_max $drain_out
set_output_delay {*}$outside -min $output_min $drain_out

# Configuration and status (west)
set control_in [get_ports {forward_enable drain_enable flush watermark[*] age_limit[*]}]
set_input_delay {*}$outside -max $input_max $control_in
set_input_delay {*}$outside -min $input_min $control_in

set_output_delay {*}$outside -max $output_max [get_ports {occupancy[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {occupancy[*]}]

# Store row (east)
set store_in [get_ports {store_valid store_addr[*] store_mask[*] store_data[*]}]
set_input_delay {*}$outside -max $input_max $store_in
set_input_delay {*}$outside -min $input_min $store_in

set_output_delay {*}$outside -max $output_max [get_ports store_space]
set_output_delay {*}$outside -min $output_min [get_ports store_space]

# Reset and scan (west)
set_input_delay {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# scan_en stays free in this mode so that the flow times and repairs the
# shift paths at the functional clock. It has no launching register at the
# top, so it is given 100 ps of top wiring and the rest of the cycle for its
# tree to 5,500 scan flops. The shift mode holds it at 1.
set_input_delay {*}$outside -max $enable_max [get_ports scan_en]
set_input_delay {*}$outside -min $input_min  [get_ports scan_en]

set_input_delay  {*}$outside -max $input_max  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $input_min  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
