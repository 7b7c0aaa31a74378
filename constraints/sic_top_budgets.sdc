# ============================================================
# sic_top_budgets.sdc
# Top port budgets, resets and clock crossings
# ============================================================

set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ------------------------------------------------------------
# Regressor stream on clk
# ------------------------------------------------------------

set_input_delay  {*}$core -max 500 [get_ports {s_reg_tvalid s_reg_tdata* s_reg_tuser* s_reg_tlast}]
set_input_delay  {*}$core -min 0   [get_ports {s_reg_tvalid s_reg_tdata* s_reg_tuser* s_reg_tlast}]
set_output_delay {*}$core -max 500 [get_ports s_reg_tready]
set_output_delay {*}$core -min 0   [get_ports s_reg_tready]

# ------------------------------------------------------------
# Observation stream on clk
# ------------------------------------------------------------

set_input_delay  {*}$core -max 450 [get_ports {s_obs_tvalid s_obs_tdata* s_obs_tuser* s_obs_tlast}]
set_input_delay  {*}$core -min 0   [get_ports {s_obs_tvalid s_obs_tdata* s_obs_tuser* s_obs_tlast}]
set_output_delay {*}$core -max 450 [get_ports s_obs_tready]
set_output_delay {*}$core -min 0   [get_ports s_obs_tready]

# ------------------------------------------------------------
# Weight stream on clk
# ------------------------------------------------------------

set_output_delay {*}$core -max 450 [get_ports {m_wgt_tvalid m_wgt_tdata* m_wgt_tuser* m_wgt_tlast}]
set_output_delay {*}$core -min 0   [get_ports {m_wgt_tvalid m_wgt_tdata* m_wgt_tuser* m_wgt_tlast}]
set_input_delay  {*}$core -max 450 [get_ports m_wgt_tready]
set_input_delay  {*}$core -min 0   [get_ports m_wgt_tready]

# ------------------------------------------------------------
# Register access on pclk
# ------------------------------------------------------------

set_input_delay  {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-flop
# synchronizers in each clock; rst_n also gates the stream handshakes at
# once. Each is bounded to one core period, which includes the budget of a
# handshake output that it gates, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------

# An APB transfer crosses by request and acknowledge toggles through two-flop
# synchronizers, with its address, data and response held stable until the
# toggle is seen. Every path between the clocks is bounded to one core
# period, less than the two synchronizer stages, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
