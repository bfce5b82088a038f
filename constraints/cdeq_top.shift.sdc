# ===========================================================================
# cdeq_top.shift.sdc : top constraints in scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks clk and cfg_clk
# ---------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk cfg_clk}]

# Every flip-flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {out_valid out_data*}]

# ---------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival cfg_clk]

# ports on clk, the chains 0 to 10 among them
set inputs [get_ports {rst_n in_valid in_data* out_ready scan_en scan_in[0] scan_in[1] scan_in[2]
                       scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                       scan_in[10]}]
set outputs [get_ports {in_ready out_valid out_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                        scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                        scan_out[10]}]
set_input_delay  {*}$core -max 3000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0    $outputs

# ports on cfg_clk, the chain 11 among them
set inputs [get_ports {cfg_rst_n cfg_valid cfg_data* scan_in[11]}]
set outputs [get_ports {cfg_ready scan_out[11]}]
set_input_delay  {*}$fabric -max 3000 $inputs
set_input_delay  {*}$fabric -min 0    $inputs
set_output_delay {*}$fabric -max 3000 $outputs
set_output_delay {*}$fabric -min 0    $outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n is asynchronous and enters a two-flop synchronizer on clk. Its wire
# to the first stage is bounded to one core period, and hold is not checked.
set_max_delay -ignore_clock_latency 888 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and enters a two-flop synchronizer on cfg_clk,
# bounded in the same way.
set_max_delay -ignore_clock_latency 888 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ---------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ---------------------------------------------------------------------------

# The clocks stay asynchronous while shifting, since the chains never mix
# them. The Gray pointers and the reset handshake keep the bound of the
# functional mode, and hold is not checked on them.
set first_stages [get_pins -hierarchical *meta*/D]
set_max_delay -ignore_clock_latency 888 -from [get_clocks cfg_clk] -to $first_stages
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk]     -to $first_stages
set_false_path -hold -from [get_clocks cfg_clk] -to $first_stages
set_false_path -hold -from [get_clocks clk]     -to $first_stages

# The FIFO words are written on cfg_clk and read on clk only once the
# synchronized write pointer shows them, two core cycles after the pointer
# moved, so they get the same bound.
set fifo_words [get_cells -hierarchical {*g_word*.header* *g_word*.payload*}]
set_max_delay -ignore_clock_latency 888 -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
