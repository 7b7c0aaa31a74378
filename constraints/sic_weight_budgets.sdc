# ============================================================
# sic_weight_budgets.sdc
# Weight engine port budgets and SRAM derates
# ============================================================

# ------------------------------------------------------------
# SRAM derates
# ------------------------------------------------------------

# The SRAM views are typical only, so 10% stands for the corner spread.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

set outside [at_mean_arrival clk]

# ------------------------------------------------------------
# Bus ports on clk
# ------------------------------------------------------------

# As for the banks: 650 ps outside each port leaves 320 ps on each side of
# a partition boundary and 330 ps for the top wire between them.
set bus_delay    650
set bus_inputs   [get_ports {wiss_* rst_n}]
set bus_outputs  [get_ports {obs_head_* beat_taken gain_*  rd_done}]

set_input_delay  {*}$outside -max $bus_delay $bus_inputs
set_input_delay  {*}$outside -min 0          $bus_inputs
set_output_delay {*}$outside -max $bus_delay $bus_outputs
set_output_delay {*}$outside -min 0          $bus_outputs

# The returns come from the near banks' return registers, which stand at
# their inner edges across the 10.8 um channel, so the top wire needs far
# less than the 330 ps of a bus port. 550 ps outside leaves the near bank
# its 320 ps, 230 ps for that wire and 420 ps for the valid's fan-out to
# the 302 flops of the gain input register.
set return_delay  550
set return_inputs [get_ports {retw_* rete_*}]

set_input_delay  {*}$outside -max $return_delay $return_inputs
set_input_delay  {*}$outside -min 0             $return_inputs

# The snapshot word is a read of flops through the weight engine, between
# two registers of the top within 40 um of the pins: 200 ps outside at the
# address and 250 ps at the data leave 520 ps for the word select inside.
set_input_delay  {*}$outside -max 200 [get_ports rd_addr*]
set_input_delay  {*}$outside -min 0   [get_ports rd_addr*]
set_output_delay {*}$outside -max 250 [get_ports rd_data*]
set_output_delay {*}$outside -min 0   [get_ports rd_data*]

# ------------------------------------------------------------
# Stream ports on clk
# ------------------------------------------------------------

# The stream ports face the top's own ports across 10 um or less, so they
# take the top's budgets of 450 ps plus 50 ps for that wire.
set stream_delay   500
set stream_inputs  [get_ports {s_obs_tvalid s_obs_tdata* s_obs_tuser* s_obs_tlast m_wgt_tready}]
set stream_outputs [get_ports {s_obs_tready m_wgt_tvalid m_wgt_tdata* m_wgt_tuser* m_wgt_tlast}]

set_input_delay  {*}$outside -max $stream_delay $stream_inputs
set_input_delay  {*}$outside -min 0             $stream_inputs
set_output_delay {*}$outside -max $stream_delay $stream_outputs
set_output_delay {*}$outside -min 0             $stream_outputs

# ------------------------------------------------------------
# Raw reset
# ------------------------------------------------------------

# rst_raw_n is the top's reset pin before its synchronizer and gates the
# stream handshakes at once. It is bounded to one core period, including
# the output budget of the handshakes it gates, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_raw_n]
set_false_path -hold -from [get_ports rst_raw_n]
