# Kagera-ORX functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name adc_clk -period 2712.67 [get_ports adc_clk]
create_clock -name tx_clk -period 2034.5 [get_ports tx_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Setup uncertainty is 3% of each period, rounded up
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 81.4 [get_clocks adc_clk]
set_clock_uncertainty -setup 61.1 [get_clocks tx_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the test controls low
# Shift is timed in its own mode, and test_mode is tied low in operation, so no reset
# synchronizer is bypassed here and each raw reset reaches only its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty views are typical only, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ADC bus
# adc_data is source-synchronous with the forwarded adc_clk, so it is timed from the clock pin
# edge and not from the mean register arrival.
set_input_delay -clock adc_clk -min 0 [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -max 1200 [get_ports {adc_data[*]}]

# Reference buses
set tx_outside [at_mean_arrival tx_clk]
set_input_delay {*}$tx_outside -min 0 [get_ports {ref_a_data[*] ref_b_data[*]}]
set_input_delay {*}$tx_outside -max 1000 [get_ports {ref_a_data[*] ref_b_data[*]}]

# Coefficient stream
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -min 0 [get_ports {coef_data[*] coef_valid coef_last}]
set_output_delay {*}$core_outside -max 450 [get_ports {coef_data[*] coef_valid coef_last}]
set_input_delay {*}$core_outside -min 0 [get_ports coef_ready]
set_input_delay {*}$core_outside -max 450 [get_ports coef_ready]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs

# Scan ports
# Chains 0 to 4 run on core_clk, 5 on adc_clk, 6 on tx_clk and 7 on pclk. Each port gets 45% of
# its chain's period.
set adc_outside [at_mean_arrival adc_clk]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$adc_outside -min 0 [get_ports {scan_in[5]}]
set_input_delay {*}$adc_outside -max 1220.7 [get_ports {scan_in[5]}]
set_output_delay {*}$adc_outside -min 0 [get_ports {scan_out[5]}]
set_output_delay {*}$adc_outside -max 1220.7 [get_ports {scan_out[5]}]
set_input_delay {*}$tx_outside -min 0 [get_ports {scan_in[6]}]
set_input_delay {*}$tx_outside -max 915.6 [get_ports {scan_in[6]}]
set_output_delay {*}$tx_outside -min 0 [get_ports {scan_out[6]}]
set_output_delay {*}$tx_outside -max 915.6 [get_ports {scan_out[6]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -max 4500 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {scan_out[7]}]


# Asynchronous inputs
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock adc_clk 0 [get_ports adc_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# The four resets are asserted asynchronously and leave their synchronizers on a clock edge,
# so only their spread is bounded: 2 ns, well inside the shortest specified reset pulse (8.14 ns).
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n tx_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n tx_rst_n presetn}]

# Crossings
# Every first synchronizer stage (Gray pointers, request and acknowledge toggles, run and busy
# levels) is bounded by one core_clk period, the faster clock on every crossing, so a Gray
# pointer never moves by more than one code within the sampling window. Each bound starts only
# in the clocks that cross into the stage, so the stage's own synchronous reset keeps its
# ordinary setup and hold checks.
proc sync_inputs {patterns} {
  return [get_pins -of_objects [get_cells -hierarchical $patterns] -filter "direction == input && name == D"]
}

# Synchronizers on core_clk
set core_sync_inputs [sync_inputs {u_ingest.u_*_fifo.u_write_pointer_sync.meta* u_ingest.u_core.u_busy_*_sync.meta* u_control.u_apb_bridge.u_command.u_request_sync.meta* u_control.u_apb_bridge.u_debug_request.u_request_sync.meta* u_control.u_apb_bridge.u_debug_response.u_acknowledge_sync.meta* u_control.u_apb_bridge.u_status.u_acknowledge_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {adc_clk tx_clk pclk}] -to $core_sync_inputs
set_false_path -hold -from [get_clocks {adc_clk tx_clk pclk}] -to $core_sync_inputs

# Synchronizers on adc_clk
set adc_sync_inputs [sync_inputs {u_ingest.u_adc_fifo.u_read_pointer_sync.meta* u_ingest.u_adc.u_writer.u_run_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $adc_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $adc_sync_inputs

# Synchronizers on tx_clk
set tx_sync_inputs [sync_inputs {u_ingest.u_ref_fifo.u_read_pointer_sync.meta* u_ingest.u_ref.u_writer.u_run_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $tx_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $tx_sync_inputs

# Synchronizers on pclk
set pclk_sync_inputs [sync_inputs {u_control.u_apb_bridge.u_command.u_acknowledge_sync.meta* u_control.u_apb_bridge.u_debug_request.u_acknowledge_sync.meta* u_control.u_apb_bridge.u_debug_response.u_request_sync.meta* u_control.u_apb_bridge.u_status.u_request_sync.meta* u_control.u_capture_count_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $pclk_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $pclk_sync_inputs

# The bounds on registers below name their output nets, which keep their names when the
# scan swap rebuilds the registers.
# FIFO entries are written a full pointer crossing before the read side can select them, so the
# read mux path is a crossing bounded by one core_clk period.
set fifo_entries [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical {u_ingest.u_adc_fifo.storage* u_ingest.u_ref_fifo.storage*}] -filter "direction == output"]]
set_max_delay 1000 -ignore_clock_latency -through $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -through $fifo_entries -to [get_clocks core_clk]

# Handshake data is held in its source register from the send edge until the acknowledge
# returns, and is sampled only on the synchronized valid pulse. Commands, settings and debug
# requests go from pclk to core_clk.
set apb_held [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical {u_control.u_apb_regs.commit_settings* u_control.u_apb_regs.command_actions* u_control.u_apb_regs.debug_command* u_control.u_apb_regs.debug_address* u_control.u_apb_regs.debug_data*}] -filter "direction == output"]]
set_max_delay 1000 -ignore_clock_latency -through $apb_held -to [get_clocks core_clk]
set_false_path -hold -through $apb_held -to [get_clocks core_clk]

# Debug responses and status messages go from core_clk to pclk under the same handshake.
set core_held [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical {u_control.u_debug_window.response_data* u_control.u_debug_window.response_error* u_control.u_status_report.message*}] -filter "direction == output"]]
set_max_delay 1000 -ignore_clock_latency -through $core_held -to [get_clocks pclk]
set_false_path -hold -through $core_held -to [get_clocks pclk]

# Each stream side's reset also clears the core side through a reset synchronizer, whose
# asynchronous clear (and, in test mode, its bypass) it reaches from another domain.
set side_resets [get_cells -hierarchical {u_ingest.u_adc_side_reset.rst_late* u_ingest.u_tx_side_reset.rst_late*}]
set_max_delay 1000 -ignore_clock_latency -from $side_resets -to [get_clocks core_clk]
set_false_path -hold -from $side_resets -to [get_clocks core_clk]
