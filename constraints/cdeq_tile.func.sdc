# ===========================================================================
# cdeq_tile.func.sdc : tile constraints in functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample and configuration inputs
set ports [get_ports {rst smp_* cd_* ctl_*}]
set_input_delay {*}$outside -max 300 $ports
set_input_delay {*}$outside -min 0   $ports

# tap broadcast, one register in the spine for all eight tiles
set_input_delay {*}$outside -max 600 [get_ports tap_data*]
set_input_delay {*}$outside -min 0   [get_ports tap_data*]

# global enable
set_input_delay {*}$outside -max 350 [get_ports run]
set_input_delay {*}$outside -min 0   [get_ports run]

# gradient outputs
set_output_delay {*}$outside -max 350 [get_ports grad_*]
set_output_delay {*}$outside -min 0   [get_ports grad_*]

# soft symbol outputs
set_output_delay {*}$outside -max 300 [get_ports sym_*]
set_output_delay {*}$outside -min 0   [get_ports sym_*]

# scan ports
set_input_delay  {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
