Run closure_release
===================

One ``make signoff`` in a fresh clone of commit ``3d6a097`` with an empty build folder, started at 21:10 with the default thread counts (8 for synthesis and placement, 12 for the back-end stages). Commits ``91df1af`` and ``4a3eed3`` were pulled into the clone during placement and during the detailed route. They change only ``flow/eco.tcl``, ``flow/eco_clocks.tcl`` and the ECO's settings in ``flow/backend.mk``, which no stage before the ECO reads, so the run is the one that ``make signoff`` gives at ``4a3eed3``.

Changes over run closure_fanout
-------------------------------

- RTL (commit ``1074b4c``): coef_ready no longer enables the coefficient output's spare register, which held 42 of the setup misses of run ``closure_fanout``.
- Clock tree (commits ``f30a79b`` and ``613c320``): a gated register group with a scheduled offset gets one copy of its clock gate for each cluster of its registers within 20 um, placed at the cluster's centre. In run ``closure_fanout`` one copy at the first register drove ``u_aligner.ref_q[7]`` 52 um away from the other fifteen, which failed the clock slew limit at TT (72.0 ps).
- ECO slew (commits ``3d6a097`` and ``91df1af``): the driver of any signal net with a pin over 300 ps at SS on the sign-off parasitics takes the next stronger cell of its kind and threshold voltage until the net is under 300 ps. The placement estimate read the one pin over the limit in run ``closure_fanout`` (``place15026/A``) at 214 ps against 346.5 ps extracted.
- ECO clocks (commit ``4a3eed3``): while core_clk skew at SS or FF is over 70 ps on the sign-off parasitics, the leaf drivers of the registers later than the earliest register plus 70 ps grow one size a round, and a round that does not lower the skew is undone. Each scheduled chain's last stage may also take the two smallest RVT buffers, which arrive later than the smallest LVT one. The retune of a register group had read only the group's last register (a Tcl ``dict lappend`` on a nested key), so it now reads all of them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 5.5 min
     - 
   * - floorplan, grid, placement
     - 18.2 min (global placement 12.6 min)
     - 
   * - clock tree and repair
     - 16.1 min
     - core_clk 299.0 / 335.9 / 362.4 ps (min, mean, max) at SS and skew 63.4 ps on the estimate, 73.4 ps at FF; setup +8.77 ps and hold -9.00 ps after 4,639 hold buffers; the correlator group's gate kept as one copy for its 16 registers at (114.6, 123.7) um; ten SRAM offsets and the Gram macro within 13.7 ps, the correlator group at -5.3 ps at SS and -15.4 ps at FF
   * - global route and repair
     - 26.2 min
     - no overflow; 442 slew buffers in 212 nets; hold on 977 endpoints with 872 buffers; repair 15 min
   * - detailed route and fill
     - 66.7 min
     - 0 violations after six passes; the stage's own marker check reads 0
   * - final report, GDS, sign-off parasitics
     - 10.5 min
     - 
   * - ECO
     - 34 min
     - routed base database on its sign-off parasitics: setup -28.26 ps, hold -20.48 ps (TNS -469.7 ps); skew step undone (above); chains retuned; 2 drivers sized for slew (339.0 and 316.8 ps to 184.4 and 182.7 ps); setup to +12.25 ps by resizing 67 cells; hold to -3.0 ps (``u_ingest.u_core.refa_wdata[119]/SI``, RSZ-0064 within the 6 ps margin); 372 new, resized or moved cells and 10,671 nets freed
   * - ECO reroute, attempt 1
     - 39 min
     - stopped after two passes (15,907 and 1,005 violations) on ``[ERROR DRT-1231] Pin u_basis.power_band_pair\[29\]$_DFF_P_/D does not have access point``
   * - ECO reroute, attempt 2
     - 39 min
     - 324 more nets freed around the named pin; 0 violations after five passes, 0 router markers
   * - final report and GDS of the ECO
     - 6.4 min
     - ECO database written at 01:35, 4 h 25 min after the start

Offsets: the correlator group's chain scales unlike the tree
-------------------------------------------------------------

The ECO's retune brought the ten reference and capture banks within 10.5 ps of their schedule at both corners on the sign-off parasitics, but left the Gram macro at +18.6 ps at SS and the correlator group at -11 ps at SS and -28 ps at FF, with the group's chain already ending on the slowest candidate (BUFx2 RVT):

.. code-block:: text

   eco clocks: sram_chain_u_gram_8            1 sinks, last stage BUFx2_ASAP7_75t_L, worst error 18.6 ps (was 30.7)
   eco clocks: sram_chain_correlator_reference_9  16 sinks, last stage BUFx2_ASAP7_75t_R, worst error 28.0 ps (was 30.5)
   offset: correlator_reference u_aligner.ref_i[0]$_DFF_P_   slow arrival  303.2 offset  -51.0 (schedule  -40, error -11.0)  fast arrival  177.8 offset  -56.8 (schedule  -29, error -27.8)

The group's arrival scales by 0.585 from SS to FF (303 to 178 ps), because its chain of a clock gate and ten buffers is almost all cell delay, while the register mean scales by 0.66 (354 to 235 ps), because the tree carries long wires. Its FF offset is therefore larger than its SS offset, where the schedule of -40 ps at SS and -29 ps at FF asks for the opposite. Only a later chain can share the error between the corners: about 25 ps more at SS (15 ps at FF) would leave about 14 ps at each. The retune changes only the last stage, worth a few picoseconds, so the next step is a retune that may add a stage or move the whole chain to RVT. The Gram macro's chain errs the other way at SS (+18.6 ps at SS, -10.4 ps at FF). A chain about 5 ps earlier at SS would leave about 13 ps at each corner, a step that none of the last stage's candidates gave.

How the sign-off steps were run
-------------------------------

The layout reached its ECO database and GDS with ``make signoff`` alone. The ECO took 34 minutes against 11 in run ``closure_fanout``, most of it in the new skew step's three full arrival scans and the retune's eight candidates for each of twelve chains, and its reroute needed a second attempt. The make would then have run the hand-off, the full sign-off run and the project's own checks one after the other, which would not have ended within the session. It was stopped at 01:35, as its hand-off started, and the same commands were started by hand side by side on the same database: ``signoff run signoff/kagera_orx.toml -j 11 --record`` (the make's command, at 11 threads in place of 12), ``make handoff`` at two threads, the scan shift simulation and the reset X check with their bad inputs, and ``make targets``, ``make offsets-table`` and ``make targets-bad`` on the sign-off run's parasitics as soon as it had extracted them.

Sign-off of the ECO database
----------------------------

``signoff run signoff/kagera_orx.toml -j 11 --record`` ended ``SIGNOFF OPEN kagera_orx (not signed off): 25 passed; open: slack, clocks, electrical`` in 71 minutes (lock, size, placement, structure, design, equiv, bench, coverage, crossings, grid, LVS, parasitics, corners, exceptions, constrained, SDC, macros, power, IR, DRC, routing, mutants, gatesim 24 of 24, RTL and goals passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 450 s
           fail slew/func/SS: 4 pins over; worst clkbuf_leaf_78_core_clk/A 0.3862 ns (at most 0.32), clkslew_split_23/A 0.3841 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 457 s
           fail setup/func/SS: -0.003226 ns (at least 0), u_aligner.metric[0]$_DFF_P_/QN to clkgate_leaf_84/ENA; 1 of 30913 endpoints miss, by 0.003226 ns in all
   OPEN  clocks       25 of 28 items passed, 1031 s
           fail port_skew/func/SS/core_clk: 0.070918 ns (at most 0.05), u_coef_out.coef_data[7]$_SDFFE_PP0P_/CLK at 0.4249, mean 0.354; 22 of 77 port registers over
   PASS  ir           2 of 2 items passed, 2698 s
   PASS  drc          3 of 3 items passed, 3465 s
   PASS  routing      5 of 5 items passed, 3661 s
   PASS  gatesim      24 of 24 items passed, 4080 s
   figures: ... synth_cells=1.1464e+05 ... cell_area_um2=17056 wire_length_um=8.9172e+05 power_mw=102.04 period_ns=1 setup_slack_ns=-0.003226 hold_slack_ns=0.001916

The four slew pins (``clkbuf_leaf_76``, ``_77`` and ``_78_core_clk/A`` and ``clkslew_split_23/A``) are the leaf buffers of the south strip on the one long tree net described below, at every corner in both modes. No signal pin is over the limit. Hold is met at +1.9 ps. Static IR drop reads 2.95% on VDD and 1.48% on VSS, against 1.38% and 1.33% in run ``closure_margins``; the cause of the rise was not analyzed. ``make handoff`` wrote every view (29 minutes at two threads beside the sign-off run), the scan shift simulation passed 8 of 8 chains and failed on its bad input, and the reset X check passed 815 checks and failed on its bad input (4 checks).

``make targets`` (exit 2, 20 failures) on the sign-off parasitics:

.. code-block:: text

   ok    hold buffers 9428, 695.8 um2, 4.08% of standard-cell area (limit under 10%)
   ok    SLVT 6043 cells, 4.9% of standard cells (limit 32%)
   ok    core 306.88 x 191.70 um, width over height 1.601 (target 1.6 within 2%)
   ok    starting utilization 52.1% (cells, taps and macros; 51 to 53%)
   FAIL  core_clk SS: skew 107.3 ps over 12623 register sinks (limit 80), earliest u_cholesky.multiplier.stage2[0][107]$_DFF_P_/CLK, latest u_control.u_debug_window.bank_wdata[87]$_DFFE_PP_/CLK
   FAIL  core_clk FF: skew 109.9 ps over 12623 register sinks (limit 80), earliest u_unfolder.u_decimator_q.result[20]$_DFF_P_/CLK, latest u_control.u_debug_window.bank_wdata[87]$_DFFE_PP_/CLK
   FAIL  core_clk SS: insertion 431.2 ps at u_control.u_debug_window.bank_wdata[87]$_DFFE_PP_/CLK (limit 350), TT 356.7 ps, FF 315.1 ps
   ok    u_ref_b2.u_macro/clk: offset -79.4 ps at SS and -59.1 ps at FF, 1.1 ps from schedule (limits 150 ps, 15 ps)
   FAIL  u_gram_store.u_gram.u_macro/clk: offset -61.1 ps at SS and -68.1 ps at FF, 18.9 ps from schedule (limits 150 ps, 15 ps)
   FAIL  u_aligner.ref_q[6]$_DFF_P_/CLK: offset -53.1 ps at SS and -58.2 ps at FF, 29.2 ps from schedule (limits 150 ps, 15 ps)

adc_clk, tx_clk and pclk meet skew (at most 53.6 ps) and insertion (at most 236.5 ps at SS). The ten capture and reference banks are within 9.8 ps of their schedule at both corners. The 20 failures are core_clk's skew at two corners and its insertion, the Gram macro and the 16 registers of the correlator group. ``make targets-bad`` passed (each damaged copy fails for its own reason), and ``make offsets-table`` wrote the table of the scheduled offsets with 17 rows off their schedule.

Against the routed base database on the same kind of parasitics (``make targets`` on the ECO's input): skew 115.7 ps at SS and 118.2 ps at FF, insertion 439.5 ps at SS, nine of the ten banks 15.7 to 25.7 ps off before the retune, the Gram macro 30.7 ps and the correlator group about 31 ps off.

Skew: the south strip behind the macro row
------------------------------------------

On the sign-off parasitics of the routed base database, the ECO read core_clk from 323.8 to 439.5 ps at SS (skew 115.7 ps over 12,623 registers outside the scheduled sinks) and from 204.8 to 323.0 ps at FF (118.2 ps), against 299.0 to 362.4 ps and a skew of 63.4 ps at SS on the clock-tree estimate. Its new skew step upsized the 45 leaf drivers of the late registers, which lowered nothing, so the round was undone:

.. code-block:: text

   eco clocks: core_clk slow 12623 registers, arrival 323.8 to 439.5 ps, skew 115.7 ps
   eco clocks: core_clk fast 12623 registers, arrival 204.8 to 323.0 ps, skew 118.2 ps
   eco clocks: round 0 upsized 45 drivers for 118.5 ps of skew, not lower, undone

A probe on the same database and parasitics listed the latest registers. 437 registers arrive later than 400 ps at SS. The 41 latest, all listed, stand in the south strip under the macro row (y = 7 to 17 um): the debug window's write data, the bank ports' owner flags and the coefficient output register. Each of the eight latest leaf drivers hangs on a leaf buffer that ``clkbuf_3_4_0_core_clk`` drives from (250.1, 103.4) um, above the macros, across the macro row:

.. code-block:: text

   cell                      master       at (um)          clock input at SS / FF (ps)
   clkbuf_0_core_clk         BUFx16f      (155.6, 193.3)     4.6 /   2.5
   clkbuf_1_1_0_core_clk     BUFx12       (191.3, 102.3)    65.8 /  52.1
   clkbuf_2_2_0_core_clk     BUFx12       (219.3, 109.3)   117.3 /  84.1
   clkbuf_3_4_0_core_clk     BUFx12       (250.1, 103.4)   152.7 / 106.6
   clkbuf_leaf_78_core_clk   BUFx12       (146.5,  13.8)   316.4 / 254.4
   clkgate_leaf_160          ICGx4        (142.7,  16.2)   393.4 / 296.6
   register clock pins                                      435 to 439 / 318 to 323

One stage, a BUFx12 driving eleven loads of which several lie in the strip 90 um south and up to 100 um west, takes 164 ps at SS. The leaf buffers and gates below it are ordinary. The clock-tree stage's estimate read that branch far shorter (its latest register at 362.4 ps), and the leaf balance even put delay buffers ahead of two of the strip's leaves (``clkdelay_343`` and ``clkdelay_344``), which it read as early. The fix belongs in the tree: the strip's leaf buffers need their own buffered branch that reaches the strip through a macro channel, with its repeater at the channel's mouth, built before the tool's builder takes the rest and judged on the routed database. No run has tried it. The same late strip sets the core_clk insertion delay.

What the run decided
--------------------

- The RTL change of ``1074b4c`` and the clustered gate copies worked: no coef_ready endpoint misses setup, and the clock slew check passes at TT (the group's registers all hang on one copy at (114.6, 123.7) um in this placement).
- The ECO's slew sizing sized two signal drivers (339.0 and 316.8 ps to 184.4 and 182.7 ps at SS), and no signal pin is over the limit at sign-off.
- The south strip is the one cause left behind the skew, insertion, port skew and clock slew misses of this run. It is a clock-tree fix, not an ECO one: the ECO's skew step could not move it, and the step is kept because it undoes itself when it does not help.
- The correlator group's schedule cannot be met by a retune of its last stage alone, and the Gram macro's needed a step that no candidate gave.
- ``make signoff`` to the ECO database took 4 h 25 min at the default thread counts, of which 78 minutes were the ECO's reroute.
- The hand-off views of this database are committed in ``views/`` with a [[rebuilt]] entry each, and ``signoff run --only rebuilt`` passes 4 of 4 on them. The block is not signed off, so no release is named.
