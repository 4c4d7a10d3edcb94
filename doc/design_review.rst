Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by reading the plan against the requirements. Each finding below was shown with a failing case. The table gives the fix and the test or run that covers it. Run names refer to the testbench runs in :doc:`verification` and to the flow runs in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At six Gram columns, capture, align and solve (about 14,500 cycles) do not scale with the column count, so a capture takes 55,900 cycles and cycles times columns is 335,000, over the 330,000 bound.
     - medium
     - In continuous mode the next capture runs during solve and output, which use only the Gram macro. Cycles times columns is then 270,000 to 312,000 for two to six columns.
     - Workload run (``test=workload``) prints ``capture_cycles`` and ``gram_columns``. ``make throughput`` repeats it at two and six columns.
   * - 2
     - Only band b's reference is rotated by the tracker, so the three x_o^2 x_b* coefficients come out rotated by 2 theta_o (negated at 90 degrees).
     - high
     - The solver rotates those three coefficients by -2 theta_o, the phase of band o's correlation peak.
     - ``test=crossband``: band o at 45 and 90 degrees with a drifting band b phase, bit for bit against the model.
   * - 3
     - A setting written near an automatic start is sampled half old and half new (an NCO word 0x3FFF_FFFF to 0x4000_0000 read as 0x7FFF_FFFF).
     - medium
     - Settings are double-buffered. CTRL.COMMIT moves the whole set over a handshake, and the engine takes a committed set only at a capture start.
     - ``test=commit``: COMMIT in each cycle around an automatic start. Every capture uses one whole set.
   * - 4
     - The decimator's first outputs lack the lowpass's full history and add about -50 dB of error to the cross vector.
     - low
     - The first four outputs of every pass are dropped, leaving exactly 2,727 observation samples.
     - ``test=startup``: large samples at the start of the capture, bit for bit against the model.
   * - 5
     - Yosys ties the test enable of the clock gates it adds low, so gated flops get no shift clock while their enable is 0.
     - high
     - The scan script connects SE of every ICG to scan_en, and the floorplan and scan check fails on any ICG that it misses.
     - ``make check-floorplan`` on the placed design and ``make scan-sim`` (shift through all eight chains of the placed netlist), each with a bad-input case with one SE tied low, which must fail.
   * - 6
     - tx_rst_n after beat 5 lets beats 6 and 7 out with no coef_last, and a receiver that counts to twelve stays out of step.
     - high
     - adc and tx resets abort only a capture phase. A core reset can cut a burst, and a burst counts only when its twelfth beat carries coef_last.
     - ``test=burst_reset``: core_rst_n after each of the twelve beats, adc_rst_n and tx_rst_n during a burst.
   * - 7
     - A unit whose clock gate is closed during reset never sees its synchronous reset and starts from a random state.
     - medium
     - Every clock-gate wrapper's enable includes its domain's synchronized reset.
     - ``make xcheck``, a four-state reset simulation in which every unit clock gate must pass edges during reset, and its bad input without the reset term. Gate-level simulation from random starts belongs to the full sign-off run. In run ``layout_first`` six of the twelve runs failed there on both netlists. The cause was an RTL fault that the bench from zero and the equivalence proofs could not see: the carry inputs of the Gram column's four adders were left unconnected, so synthesis dropped bit 0 of every accumulate, and the RTL from a random start failed the same six runs. The inputs are tied low now, ``make lint`` fails on an open input (and on a copy with that carry input open), and the Gram unit test starts from random register contents.
   * - 8
     - The specification's cell ceiling of 96,000 is twice the 48,000 estimate, so the size check allows 144,000 synthesized cells.
     - medium
     - No change, because synthesis settings alone move the count by half. The count at each synthesis is reported against 48,000.
     - Cell count at each synthesis in ``runs/``.
   * - 9
     - A late offset of 150 ps on a 270 ps tree arrives at 420 ps, over the 350 ps insertion limit.
     - high
     - Regular insertion is planned at 250 ps, every scheduled sink arrives within 350 ps, and larger offsets are taken early from taps higher in the tree.
     - Offset and insertion script on the final database at SS and FF.
   * - 10
     - An own clock trunk with many register-level gates misses the skew limit (84 ps in an ASAP7 case with 72 gates).
     - medium
     - The tool's tree builder with designed settings, and register-level gates only for enables of eight flops or more.
     - Skew script per domain at SS and FF, scheduled sinks excluded.
   * - 11
     - One offset figure cannot hold at both corners. A -80 ps SRAM tap is about -45 ps at FF, 35 ps off its schedule.
     - medium
     - Each offset has a scheduled value at SS and at FF and is met within 15 ps at both. Macro input hold is checked with the FF value.
     - Offset table script at SS and FF, and sign-off hold at FF.
   * - 12
     - If the outer macros' pin edges face the core edges, the row needs six channels and 251 um in a 257 um core.
     - low
     - The row starts with R180 and ends with MX, giving five shared channels and no outer pin edge, about 237 um.
     - Floorplan check of orientations and channel widths, and congestion at global placement.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - tx_rst_n alone is pulsed 1 us into a capture. The ADC side keeps writing, its FIFO fills with old words, and the next capture stores stale samples shifted inside the lag window, or waits forever for words that the ADC side already sent.
     - high
     - Each stream is started by a run level from the core and answers with a busy level. On any abort or core reset both runs drop, both FIFOs are drained, and a capture starts only when both sides are idle and both FIFOs are empty.
     - ``test=ingest_abort``: tx_rst_n and adc_rst_n alone in mid-capture, then a capture whose stored words are all fresh.
   * - 2
     - In continuous mode, a COMMIT during fit k reaches solve k through the next capture start, and a long coef_ready stall lets the next align overwrite the peak phase used by the pending burst.
     - high
     - The solve keeps its own copy of DIAG_LOAD, TARGET and both peak phases, taken when it starts, until its last beat.
     - ``test=commit``: a new set committed during a fit, and coef_ready held low for more than 6,300 cycles, each burst against the model.
   * - 3
     - A reset synchronizer's output falls asynchronously into synchronous-reset flops and clock-gate enables, so a register can load half its reset value, and a gate latch can go metastable.
     - medium
     - Two plain flops follow the asynchronous stage of every reset synchronizer, so both edges reach the logic synchronously. The minimum reset lengths include those cycles.
     - ``test=resets`` at the minimum lengths, swept over consecutive cycles. The synchronizer structure is judged by the crossing check of the full sign-off run, which passed 12 of 12 items on the final netlist of run ``layout_first``.
   * - 4
     - After a core reset in mid-burst, a receiver that keeps counting from the cut burst drops the next good set.
     - medium
     - The interface defines a coefficient set as the twelve most recently accepted beats ending with coef_last. Earlier beats are discarded.
     - ``test=burst_reset`` with a monitor that is not reset with the block.

Closure review
--------------

These findings came from the first full sign-off run (run ``layout_margin``) against the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The FF offset of -45 ps was an estimate that the tree's own scaling contradicts. The tree reads 391.0 ps at SS and 282.4 ps at FF, so a chain built to -80 ps at SS lands near -58 ps at FF, and two reference banks missed the -45 ps schedule by 15.4 ps and the Gram macro by 22.8 ps.
     - medium
     - The FF schedule is derived once in the plan from the FF/SS delay ratio of the tap chains (0.72) and the macros' write-path hold at FF, and fixed at -58 ps before the closure runs.
     - The offset check of ``make targets`` at SS and FF on the final database, and the scheduled-offset table.
   * - 2
     - The post-route ECO stopped on a pin without access point (DRT-1231), rerouted every signal net in the same process and left 1,116 router markers, which the sampled DRC of sign-off did not meet.
     - high
     - New and resized cells keep a free site on each side, the ECO writes its legalized database and routes it incrementally in a new process, a pin named by DRT-1231 has the wires around it freed for the next attempt, and any routing stage that ends with a marker fails.
     - The router's marker count in the base route and ECO route stages, and the DRC of the full sign-off run.
   * - 3
     - Repair in the base flow worked on an estimate 9 to 10 ps kinder than sign-off (-24.5 ps at global route against -33.8 ps on the routed database's sign-off parasitics, and hold -5.5 ps at FF after repair to +5 ps), so the post-route ECO had to close timing.
     - high
     - The flow's wire RC is correlated per layer with the sign-off extraction, and the repair at the clock tree and global route keeps setup, hold and slew margins for the remaining difference.
     - The correlation record in ``runs/`` and the routed base database's sign-off slack.
   * - 4
     - The coefficient output slice loaded its spare entry only while the output register was full, so coef_ready enabled the spare register's 65 data flops through a wide net, against the unit guide's statement that coef_ready reaches only the output register. Sign-off read -50.1 ps and 73 slew pins on that net in run ``closure_eco6``, and -11.7 ps on 42 spare-register endpoints with the net split in run ``closure_fanout``.
     - high
     - The flow limits fanout to 32, and the spare entry loads every beat offered while it is empty (RTL, commit ``1074b4c``), which changes nothing at the ports since the entry is read only while its valid flag is set.
     - The bench, coverage and mutants on the changed RTL (``make ci-function``), and the sign-off slack and electrical checks of the next layout run.
   * - 5
     - The plan puts the ingest and coefficient output registers in a south strip under the macro row, the placer adds others there (the debug window's write data, the bank ports' owner flags), and core_clk enters at the north. In run ``closure_release`` one BUFx12 of the tool's tree at (250.1, 103.4) um fed the strip's leaf buffers across the macro row, a stage of 164 ps at SS on the sign-off parasitics. The strip's registers then arrived at up to 439.5 ps at SS, so skew was 115.7 ps at SS and 118.2 ps at FF, while the clock-tree estimate had read 63.4 ps.
     - high
     - A tree net whose driver stands above the macro row moves its strip loads to a repeater at their centre (``flow/clock_slew.tcl``), so the 84 um crossing carries one pin. In run ``closure_strip`` the crossing and repeater take 100 ps at SS, the strip's leaf buffers see 38 ps of slew against 329 ps, and core_clk skew is 65.6 ps at SS and 55.9 ps at FF on the ECO database.
     - The skew and insertion checks of ``make targets`` on the final database, at SS and FF, and the electrical and port skew checks of the full sign-off run.
   * - 6
     - The plan takes the tap chains to scale between SS and FF like the register tree. On the ECO database of run ``closure_release`` the register mean scaled by 0.661, the bank chains by about 0.635, the Gram macro's chain by 0.556 and the correlator group's chain by 0.575, so no size of a chain's last stage met both corners: the Gram macro stayed 18.9 ps off and the correlator group 29.2 ps.
     - medium
     - The ECO retunes each chain on the sign-off parasitics with three kinds of move: sizes of the last two stages, SLVT for the stages ahead of them, and one or two added SLVT stages that drive only the next one, which scale like the register mean (``flow/eco_clocks.tcl``, trials in ``runs/eco_chain_retune.rst``). The schedule itself is unchanged.
     - The offset check of ``make targets`` at SS and FF on the final database (run ``release_1_0``: every offset within 11.9 ps) and the scheduled-offset table.
   * - 7
     - The ECO keeps the base route's wires of untouched nets. Some of them end in a stub of a few nanometres on a gcell line, on a pin shape that crosses the line, where a worker of the base route ended, while the pin's access points stand off the line. A worker of the reroute whose edge is that line takes the pin without an access point and stops the router with DRT-1231 (runs ``closure_margins``, ``closure_release`` and ``closure_strip``), and each stop cost a second attempt of 35 to 40 minutes.
     - medium
     - Before each reroute attempt, the nets with such a wire end are freed and keep their guides (``flow/eco_pin_stubs.tcl``, 95 nets on the ECO database of run ``closure_strip``).
     - Run ``eco_pin_stubs``: the reroute of the ECO database of run ``closure_strip`` ends with 0 router markers in one attempt; run ``release_1_0``: ``make signoff`` from a clean checkout reroutes in one attempt; the router's marker count in the ECO route stage.

No architecture change has been adopted during closure. The strip repeaters and the chain stages that the ECO adds change how the planned tree and taps are built, not the clocking plan. The core_clk trunk of run ``cts_trunk`` stays switched off (``KAGERA_CLOCK_TRUNK = 0``) and no pipeline stage was added, so the plan has had no further review. Adopting either one first needs a review of the requirements and the plan by a reviewer new to the design, with its cases added to this table.
