# ---------------------------------------------------------------------------
# tsb_slice.shift.sdc  Scan shift mode constraints of one slice
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ===========================================================================
# Clock and mode
# ===========================================================================
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Every register takes its scan input while scan_en is high, and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================
# The wires are those of the functional mode, so the budgets in picoseconds
# are kept. Hold, which does not depend on the period, is checked against
# the same minimum delays.
set outside [at_mean_arrival clk]

set input_max     734
set reset_max     434
set input_min      35
set output_max    694
set output_min     20

# Scan chains (west)
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $input_min  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# Reset (west)
set_input_delay {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Load, drain and configuration inputs (west), store row (east)
set data_in [get_ports {load_valid load_addr[*] load_tag[*] drain_grant drain_done drain_done_slot[*]
                        forward_enable drain_enable flush watermark[*] age_limit[*]
                        store_valid store_addr[*] store_mask[*] store_data[*]}]
set_input_delay {*}$outside -max $input_max $data_in
set_input_delay {*}$outside -min $input_min $data_in

# Verdict, read row, drain and status outputs (west), store space (east)
set data_out [get_ports {verdict_valid verdict_tag[*] verdict_mask[*] verdict_replay read_data[*]
                         drain_valid drain_empty drain_slot[*] drain_addr[*] drain_mask[*]
                         drain_eligible occupancy[*] store_space}]
set_output_delay {*}$outside -max $output_max $data_out
set_output_delay {*}$outside -min $output_min $data_out
