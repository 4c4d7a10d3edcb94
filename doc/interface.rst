Kagera-ORX interface
====================

The block has four clock domains and five interfaces: the ADC bus, two reference buses, the coefficient stream and APB. Every port below is synchronous to the clock given in its row, and every reset is asserted asynchronously and released inside the block. The GRAM_COLUMNS parameter (2 to 6) sets the number of Gram columns and is readable in the ID register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - north
     - 1.0 GHz engine clock
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - adc_rst_n
     - in
     - 1
     - async
     - north
     - ADC-side reset, active low
   * - tx_rst_n
     - in
     - 1
     - async
     - north
     - reference-side reset, active low
   * - adc_clk
     - in
     - 1
     -
     - south
     - 368.64 MHz clock forwarded with adc_data
   * - adc_data
     - in
     - 56
     - adc_clk
     - south
     - four 14-bit samples, oldest in bits 13:0
   * - tx_clk
     - in
     - 1
     -
     - south
     - 491.52 MHz clock of both reference buses
   * - ref_a_data, ref_b_data
     - in
     - 32 each
     - tx_clk
     - south
     - one complex sample per band per cycle, I in bits 31:16
   * - coef_data
     - out
     - 64
     - core_clk
     - south
     - coefficient, I in bits 63:32, Q in bits 31:0
   * - coef_valid, coef_last
     - out
     - 1 each
     - core_clk
     - south
     - beat valid, last beat of a set
   * - coef_ready
     - in
     - 1
     - core_clk
     - south
     - receiver accepts the beat
   * - pclk
     - in
     - 1
     -
     - west
     - 100 MHz APB clock
   * - presetn
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - paddr
     - in
     - 12
     - pclk
     - west
     - byte address, word aligned
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - west
     - APB control
   * - pwdata
     - in
     - 32
     - pclk
     - west
     - write data
   * - prdata
     - out
     - 32
     - pclk
     - west
     - read data
   * - pready, pslverr
     - out
     - 1 each
     - pclk
     - west
     - transfer done, transfer error
   * - irq
     - out
     - 1
     - pclk
     - west
     - interrupt, level, active high
   * - test_mode
     - in
     - 1
     - static
     - north
     - test mode: bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - static in a pattern
     - north
     - scan shift enable, opens every clock gate
   * - scan_in, scan_out
     - in, out
     - 8 each
     - each chain's clock
     - north
     - scan chain 0 to 4 on core_clk, 5 on adc_clk, 6 on tx_clk, 7 on pclk

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - adc_data
     - valid from 1.2 ns after the adc_clk pin edge
   * - ref_a_data, ref_b_data
     - valid from 1.0 ns after the mean register clock arrival
   * - coef_data, coef_valid, coef_last
     - 450 ps outside the block
   * - coef_ready
     - 45% of the core_clk period
   * - APB inputs and outputs
     - 4.5 ns each way
   * - resets
     - asynchronous, bounded by a maximum delay

Every input is driven by a BUFx4_ASAP7_75t_R and every output carries 10 fF.

Coefficient stream
------------------

A beat moves when coef_valid and coef_ready are both high at a rising edge of core_clk. coef_data, coef_valid and coef_last are registered and stay stable until the beat is accepted. A coefficient set is twelve beats in the order c[0] to c[11] of the basis terms in :doc:`plan`, and the twelfth carries coef_last. coef_valid may go low between beats of a set.

The receiver must take a set to be the twelve most recently accepted beats that end with a beat carrying coef_last, and must discard any earlier beats. A core reset or CTRL.ABORT can cut a burst short, and a cut burst never ends with coef_last, so this rule also realigns the receiver after such a cut. An adc or tx reset never cuts a burst. Because core_rst_n reaches the output register through its reset synchronizer, coef_valid falls within four core_clk cycles after core_rst_n is asserted, and then stays low until core_rst_n is released and the next set is ready. A beat accepted in those cycles counts normally, also at the edge where the reset clears the output, so a set whose twelfth beat is accepted there is whole and counted in CAPTURE_COUNT.

ADC and reference streams
-------------------------

The streams have no valid signal. The block samples adc_data and both reference buses on every edge of their clocks and stores consecutive words only while a capture is running. The ADC stream starts CAPTURE_DELAY core cycles after the reference stream. Because each start crosses into its stream's clock through a synchronizer, the two windows are offset by the programmed delay plus an uncertainty given in :doc:`plan`, which the aligner absorbs. While adc_rst_n or core_rst_n is asserted the ADC stream is ignored, and while tx_rst_n or core_rst_n is asserted both reference streams are ignored.

Registers
---------

All registers are 32 bits wide in the pclk domain. Unmapped addresses read as zero and ignore writes, without an error. Bits outside the listed fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0A7C_01nn
     - [31:16] 0x0A7C, [15:8] version 0x01, [7:0] GRAM_COLUMNS
   * - 0x004
     - CTRL
     - WO
     - 0
     - bit 0 START, bit 1 CONT, bit 2 REFIT, bit 3 ABORT, bit 4 COMMIT. Writing 1 starts the action. Reads return 0.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 BUSY, bits 3:1 PHASE (0 idle, 1 capture, 2 align, 3 fit, 4 solve and output), bit 4 DONE (also set with SOLVE_FAIL), bit 5 ALIGN_EDGE, bit 6 SOLVE_FAIL, bit 7 ABORT, bit 8 CONT_ACTIVE, bit 9 COMMIT_PENDING, bit 10 CORE_IN_RESET. Bits 7:4 are sticky and cleared by writing 1. An event that arrives in the cycle of a write of 1 to its bit stays set.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - bits 7:4 enable DONE, ALIGN_EDGE, SOLVE_FAIL and ABORT onto irq
   * - 0x010
     - NCO_A
     - RW, shadow
     - 0
     - band A NCO frequency word, 2^32 is the ADC sample rate
   * - 0x014
     - NCO_B
     - RW, shadow
     - 0
     - band B NCO frequency word
   * - 0x018
     - BAND
     - RW, shadow
     - 0
     - bit 0 INVERT_A, bit 1 INVERT_B, bit 4 TARGET (0 fits band A, 1 fits band B)
   * - 0x01C
     - ALIGN
     - RW, shadow
     - 16
     - [9:0] NOMINAL. The lag window is NOMINAL-16 to NOMINAL+15.
   * - 0x020
     - CAPTURE_DELAY
     - RW, shadow
     - 0
     - [15:0] core cycles from the reference stream's start to the ADC stream's start
   * - 0x024
     - TRACK
     - RW, shadow
     - 0x184
     - [3:0] KP_SHIFT, [7:4] KI_SHIFT, bit 8 TRACK_ENABLE
   * - 0x028
     - GRAM_SHIFT
     - RW, shadow
     - 4
     - [3:0] right shift of the accumulators before the Gram words are saturated to 32 bits
   * - 0x02C
     - DIAG_LOAD
     - RW, shadow
     - 0
     - [30:0] added to each diagonal Gram entry before the factorization
   * - 0x030
     - RESULT_LAG
     - RO
     - 0
     - [11:0] band A peak lag, [27:16] band B peak lag (two's complement, 12 bits, -16 to 1,038)
   * - 0x034
     - RESULT_PHASE
     - RO
     - 0
     - [15:0] band A peak phase, [31:16] band B peak phase
   * - 0x038
     - CAPTURE_COUNT
     - RO
     - 0
     - [15:0] coefficient sets sent, counted at each accepted beat with coef_last
   * - 0x040
     - DBG_ADDR
     - RW
     - 0
     - [7:0] word, [11:8] macro: 0 to 3 capture, 4 to 6 ref_a, 7 to 9 ref_b, 10 gram
   * - 0x044
     - DBG_CMD
     - WO
     - 0
     - bit 0 READ, bit 1 WRITE, bits 31:2 are ignored
   * - 0x050 to 0x05C
     - DBG_DATA0 to DBG_DATA3
     - RW
     - 0
     - 128-bit macro word, DBG_DATA0 holds bits 31:0. The Gram macro uses DBG_DATA0 and DBG_DATA1.

Settings and COMMIT
~~~~~~~~~~~~~~~~~~~

The registers marked shadow can be written at any time. Writing CTRL.COMMIT copies all of them into a holding register and sends that set to the core over a handshake. STATUS.COMMIT_PENDING stays 1 until the core has taken it. The engine copies the committed set into its active set at the start of every capture and every REFIT. A commit that reaches the core in the same cycle as a start applies to the next capture, so every capture uses exactly one whole set. After a core reset the committed set holds the reset values of the table above, whatever the shadows hold.

Access outcomes
---------------

CTRL and DBG_CMD are core-side registers. Every other register is served in the pclk domain without wait states. The outcome of each request that can meet another on one resource is as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Condition
     - Outcome
   * - Write to CTRL or DBG_CMD
     - core_rst_n asserted, or its release not yet seen in the pclk domain (STATUS.CORE_IN_RESET = 1)
     - completes with PSLVERR. It has no effect, except that a debug access that the core had done before the assertion keeps it: a WRITE has written the word, and a READ may have loaded DBG_DATA0 to DBG_DATA3. Set up while STATUS.CORE_IN_RESET reads 1, it takes no wait state, and set up in the two pclk cycles before, at most two
   * - Write to CTRL
     - a previous CTRL command still crossing
     - pready stays low until it has been taken, then the write completes without error
   * - CTRL.COMMIT
     - a previous commit pending
     - pready stays low until the previous commit has been taken
   * - CTRL.COMMIT
     - the same core cycle as an automatic or commanded start
     - the set applies to the next capture
   * - CTRL.COMMIT with CTRL.START in one write
     - engine idle
     - the new set applies to that capture, because the command is taken before the start
   * - CTRL.START or CTRL.REFIT
     - engine busy
     - ignored, no error
   * - CTRL.START
     - ingest not yet idle after an abort
     - the capture starts when both streams are idle and both FIFOs are empty
   * - CTRL.ABORT
     - any phase
     - the engine stops, a burst in progress is cut (no coef_last), continuous mode ends, STATUS.ABORT is set
   * - CTRL.ABORT
     - engine idle (STATUS.BUSY = 0)
     - no effect, STATUS.ABORT stays 0, and beats that the output still holds leave normally
   * - CTRL.ABORT with other action bits
     - any
     - ABORT is taken, START, CONT and REFIT are ignored, COMMIT is still applied
   * - DBG_CMD
     - engine idle
     - pready low until the access is done in the core, then completes without error. A read loads DBG_DATA0 to DBG_DATA3.
   * - DBG_CMD
     - engine busy (STATUS.BUSY = 1)
     - completes with PSLVERR after the round trip, no access
   * - DBG_CMD
     - core reset asserted while waiting
     - completes with PSLVERR
   * - adc_rst_n or tx_rst_n
     - during capture
     - the capture is aborted, STATUS.ABORT is set, continuous mode ends
   * - adc_rst_n or tx_rst_n
     - during align, fit or output
     - no effect on the engine. The FIFOs of that stream are flushed.
   * - core_rst_n
     - any time
     - the engine, both FIFOs and the coefficient output are reset, coef_valid is low. pclk-side registers keep their values, except that the status copies of BUSY and PHASE read 0.
   * - Gram macro
     - fit, solve and debug
     - owned by one at a time: the fit writes during phase 3, the solver during phase 4, and the debug window only while the engine is idle

Interrupt
~~~~~~~~~

irq is high while any of STATUS bits 7:4 is set together with its IRQ_ENABLE bit. It is registered, so it follows both by one pclk cycle. Software clears it by writing 1 to the STATUS bit.

Resets
------

Each reset must be held low for at least the minimum length in the table, which covers the slowest clock that it clears through its own and its partners' synchronizers. The derivation is in :doc:`plan`.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - core_rst_n
     - core domain, both FIFOs, command and status handshakes
     - 40 ns (four pclk cycles)
   * - adc_rst_n
     - ADC side and ADC FIFO
     - 11 ns (four adc_clk cycles)
   * - tx_rst_n
     - reference side and reference FIFO
     - 8.2 ns (four tx_clk cycles)
   * - presetn
     - register file, APB bridge, pclk sides of the handshakes
     - 40 ns (four pclk cycles)

No port accepts a transfer while the logic behind it is in reset. A register access that starts while presetn is asserted, or in the first four pclk cycles after its release, waits with pready low until the register file has left reset and then completes normally. A transfer in progress when presetn is asserted waits with pready low and is served again from its access phase once the register file has left reset. A command or debug request that is still crossing is lost. pready, pslverr and irq are low from the moment presetn is asserted. A core-side access completes with PSLVERR from the moment core_rst_n is asserted until STATUS.CORE_IN_RESET reads 0.
