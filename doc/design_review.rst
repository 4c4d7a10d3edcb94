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

No architecture change was adopted during the closure of release 1.0. The strip repeaters and the chain stages that the ECO adds change how the planned tree and taps are built, not the clocking plan.

Clock trunk review
------------------

The trunk of :doc:`plan` (Clock trees and scheduled offsets) replaces the top of the core_clk tree and gives each scheduled group a tap driver of its own. It is in the flow behind ``KAGERA_CLOCK_TRUNK=1``, off by default, and its adoption is deferred. Findings 13 to 15 came from the records of run ``cts_trunk`` and run ``release_1_0``. Findings 16 to 22 came from reading the requirements and the revised plan again against the trunk's design. Run ``cts_trunk_taps`` is the set of clock-tree trials on the placement of release 1.0, run ``trunk_routed`` the routed trial, and ``trunk_release`` names the clean-checkout ``make signoff`` that would adopt the trunk, which has not been run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The latest register grew by 22.6 ps from the clock-tree stage to sign-off in one routed run and by 38.9 ps in another, so the trunk's 342.5 ps at the clock tree would land near 365 ps. Branch and leaf nets were estimated on M5 but routed mostly on M2 to M4, and the trunk itself ran on M5.
     - high
     - Non-leaf clock nets, the trunk among them, route on M6 and M7 and are estimated there, and leaf nets take the signal estimate. The trunk is adopted only after a routed trial reads at most 335 ps at SS on the sign-off parasitics, and ``make clock-layers`` shows where the trunk ran.
     - Run ``trunk_routed``: ``make targets`` on the sign-off extraction and ``make clock-layers``; then run ``trunk_release``.
   * - 14
     - With its groups kept off the macro row, the strip's sinks would form a group of their own on a level-1 net, and the strip repeater rule would add a stage ahead of it. The crossing and repeater take 100 ps at SS against 62 ps for a level-1 hop, so the strip's registers, the coefficient output and coef_ready among them, would land 33 to 60 ps late and fail the 50 ps port skew.
     - high
     - The strip hangs on the centre net through two SLVT crossing drivers north of the row, each with two taps in the strip, so the crossing takes the place of the level-1 hop. The repeater rule and the slew repair leave trunk buffers alone.
     - Run ``cts_trunk_taps`` (late registers by trunk buffer at the leaf balance); sign-off port skew in run ``trunk_release``.
   * - 15
     - The SRAM tap was added after the leaf balance, and a tap driver and its stub on a level-1 net add about 16% to that net's load, which moves about a quarter of the registers by a few ps after they were balanced.
     - medium
     - Each group's tap driver is placed and sized with the trunk, before the tree builder and the leaf balance, and the ECO keeps it (dont_touch and excluded from its clock sizing).
     - The offset and insertion report at the clock-tree stage (run ``cts_trunk_taps``) and ``make targets`` in runs ``trunk_routed`` and ``trunk_release``.
   * - 16
     - The strip's crossing drivers hang on the centre net, which every register passes through. Their wires add to the 254 um of the four branches, which the insertion budget did not count.
     - high
     - The clock-tree stage reports every trunk buffer's arrival, and the budget is judged on the measured centre stage.
     - The trunk report of the clock-tree stage in run ``cts_trunk_taps``.
   * - 17
     - The growth from clock tree to sign-off may stay near 40 ps if the router keeps much of the non-leaf wire below M6, as it kept 42% on M4 with a range of M5 to M7 (run ``release_1_0``). A 325 ps tree would then read about 365 ps.
     - high
     - The routed trial measures the growth and the layer split before adoption. If it misses 335 ps, SLVT buffers in the tool's two branch levels are the next step.
     - Run ``trunk_routed``.
   * - 18
     - The coefficient output registers and the coef_ready endpoints sit in the east of the strip. If their taps' trees are later than the mean, they fail the 50 ps port skew at one corner.
     - medium
     - The strip taps have as many trunk stages as the others, and the leaf balance delays early leaves only, so a late strip tap shows among the late registers at the balance.
     - Sign-off port skew on the routed trial's database and in run ``trunk_release``.
   * - 19
     - The chain lengths are set by the SS error, while the chains and the register mean scale differently between SS and FF (0.635 for the bank chains, 0.556 for the Gram chain and 0.661 for the register mean in run ``closure_release``), so a chain met at SS can miss at FF.
     - high
     - The last stage is chosen by the larger of the SS and FF errors at the clock tree, and the ECO retunes every chain on the sign-off parasitics at both corners. The schedule's feasibility from the root's output at both corners was derived from the kit's Liberty (:doc:`plan`).
     - The offset report at SS and FF of the clock-tree stage (run ``cts_trunk_taps``) and ``make targets`` in runs ``trunk_routed`` and ``trunk_release``.
   * - 20
     - A correlator chain from a level-1 net could be cut to one stage, which hangs directly on its tap driver and leaves the ECO no stage to retune or add ahead of.
     - medium
     - With the trunk every chain keeps at least two stages.
     - The chain report of the clock-tree stage (run ``cts_trunk_taps``) and the ECO's chain log in run ``trunk_release``.
   * - 21
     - The last stage of each chain was sized for its offset alone, while a macro clock pin is 25 fF. A small last buffer at the end of a long segment exceeds the 60 ps clock slew at TT.
     - medium
     - The last-stage sizes that leave a sink's slew over 66 ps at SS are refused.
     - Sign-off clock slew at TT in run ``trunk_release``.
   * - 22
     - The trunk, its groups and the chains are built from the placement of each run, so the trial's figures hold only for the placement they were measured on.
     - medium
     - The flow is deterministic at a fixed thread count, and synthesis and placement do not change with the trunk, so a release run of the same RTL rebuilds the placement of the trials. Runs ``closure_strip``, ``eco_pin_stubs`` and ``release_1_0`` gave identical databases. The RTL of release 1.1 changes the placement, so the trials' figures hold for release 1.0 only.
     - The placed database of run ``trunk_release`` against that of the trials.
