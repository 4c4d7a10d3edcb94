Verification
============

The top-level testbench ``tb/kagera_orx_tb.sv`` drives kagera_orx through its ports only and checks it against the interface specification and the end-to-end model ``model/kagera/engine.py``. It runs the four clocks at their own periods (core_clk from ``+period_ns``, 2.7127 ns, 2.0345 ns and 10 ns), acts as the APB master, drives the ADC and reference buses and receives the coefficient stream. Every run prints its progress and ends with ``BENCH PASS``, or prints ``BENCH FAIL`` with the reason and stops with ``$fatal``. A watchdog ends any run after 3 ms of simulated time.

Testbench
---------

The APB master drives and samples on the falling edge of pclk and runs transfers back to back. Register reads must complete without a wait state and without PSLVERR unless a check expects otherwise. CTRL and DBG_CMD writes may wait, as the interface allows. A monitor checks every transfer that completes (psel, penable and pready high at a pclk edge) in every run. None may complete while presetn is asserted or in the first four pclk edges after its release, and a CTRL or DBG_CMD write must end with PSLVERR from the assertion of core_rst_n until four pclk edges after its release.

The coefficient receiver drives coef_ready high, at random, or low for a stall. Its monitor is never reset with the block. It keeps the last twelve accepted beats, and at every beat with coef_last it compares those twelve with the set that the run expects next: one model set, either of two model sets, or any set of the right form. A set of other than twelve beats since the previous coef_last fails unless a cut burst came before it. coef_valid must be low from the fifth core cycle of a core reset to its end, because the reset reaches the output register through its synchronizer.

The buses carry one of four patterns:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Content
     - Used for
   * - counting
     - each word holds the number of its clock edge (ADC: 28 bits with two check fields, reference: 32 bits, band B inverted)
     - window offsets, fresh and whole captures
   * - image
     - the bank image of a case, word k on the k-th edge after the stream clocks restart
     - captures that the model predicts bit for bit
   * - periodic
     - one period of a two-band stream (4,096 reference and 3,072 ADC words)
     - the workload
   * - random or zero
     - outside the image window, or the all-zero case
     -

Exact captures hold adc_clk and tx_clk low while the capture starts and restart both once the run levels have risen. Each stream side then stores its first word at a fixed edge after the restart, which the run measures once with the counting pattern (``learn_offsets``). The bench then drives the case image so that the banks hold exactly the image, and the model gives every result of the capture. The clocks are held only while both streams are idle, so no synchronizer sees a stopped clock in reset.

The bench also parks both stream clocks while the engine aligns and fits data that is already stored (the fits of exact captures and REFITs, and the read-back in ``+test=ingest``), and restarts them before any burst, reset or capture that involves the streams. The workload keeps its streams running, because its activity gives the power figures.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Covers
   * - ``+test=workload``
     - Continuous mode on the periodic stream, two sets. Prints ``FIGURE capture_cycles`` (core cycles between the two coef_last beats, counted by the bench) and ``FIGURE gram_columns`` (from the ID register). Lags within three of the model, DONE and irq, CAPTURE_COUNT, ABORT ending continuous mode.
     - throughput, first review finding 1
   * - ``+test=refit``
     - A streamed image with 64 words overwritten through the debug window, read back, then REFIT for band A with random coef_ready and for band B with long stalls. Beats, RESULT_LAG, RESULT_PHASE, flags and the 90 Gram words after the solve bit for bit. A debug read and write while busy end with PSLVERR and change nothing, and START while busy is ignored. A third REFIT with ALIGN 19 puts the band A peak in correlator lane 1 and the band B peak in lane 2 and is checked the same way. Its DIAG_LOAD of 355,381,147 leaves one solver product one below a rounding tie (see Mutants). A fourth is aborted about 20,000 cycles into its fit: STATUS.ABORT must be set, and the Gram words must be the model's fit words for the finished passes and the previous solve's words for the rest, so no partial entry may reach the macro.
     - debug window, REFIT, back-pressure
   * - ``+test=ingest``
     - Live captures of the counting pattern with CAPTURE_DELAY 0 and 300. Every stored word of the first is read back. The ADC window must start between D - 0.68 ns and D + 4.07 ns after the reference window. A debug read during the capture ends with PSLVERR. ABORT in mid-capture followed at once by START gives a whole, fresh capture.
     - ingest window timing, ABORT
   * - ``+test=crossband``
     - Band o at 45 and at 90 degrees with a drifting band b phase, bit for bit.
     - first review finding 2
   * - ``+test=startup``
     - Full-scale samples at the start of the capture, and an all-zero capture with no diagonal loading (SOLVE_FAIL, its irq with only SOLVE_FAIL enabled, and no beats), each bit for bit.
     - first review finding 4, SOLVE_FAIL
   * - ``+test=commit``
     - Continuous mode on exact captures. A set with the other target band and another loading is committed during fit 1, and coef_ready is held low for 12,000 cycles while capture 2 and its align run. Sets 1 and 2 must match their own models. Three more automatic starts each meet a train of commits that alternate between two sets (NCO_A 0x3FFF_FFFF and 0x4000_0000, other target, tracking, shift and loading), and each set must match one of the two models. The restart of the stream clocks moves by 1 ns from start to start. The last beat of set 5 is held while capture 6 waits for its streams and is first offered coef_ready at the fourth core edge after an ABORT write completes, the edge at which the flush clears the output. It must transfer, and CAPTURE_COUNT must count the set.
     - first review finding 3, second review case 2
   * - ``+test=burst_reset``
     - The edge case, with its band A peak in the last lag of the window. core_rst_n at its minimum length after beat 1, 2, ... 11 of a burst, each followed by a commit and REFIT. The beats before each cut match the model and no cut burst ends with coef_last. The twelfth burst runs whole through an adc and a tx reset, with no STATUS.ABORT, and a core reset follows its last beat. That set, the lags, phases, ALIGN_EDGE with its irq and the 90 Gram words match the model bit for bit, and CAPTURE_COUNT must count the set.
     - first review finding 6, second review case 4, ALIGN_EDGE
   * - ``+test=ingest_abort``
     - tx_rst_n and adc_rst_n alone, each 1 us into a capture, then a capture started after idle and one started in the first pclk cycle after the reset. STATUS.ABORT is set, and the next capture is whole, fresh and does not hang.
     - second review case 1
   * - ``+test=resets +domain=core``
     - core_rst_n at 40 ns, started in eight consecutive core cycles of a capture, with START in the first pclk cycle after each and a fresh capture after. During a longer reset CORE_IN_RESET reads 1, BUSY and PHASE read 0, CTRL and DBG_CMD writes end at once with PSLVERR and the shadows keep their values. A core reset during a debug read must not hang it. presetn alone at 40 ns in mid-capture: an access in the first pclk cycle completes, the registers return to their reset values, and the next capture is fresh. Then presetn and core_rst_n are each asserted 0.5, 5 and 9.5 ns after a pclk edge, with a transfer set up right after the next edge. Under presetn a write and a read of NCO_A and a START with COMMIT wait and complete normally after the reset: the write takes effect, the read returns 0 and the START starts a capture. Under core_rst_n, START with COMMIT and DBG_CMD end with PSLVERR, and the engine stays idle.
     - resets, APB outcomes
   * - ``+test=resets +domain=adc``, ``+test=resets +domain=tx``
     - The stream reset at its minimum length, started in eight consecutive cycles of its clock during a capture, with START in the first pclk cycle after it. STATUS.ABORT is set and the next capture is whole and fresh.
     - resets
   * - ``+test=resets +domain=all +seed=7``
     - All four resets together, each from a random start within 10 ns and of a random length between its minimum and twice it, at a random point of a capture, then an access in the first pclk cycle and the reset values. Then an exact capture in which adc_rst_n and tx_rst_n, each alone and at its minimum length, are pulsed in align, in fit and during the burst (adc_rst_n after beat 5, tx_rst_n after beat 8). The last beat is held until STATUS reads DONE and is then taken at the edge at which a core reset, asserted 2.5 core cycles before, clears the output. None may abort the engine, the set, results and Gram words must match the model, and CAPTURE_COUNT must count the set.
     - resets from a random state, adc and tx resets after the capture phase

Run time
--------

The sign-off tool asks that the twelve runs stay under 40 s of processor time together, because gate-level simulation and mutants repeat them many times. Nearly all of that time goes into fits. At two Gram columns a fit is 45 passes of about 2,760 core cycles, and Verilator simulates the block at about 55 µs of core time per second of processor time with the stream clocks running, so each fit costs about 2 s. The runs hold 27 fits, and none of them can serve a second check without weakening one. Each cut in ``+test=burst_reset`` needs a burst of its own, and a burst only follows a whole fit.

The bench keeps every check and saves time in four ways:

- It parks adc_clk and tx_clk over the align and fit of stored data, over the read-back in ``+test=ingest`` and over every freshness check. The simulator pays for every stream edge, so a parked fit is 15 to 30% cheaper.
- The edge case gets its bit-exact check from the whole twelfth burst of ``+test=burst_reset`` rather than from a fit of its own in ``+test=startup``.
- The adc and tx resets after the capture phase are pulsed in the exact capture of ``+test=resets +domain=all``, so the two stream runs no longer need an exact capture each.
- Waits for a coefficient set poll every 50 ns rather than in every core cycle.

The table gives processor seconds for the bench before and after these changes, both built as the sign-off tool builds them and run side by side, four at a time, on a shared machine. Each figure is the mean of two such rounds, and single figures vary by about 20% with the load on the machine. The workload and commit runs changed only in how they wait for a set, so their differences are of that kind.

.. list-table::
   :header-rows: 1

   * - Run
     - Fits before
     - Fits after
     - Before (s)
     - After (s)
   * - ``+test=workload``
     - 2
     - 2
     - 4.7
     - 5.4
   * - ``+test=refit``
     - 3
     - 3
     - 8.1
     - 6.8
   * - ``+test=ingest``
     - 0
     - 0
     - 3.7
     - 2.5
   * - ``+test=crossband``
     - 2
     - 2
     - 5.1
     - 4.3
   * - ``+test=startup``
     - 3
     - 2
     - 7.1
     - 3.5
   * - ``+test=commit``
     - 5
     - 5
     - 10.4
     - 10.8
   * - ``+test=burst_reset``
     - 12
     - 12
     - 28.5
     - 24.0
   * - ``+test=ingest_abort``
     - 0
     - 0
     - 0.5
     - 0.4
   * - ``+test=resets +domain=core``
     - 0
     - 0
     - 1.7
     - 1.0
   * - ``+test=resets +domain=adc``
     - 1
     - 0
     - 3.9
     - 0.9
   * - ``+test=resets +domain=tx``
     - 1
     - 0
     - 3.6
     - 0.9
   * - ``+test=resets +domain=all +seed=7``
     - 1
     - 1
     - 3.2
     - 2.9
   * - all twelve
     - 30
     - 27
     - 80.6
     - 63.4

The sign-off run of the new bench gave 65 s in all (``the runs took 65 s in all``), against 93 s for the old bench on a less loaded machine.

The rest of the gap lay in the RTL. Verilator could not order the rows array of orx_booth_pair statically, because each compression level was computed from the one before it in the same array (its UNOPTFLAT warning), so it compared and copied the array of all four instances at every evaluation step. That array is now one array per level, proved equal to the old module by Yosys, and the sign-off bench gave 37.0 s for the twelve runs, against 70.5 s before the change on the same loaded machine. With the reset and abort checks of ``resets`` and ``commit`` added, the twelve runs took 46.7 s in the ``bench-mutants`` run at commit ``d72e2db``, on three threads beside a layout run, and the tool notes that this is over 40 s.

Model and cases
---------------

``model/kagera/engine.py`` composes the unit models: the unfolder for both bands, the aligner, the phase tracker on the target band from its peak phase, the basis, the Gram columns and the solver with theta_o of the other band. It returns the lags, peak indices, phases, edge flags, the 90 Gram words before and after the solve, SOLVE_FAIL and the twelve beats.

``model/gen_cases.py`` writes ``tests/cases``. Each band is a sum of 24 tones within 90 MHz, and each band's observation is a memory polynomial with three delays and cross-band products, delayed, turned by its own observation phase and carried at its zone frequency (band A at 368.64 MHz, band B inverted at 122.88 MHz) into the 14-bit ADC stream at 1,474.56 MS/s, with 1.5 LSB of noise. The x_o^2 x_b* products carry the phase 2 theta_o - theta_b, so the solver's rotation by -2 theta_o returns them to the amplifier's own value. The cases are listed in ``tests/cases/README``. To rebuild them::

    python3 model/gen_cases.py

Coverage
--------

The sign-off tool measures line and branch coverage of ``rtl/`` over all twelve runs together, counting every instance of a module as one. The figures below come from ``signoff run signoff/kagera_orx.toml --only lock,design,bench,mutants,coverage``, which the ``bench-mutants`` target of ``mk/ci.mk`` runs in CI. The same run caught 29 of 30 mutants and 20 of 20 in control logic (see Mutants).

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Required
   * - lines
     - 99.7% (2,828 of 2,836)
     - 90%
   * - branches
     - 98.8% (1,172 of 1,186)
     - 90%

A few checks are there mainly to reach code that the cases leave out:

- ``+test=refit`` ends with a REFIT at NCO_A 0x400A_8000, NCO_B 0x155F_D555 and ALIGN 4, which is aborted once the align results are in. Both NCO words drift through all 64 entries of the quarter-wave table, and eight capture words written through the debug window drive band A's observation into saturation both ways in I and Q. RESULT_LAG, RESULT_PHASE and ALIGN_EDGE must match an align reference in the testbench, written from the unfolder and aligner specification (table, lowpass, correlator, peak search and CORDIC). Before that, the reference must give the model's results for refit_a. A table entry stored 10 too low (index 40) passes the three refit cases but fails this check.
- ``+test=ingest`` stops adc_clk in a capture and sends ABORT and START. The engine must stay busy in phase 1 until adc_clk runs again, and the capture that follows must be whole and fresh.
- ``+test=startup`` runs the all-zero case with TRACK_ENABLE clear. The loop sees no phase error there, so the model's outcome must stand.
- ``+test=burst_reset`` asserts the core reset after beat 6 with test_mode high. The reset synchronizers are bypassed, so coef_valid must be low after the first core_clk edge.
- ``+test=resets +domain=core`` asserts core_rst_n 1 ns after a CTRL write completes, while a second CTRL write waits for the first to cross. The waiting write must end with PSLVERR, and the engine must be idle after the reset.

Code that no input reaches is excluded in ``signoff/kagera_orx.toml``, each entry with its reason:

.. list-table::
   :header-rows: 1

   * - Module
     - Code
     - Reason
   * - orx_aligner
     - pass latch for a pass whose first sample is also its last
     - every pass at the top carries 519 or 2,727 observation samples
   * - orx_sequencer
     - default arms of front, pass_state and solve_state
     - the registers only take their named codes, and a fit pass only issues or runs
   * - orx_gram_store
     - default arm of gram_owner
     - the sequencer drives 0, 1 or 2 only
   * - orx_cordic_vector
     - default of the angle table
     - the iteration count stays within 0 to 17
   * - orx_cholesky
     - negative diagonal in scale_exponent
     - the loaded diagonal is a sum of squared magnitudes plus DIAG_LOAD
   * - orx_cholesky
     - ROTATE_START waiting for the rotation CORDIC
     - the CORDIC is done within 32 cycles of the first diagonal load, long before back substitution ends
   * - orx_async_fifo
     - write into a full FIFO
     - the core reads at 1 GHz whenever the FIFO holds a word, and each side is held in reset while the other is
   * - orx_apb_regs
     - DBG_CMD waiting in BUS_DEBUG_SEND
     - the core acknowledges a debug request before it responds, so debug_ready is back before the previous DBG_CMD completes
   * - orx_debug_window
     - response waiting for its handshake
     - the response handshake is free again well before the next request can arrive

Fourteen branches stay uncovered. The saturation arms of the basis generator, the rotator, the solver's 32-bit results and diagonal loading, and the reciprocal root need a model case with full-scale references, GRAM_SHIFT 0 or DIAG_LOAD near its maximum, so that the result can be checked. The default arms of the APB bus state and the solver state, and the reset arm of BUS_DEBUG_SEND, are unreachable too but share their text with arms that are reached, so they are not excluded.

Mutants
-------

The sign-off run above draws 30 mutants over all modules and 20 more in control logic and repeats the twelve runs on each. A mutant is caught when a run fails or hangs.

The solver rounds each job once, because it starts both accumulators at 2^(n-1) for a normalising shift n (see Cholesky solver and coefficient output, Number formats). A start with bit 0 also set, which a mutant of the shift in the rounding term of orx_cholesky gives, changes a result only when the sum before the shift is 2^(n-1) - 1 modulo 2^n with n of 2 or more. Nearly every job shifts by about 30 bits, so a case meets that condition about once in 2^30 results, and none of the cases did. The third REFIT of ``+test=refit`` (case refit_c) is therefore loaded so that it must. ``model/gen_cases.py`` takes the smallest DIAG_LOAD for which

- every loaded diagonal lies in [2^28, 2^30), so that all scale exponents and p_0 are 0 and the unscaled entry (0, k) equals Gram word (0, k), and
- the reciprocal root R_0 of the loaded d_0 times an odd I or Q part of one Gram word (0, k), k = 1 to 11, is 2^29 - 1 modulo 2^30.

For the refit image this gives 355,381,147, with the Q part of word (0, 3) (-21) and R_0 = 1,559,482,173. The mutant then moves factor entries (0, 3) and (1, 3) by one LSB and no beat, so the check of the 90 Gram words after the solve catches it. refit_c had the same fit and the same solve as refit_a before, so the loading adds a solve check without another fit.

One mutant survives and changes no output. It inverts bit 4 of the value that an aligner accumulator (orx_split_accumulator, lane 2, Q) holds while enable is low. Within a pass enable is high in every cycle, because the steps of a pass come in consecutive cycles, and the first sample of the next pass loads the accumulator afresh. The peak search reads lane 2 after exactly two cycles with enable low, so the bit has been inverted twice and holds its true value. Only a gap of odd length within a pass would show the mutant, and the bank read never makes one. The sign-off tool's proof from a start of zeros does not settle this within its time limit, so it reports a survivor.

Running
-------

The sign-off tool builds and runs the bench from ``design.json``. For a run of your own, build with Verilator from the repository root, with the kit models of fakeram_256x128 (with its write corrected to replace the word, as the sign-off tool does), ``tb/models/fakeram7_128x64.sv`` and the ASAP7 sequential cells for ICGx1_ASAP7_75t_R, then run for example ``obj_dir/sim +test=commit``.
