# Kagera-ORX scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# Every clock shifts at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name adc_clk -period 10000 [get_ports adc_clk]
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the test controls for shift
# test_mode bypasses the reset synchronizers and scan_en selects SI and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Ports
# Every timed port gets 45% of the 10 ns shift period against its own clock.
set core_outside [at_mean_arrival core_clk]
set adc_outside [at_mean_arrival adc_clk]
set tx_outside [at_mean_arrival tx_clk]
set apb_outside [at_mean_arrival pclk]
set core_inputs [get_ports {coef_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {coef_data[*] coef_valid coef_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set adc_inputs [get_ports {adc_data[*] scan_in[5]}]
set tx_inputs [get_ports {ref_a_data[*] ref_b_data[*] scan_in[6]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[7]}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 4500 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_input_delay {*}$adc_outside -min 0 $adc_inputs
set_input_delay {*}$adc_outside -max 4500 $adc_inputs
set_output_delay {*}$adc_outside -min 0 [get_ports {scan_out[5]}]
set_output_delay {*}$adc_outside -max 4500 [get_ports {scan_out[5]}]
set_input_delay {*}$tx_outside -min 0 $tx_inputs
set_input_delay {*}$tx_outside -max 4500 $tx_inputs
set_output_delay {*}$tx_outside -min 0 [get_ports {scan_out[6]}]
set_output_delay {*}$tx_outside -max 4500 [get_ports {scan_out[6]}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs

# Asynchronous inputs
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock adc_clk 0 [get_ports adc_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# The four resets are asserted asynchronously and leave their synchronizers on a clock edge,
# so only their spread is bounded, as in operation: 2 ns, well inside the shortest specified reset pulse (8.14 ns).
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n tx_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n tx_rst_n presetn}]

# test_mode bypasses the reset synchronizers, so presetn and core_rst_n reach pready, pslverr and
# irq through gates alone. Those paths keep the 2 ns bound from pin to pin, so their bound adds
# the 4.5 ns output delay that the endpoint takes off. In functional mode the same flags come
# from the synchronizers' asynchronous clear, which is not timed.
set_max_delay [expr {2000 + 4500}] -ignore_clock_latency -from [get_ports {core_rst_n presetn}] -to [get_ports {pready pslverr irq}]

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
