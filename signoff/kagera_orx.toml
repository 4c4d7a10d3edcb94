# Kagera-ORX sign-off configuration
include = "signoff/kagera_orx.limits.toml"
design = "design.json"

# The flat block has about 117,000 instances, so every tool gets four times its usual time.
patience = 4

# The final database is the ECO's (make eco), a flow variant of its own.
[vars]
flow = "build/flow/results/asap7/kagera_orx/base"
results = "build/flow/results/asap7/kagera_orx/eco"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Kit macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers are word aligned (byte address, word aligned in the APB port table), so the two low address bits select nothing"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kagera_orx.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/kagera_orx.scan.sdc"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, so the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "tx_rst_n", "presetn"]
modes = ["func"]
reason = "each reset port clears only the asynchronous stages of its reset synchronizers (orx_reset_sync), whose two plain flops then assert and release rst on the clock edge; test_mode is held low in operation, so the scan bypass is closed"

[[crossing]]
scheme = "reset"
from = ["u_ingest.u_adc_side_reset.rst_late", "u_ingest.u_tx_side_reset.rst_late"]
modes = ["func"]
reason = "a stream side's synchronized reset clears a core_clk reset synchronizer, which holds the FIFO read side in reset until the write side has been reset and released"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_adc_fifo.write_gray", "u_ingest.u_ref_fifo.write_gray", "u_ingest.u_adc_fifo.read_gray", "u_ingest.u_ref_fifo.read_gray"]
gated_by = ["u_ingest.adc_reset_pending", "u_ingest.tx_reset_pending"]
reason = "FIFO pointers in Gray code, registered in their own clock and moving by one code per write or read, into two flops of the other clock (orx_async_fifo). The core-side stages are also cleared by the read side's reset hold, a core_clk flop that keeps the read side in reset until the write side has been reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_core.run_adc", "u_ingest.u_core.run_tx"]
reason = "run levels, registered in core_clk and held for a whole capture, into two flops of each stream clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_adc.u_writer.busy", "u_ingest.u_ref.u_writer.busy"]
gated_by = ["u_ingest.adc_reset_pending", "u_ingest.tx_reset_pending"]
reason = "writer busy levels, registered in the stream clock and held high until three cycles after the last pointer update, into two flops of core_clk, which the read side's reset hold also clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_bridge.u_*.request", "u_control.u_apb_bridge.u_*.acknowledge"]
reason = "request and acknowledge toggles of the four APB handshakes (orx_handshake), each a register that changes once per transfer, into two flops of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_capture_counter.count_gray", "u_control.u_capture_counter.count_binary[15]"]
reason = "CAPTURE_COUNT in Gray code, registered in core_clk, into 16 flops of pclk; it moves by one code per coefficient set, and sets are at least twelve core cycles apart, longer than a pclk period. Synthesis merged the top Gray bit with the equal top binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_adc_fifo.storage", "u_ingest.u_ref_fifo.storage"]
reason = "a FIFO entry is written a full write-pointer crossing before the read side selects it, and the core loads it only while the FIFO is not empty, which follows from the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_regs.command_actions", "u_control.u_apb_regs.commit_settings", "u_control.u_apb_regs.debug_command", "u_control.u_apb_regs.debug_address", "u_control.u_apb_regs.debug_data"]
reason = "CTRL actions, committed settings and debug requests are loaded into pclk registers with or before the request toggle and kept until the core has taken them, because a CTRL write waits for the previous acknowledge and a debug access holds the bus until its response; core_clk uses them only in the valid cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_debug_window.response_data", "u_control.u_debug_window.response_error", "u_control.u_status_report.message"]
reason = "debug responses and status messages are loaded into core_clk registers with or before the request toggle and kept until pclk has taken them, because a status message is sent only after the previous acknowledge and a response changes only on the next debug request; pclk uses them only in the valid cycle of the synchronized request"

# Hand-off views, committed by make handoff-views after make handoff
[[rebuilt]]
committed = "views/kagera_orx.lef"
built = "build/handoff/kagera_orx.lef"

[[rebuilt]]
committed = "views/kagera_orx_SS.lib"
built = "build/handoff/kagera_orx_SS.lib"

[[rebuilt]]
committed = "views/kagera_orx_TT.lib"
built = "build/handoff/kagera_orx_TT.lib"

[[rebuilt]]
committed = "views/kagera_orx_FF.lib"
built = "build/handoff/kagera_orx_FF.lib"

[routing]
top_layer = "M7"

# Coverage exclusions
[[coverage.exclude]]
module = "orx_aligner"
text = ["search_band <= obs_first ? pending_band : active_band", "search_lag <= obs_first ? pending_lag : active_lag"]
reason = "Every pass at the top carries 519 or 2,727 observation samples, so obs_first and obs_last never mark the same sample."

[[coverage.exclude]]
module = "orx_sequencer"
text = ["default: begin"]
reason = "front and solve_state are only loaded with their named codes, and in FRONT_FIT pass_state is only PASS_ISSUE or PASS_RUN because FRONT_FIT_WAIT loads PASS_ISSUE."

[[coverage.exclude]]
module = "orx_gram_store"
text = ["default: begin"]
reason = "The sequencer drives gram_owner with 0, 1 or 2 only."

[[coverage.exclude]]
module = "orx_cordic_vector"
text = ["default: angle = 22'd0;"]
reason = "count stays within 0 to 17, so the angle table is never read past its last entry."

[[coverage.exclude]]
module = "orx_cholesky"
text = ["if (!value[31]) begin"]
reason = "scale_exponent only takes the loaded diagonal, which is a sum of squared magnitudes plus DIAG_LOAD and never negative."

[[coverage.exclude]]
module = "orx_cholesky"
text = ["if (cordic_done) begin"]
reason = "The rotation CORDIC starts with the first diagonal load and is done within 32 cycles, long before back substitution reaches ROTATE_START."

[[coverage.exclude]]
module = "orx_async_fifo"
text = ["end else if (write & full) begin"]
reason = "The core reads both FIFOs whenever they are not empty, at 1 GHz against at most 491.52 MHz of writes, and each side is held in reset while the other is, so a write never finds the eight entries full."

[[coverage.exclude]]
module = "orx_apb_regs"
text = ["end else if (word == ADDR_DBG_CMD) begin", "BUS_DEBUG_SEND: begin", "end else if (debug_ready) begin"]
reason = "The core acknowledges a debug request at least one core cycle before it sends the response, and both return through two-flop pclk synchronizers, so debug_ready is back before the previous DBG_CMD completes and a DBG_CMD never waits in BUS_DEBUG_SEND."

[[coverage.exclude]]
module = "orx_debug_window"
text = ["if (response_ready) begin"]
reason = "The response handshake is acknowledged about 13 ns after a response reaches pclk, while the next request can reach the core no earlier than two pclk cycles later."
