# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside [at_mean_arrival clk_fe]

# cell input, clk_fe
set cell_inputs [get_ports {s_cell_tvalid s_cell_tdata[*] s_cell_tuser s_cell_tlast}]
set_input_delay {*}$fe_outside -max 20.0 $cell_inputs
set_input_delay {*}$fe_outside -min 0.0 $cell_inputs
set_output_delay {*}$fe_outside -max 20.0 [get_ports s_cell_tready]
set_output_delay {*}$fe_outside -min 0.0 [get_ports s_cell_tready]

# viterbi ports, clk_core
set viterbi_inputs [get_ports {m_metric_tready s_dec_valid s_dec_data[*] s_dec_last}]
set viterbi_outputs [get_ports {m_metric_tvalid m_metric_tdata[*] m_metric_tlast m_metric_tuser[*] s_dec_ready}]
set_input_delay {*}$core_outside -max 4.4 $viterbi_inputs
set_input_delay {*}$core_outside -min 0.0 $viterbi_inputs
set_output_delay {*}$core_outside -max 4.4 $viterbi_outputs
set_output_delay {*}$core_outside -min 0.0 $viterbi_outputs

# status, clk_core
set status_outputs [get_ports {status_busy status_frame_done status_error status_idle}]
set_output_delay {*}$core_outside -max 6.1 $status_outputs
set_output_delay {*}$core_outside -min 0.0 $status_outputs

# scan ports, chain 0 on clk_fe and the others on clk_core
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fe_outside -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fe_outside -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[0]}]

# resets
# rst_core_n and rst_fe_n are asynchronous and reach only the reset synchronizers, the fifo's clk_fe flag of the core
# and, in test mode, the synchronizers' bypass, so their spread is bounded to one clk_core period and they get no
# hold check
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]

# clock crossings
# clk_core and clk_fe are asynchronous and meet only at gray pointers and reset flags behind synchronizers,
# so each crossing is bounded to one clk_core period, which keeps a pointer's bits within one code, and gets no hold check
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
