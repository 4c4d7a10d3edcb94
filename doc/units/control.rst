Registers, crossings and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control unit (orx_control) holds the APB register file in the pclk domain and the sequencer, the settings and the debug window in the core domain. Four toggle handshakes carry commands, debug requests, debug responses and status between the two domains. The unit also contains the reset synchronizers of both domains and of each domain's view of the other. The top level adds the port mux of the ten bank macros (orx_bank_ports), the four unit clock gates and the engine.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Content
   * - orx_apb_regs
     - pclk
     - APB slave, registers, STATUS, irq, pclk halves of the handshakes
   * - orx_apb_bridge, orx_handshake
     - pclk and core_clk
     - the four handshakes, each with a two-flop synchronizer (orx_sync) in each direction
   * - orx_settings
     - core_clk
     - committed and active settings
   * - orx_sequencer
     - core_clk
     - phases, passes, continuous mode, abort, memory owners, clock gate enables
   * - orx_status_report
     - core_clk
     - status messages to the register file
   * - orx_capture_counter
     - core_clk
     - count of accepted coef_last beats for CAPTURE_COUNT
   * - orx_debug_window
     - core_clk
     - debug reads and writes of the 11 macros
   * - orx_bank_ports
     - core_clk
     - and-or mux of ingest writes, bank reads and debug accesses onto the ten bank macros, selected by a registered copy of the bank owner at each macro

APB access
^^^^^^^^^^

prdata, pready and pslverr are registered, and the reset flags described below also force pready and pslverr without a clock edge. An access to any register other than CTRL and DBG_CMD completes with pready high in the first cycle of the access phase, which is no wait state, and never with PSLVERR. A write to a pclk-domain register takes effect at the end of the setup phase. The register map and reset values are those of the interface specification. RESULT_LAG holds each band's absolute peak lag as a 12-bit two's complement number, which covers every lag from -16 to 1038 (NOMINAL 0 to 1023). The lag ports of the sequencer, bank read and aligner are 12 bits wide for the same reason (LAG_BITS).

A write to CTRL sends the five action bits to the core. It completes without a wait state when the previous command has been acknowledged, and otherwise holds pready low until it has. The command is launched on the pclk edge that completes the transfer, not at the end of the setup phase. Launched from the setup phase, a START could reach an idle ingest quickly enough for both streams to sample words before the write had completed. From the completing edge, the first words of a capture are sampled at least 8 ns later. A write to DBG_CMD holds pready low for the whole round trip to the core. If core_rst_n is asserted when either is set up, or while either waits or completes, the write ends with PSLVERR. It has no effect, except that a debug access that the core had already done keeps it. Its request is held back from the assertion on, through the asynchronous stage of the core reset synchronizer in pclk, and the transfer completes once the reset is seen in pclk, at most two pclk cycles later.

A transfer that starts while the register file itself is in reset (presetn asserted, or released less than four pclk edges ago) waits with pready low and completes normally once the reset has been released. A transfer in progress when presetn is asserted waits with pready low and is served again from its access phase once the register file has left reset. The slave starts a transfer from its access phase when it did not see the setup phase.

The reset synchronizers assert their reset two clock edges after the pin, so that it reaches synchronous-reset flops and clock-gate enables only on an edge. In those two pclk edges the register file still runs. To keep any transfer from completing there, the asynchronous stage of each pclk synchronizer also gives a flag that rises with the pin and falls with the synchronized reset. The presetn flag forces pready, pslverr and irq low and holds back command and debug requests. The core_rst_n flag holds back the same requests and turns a CTRL or DBG_CMD write that completes into PSLVERR. Registers loaded in those two edges are cleared by the synchronized reset that follows.

Settings
^^^^^^^^

CTRL.COMMIT copies every shadow register into a holding register in the pclk domain, and the command carries the set to the core. The core writes it into the committed set in the cycle in which the command arrives. The active set, which the engine uses, is loaded from the committed set in the cycle in which a capture or REFIT starts (the sequencer leaves its wait state). A commit that arrives in that same cycle, or later, applies to the next capture. A write of CTRL with both START and COMMIT applies the new set to that capture, because the start comes at least one cycle after the command. Solve and output keep their own copy of DIAG_LOAD and theta_o, taken when the solve starts, so a continuous capture that starts at the same time cannot change them.

A core reset returns both sets to the register reset values. presetn alone does not change them.

Crossings
^^^^^^^^^

Each handshake toggles a request flop in the source domain, synchronizes it with two flops in the destination domain and returns the toggle the same way. The destination sees one valid cycle per toggle. The data of each handshake is held in source flops from the toggle until the acknowledge returns, and the destination samples it only in its valid cycle. The pclk half of every handshake is reset by presetn or by the core reset seen in pclk, and the core half by the core reset or by presetn seen in core_clk, so both halves always restart together.

.. list-table::
   :header-rows: 1

   * - Channel
     - Direction
     - Data
     - Latency
   * - command
     - pclk to core
     - action bits, committed set (137 bits)
     - the command acts in the core 2 to 3 core cycles after the pclk edge that completes the CTRL write. COMMIT_PENDING reads 0 at most 4 pclk cycles after that edge. A CTRL write directly behind another waits 2 cycles.
   * - debug request
     - pclk to core
     - command, DBG_ADDR, DBG_DATA0 to 3
     - the access starts 2 to 3 core cycles after launch
   * - debug response
     - core to pclk
     - error flag, 128-bit read data
     - a DBG_CMD write completes with 3 or 4 wait states
   * - status
     - core to pclk
     - events, levels, peak results (66 bits)
     - a core event shows in STATUS at most 7 pclk cycles after it occurs

The status message carries the sticky events (DONE, ALIGN_EDGE, SOLVE_FAIL, ABORT), a flag that updates RESULT_LAG and RESULT_PHASE, and the levels BUSY, PHASE and CONT_ACTIVE. A message is sent whenever an event is pending or a level has changed and the previous message has been acknowledged. Events and levels of one message are sampled in the same core cycle, so the message that sets DONE at the end of a single capture also clears BUSY. While a core reset is seen in pclk, BUSY, PHASE and CONT_ACTIVE read 0 and CORE_IN_RESET reads 1. After presetn the core sends its levels again, and events that occurred while the register file was in reset are lost.

CAPTURE_COUNT does not travel in the status message, because a core reset clears the core half of the handshake and would lose a message in flight. A 16-bit counter in the core domain (orx_capture_counter) counts the accepted coef_last beats and is cleared only by presetn seen in core_clk. It keeps a Gray copy of the count, which crosses into pclk through a 16-bit orx_sync and is decoded into CAPTURE_COUNT. Sets are at least twelve core cycles apart, which is longer than a pclk period, so the synchronizer always sees either the old or the new code. A set shows in CAPTURE_COUNT at most 4 pclk cycles after its coef_last beat is accepted, even if a core reset or an abort clears the output at the edge of that beat.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the control unit
   * - core_rst_n
     - The sequencer, settings, debug window, status report and the core halves of the handshakes are reset. A command or debug request in flight is lost. The coefficient-set counter keeps its count. STATUS.CORE_IN_RESET is 1 from 2 pclk edges after assertion until 4 pclk edges after release. From the assertion until it reads 0, writes to CTRL and DBG_CMD complete with PSLVERR, without a wait state once it reads 1. Other registers keep their values and work normally.
   * - presetn
     - The register file and the pclk halves of the handshakes are reset, and the core halves and the coefficient-set counter through presetn seen in core_clk. pready, pslverr and irq are low from the assertion, a transfer in progress is served again after the reset, and a command or debug request still crossing is lost. The engine keeps running and continuous mode goes on.
   * - adc_rst_n, tx_rst_n
     - Seen in core_clk through the ingest unit. During the capture phase (including the wait for idle streams) the capture is aborted, STATUS.ABORT is set and continuous mode ends. A solve or burst in progress completes. In any other phase there is no effect on the sequencer.

Sequencer
^^^^^^^^^

The sequencer runs a front part (capture, align, fit) and a solve part that can overlap in continuous mode. STATUS.PHASE shows the front part while it is active and solve and output (4) otherwise. BUSY is 1 while either part is active. Phase 4 ends, with DONE and BUSY 0, when the output register has taken the twelfth beat, up to two beats before coef_last is accepted. CAPTURE_COUNT shows when the set has left.

.. list-table::
   :header-rows: 1

   * - PHASE
     - Front state
     - Activity
   * - 1
     - wait, capture
     - waits until the ingest reports idle and no debug access is running, loads the active set, pulses capture_start and waits for capture_done
   * - 2
     - align (and the wait before a REFIT)
     - passes A0 to A3 and B0 to B3 with pass_lag_t = NOMINAL - 16 + 8p. After A3 and B3 it waits for the aligner's result of that band.
   * - 3
     - fit wait, fit
     - waits until the previous solve has ended, then runs ceil(90 / GRAM_COLUMNS) passes with pass_band = TARGET, pass_lag_t = L_b, pass_lag_o = L_o and pass_entry = p x GRAM_COLUMNS. Each pass ends with fit_pass_done.
   * - 4
     - (solve)
     - solve_start with DIAG_LOAD and theta_o (the other band's peak phase), until solve_done

The tracker gets theta0, the target band's peak phase. The next align pass starts 11 cycles after the bank read drops pass_busy, and the next fit pass starts 2 cycles after fit_pass_done. When the last fit pass ends, the solve starts 3 cycles later, and in continuous mode the next capture starts 2 cycles later if the ingest is idle. Its align follows its capture, and its fit waits for solve_done of the previous set. The phases take the following core cycles in a top-level simulation with noise stimulus and coef_ready held high.

.. list-table::
   :header-rows: 1

   * - Phase
     - GRAM_COLUMNS = 2
     - GRAM_COLUMNS = 4
   * - capture
     - 6,260
     - 6,260
   * - align (8 passes)
     - 4,417
     - 4,381
   * - fit
     - 124,471 (45 passes)
     - 63,688 (23 passes)
   * - solve and output
     - 3,112
     - 2,968
   * - single START, write to idle
     - 138,410
     - 77,580
   * - REFIT, write to idle
     - 132,170
     - 71,340
   * - continuous mode, between coef_last beats
     - 135,150
     - 74,330

Every solve ends with STATUS.DONE. A solve that meets a non-positive pivot sets SOLVE_FAIL together with DONE and sends no beats. A failed solve does not end continuous mode.

Conflicting requests
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Request
     - Condition
     - Outcome
   * - START or REFIT
     - BUSY
     - ignored, no error
   * - START and REFIT in one write
     - idle
     - START is taken
   * - ABORT with other action bits
     - any
     - ABORT is taken and START, CONT and REFIT are ignored. COMMIT is still applied.
   * - ABORT
     - idle
     - no effect, STATUS.ABORT stays 0
   * - ABORT
     - capture
     - the ingest lowers both runs and drains the FIFOs, the engine units are flushed, STATUS.ABORT is set, continuous mode ends
   * - ABORT
     - align or fit
     - the engine units (bank read to Gram array) are flushed through their reset, STATUS.ABORT is set
   * - ABORT
     - solve and output
     - the solver and the coefficient output are flushed, coef_valid drops and the cut burst has no coef_last. STATUS.ABORT is set.
   * - COMMIT
     - previous commit pending
     - the write waits until the previous command is acknowledged, then both commits apply in order
   * - COMMIT
     - same core cycle as a capture or REFIT start
     - applies to the next capture
   * - DBG_CMD
     - BUSY
     - PSLVERR after the round trip, no access, DBG_DATA unchanged
   * - DBG_CMD and START
     - same core cycle
     - the debug access is done first and the capture starts when it has finished
   * - DBG_CMD
     - bits 1:0 other than READ (1) or WRITE (2), macro above 10, or Gram word above 127
     - PSLVERR, no access

Debug window
^^^^^^^^^^^^

DBG_ADDR bits 11:8 select the macro (0 to 3 capture, 4 to 6 ref_a, 7 to 9 ref_b, 10 Gram) and bits 7:0 the word. A WRITE writes DBG_DATA3 to DBG_DATA0 (bits 127:0) into the word, or DBG_DATA1 and DBG_DATA0 into a Gram word. A READ loads the word into DBG_DATA3 to DBG_DATA0 and a Gram read clears DBG_DATA3 and DBG_DATA2. The window drives the macros only while the engine is idle, when the sequencer gives it ownership of the bank port mux and the Gram store. The kit model of the 256x128 macro ORs write data into the stored word, so a debug write of a bank word in simulation sets bits and never clears them.

Clock gates
^^^^^^^^^^^

Four unit clock gates serve the bank read, unfolder and aligner (align and fit), the tracker and basis (fit), the Gram array (fit) and the solver (solve). Each enable is registered and stays high for 32 cycles after its phase ends so that every pipeline drains and every completion pulse is cleared before its clock stops. The sequencer issues the first pass or the solve start only once the gate is open. The engine reset (core reset or abort flush) is ORed into each gate inside the wrapper, and scan_en drives the test enable.

Testbench
^^^^^^^^^

tests/unit/control/run.sh builds orx_control with behavioural stand-ins for the ingest, the engine units and the memories, and runs it with Verilator at the real clock periods (1 ns core, 10 ns pclk). It prints its progress and ends with the counts of passed and failed checks. It covers the reset values, read and write of every register, unmapped addresses, W1C and irq, COMMIT and REFIT with every pass parameter, the phases of a single capture, START and REFIT while busy, the debug window while idle and busy, ABORT in each phase, adc and tx resets inside and outside the capture, APB during core reset and a core reset during a debug access, presetn alone during a capture, COMMIT back to back, a core reset in each of the four cycles after a coef_last beat, lags at both ends of the NOMINAL range, and a COMMIT swept over every core cycle from 15 before to 14 after an automatic continuous start. It also checks that no command reaches the core before its CTRL write has completed. Changing the settings so that a commit in the start cycle reaches the current capture makes the sweep fail at offset 0.
