Run layout_1_1
==============

This run is the layout of the RTL of release 1.1 (commit ``d72e2db``: APB transfers held from the assertion of presetn and core_rst_n, and a coef_last beat counted at a reset or flush edge). It is ``make signoff`` from a fresh clone of commit ``48c3433`` (which differs from ``d72e2db`` in the scan SDC and documents only) with an empty build folder, at the Makefile's default threads (8 for synthesis and placement, 12 for the back end and sign-off). A CI run (``.ci/run`` with ``FLOW_CORES=2 BENCH_CORES=5``) shared the machine for its first 25 minutes, and two trials at 4 threads for its last 50, so the times are upper bounds. It started at 16:39:53 and ended at 21:34:59, 4 h 55 min in all, with the layout taking about 3 h 31 min. No ``../shared`` stood beside the clone, so sign-off's lock item was not applicable.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Note
   * - synthesis
     - 16:45:29
     - 5.6 min
     - 113,679 cells (114,636 in release 1.0)
   * - floorplan, power grid
     - 16:47:48
     - 2.3 min
     -
   * - placement
     - 17:02:52
     - 15.1 min
     -
   * - clock tree
     - 17:17:19
     - 14.5 min
     - 7,825 hold buffers (3.41%); the correlator reference group's gate split into copies for 15 and 1 registers (see below)
   * - global route
     - 17:37:43
     - 20.4 min
     - 0 overflow; 828 hold buffers
   * - detailed route, fill
     - 18:33:29
     - 55.8 min
     - 867,231 um of wire, 1,300,901 vias, 0 router markers
   * - final report, GDS
     - 18:41:01
     - 7.5 min
     -
   * - ECO extraction and ECO
     - 19:01:30
     - 20.5 min
     - setup repaired to the 12 ps margin (160 cells resized, 156 of them threshold-voltage swaps), 5 hold buffers; 219 new or resized cells legalized
   * - ECO reroute
     - 19:46:19
     - 44.8 min
     - 110 nets freed for stubs, 0 router markers in one attempt
   * - ECO GDS, extraction, threshold-voltage ECO, GDS
     - about 20:11
     - about 25 min
     - ``eco vt: 0 cells swapped, setup 7.18 -> 7.18 ps at SS, hold 4.84 -> 4.84 ps at FF``
   * - hand-off
     - 20:29:27
     - about 18 min
     - sign-off extraction, LEF, three Liberty models, SDC of both modes
   * - sign-off run and own checks beside it
     - 21:34:59
     - 65.5 min
     -

The threshold-voltage ECO stage ran and changed no cell, since setup stood at +7.18 ps at SS after the reroute, above its 3 ps margin. It stays in the flow as the last repair of every layout; at ``2fd4826`` (release 1.0) it swapped 8 cells.

``kagera_orx_layout_1_1.png`` (written by ``flow/layout_image.py``) shows this run's final database.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   PASS  slack        42 of 42 items passed, 534 s
   PASS  clocks       28 of 28 items passed, 1711 s
   PASS  ir           2 of 2 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 3216 s
   PASS  mutants      2 of 2 items passed, 3475 s
   PASS  gatesim      24 of 24 items passed, 3716 s
   SIGNOFF FAIL kagera_orx (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compares the views in ``views/``, which are release 1.0's, with those this run built: the LEF is the same, and the three Liberty models differ (for example the adc_clk pin capacitance, 5.5268 against 5.6054 fF at SS). Every other item passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS
     - +7.18 ps
   * - hold, func, FF
     - +4.85 ps
   * - static IR drop
     - 2.57% on VDD, 1.54% on VSS, at 101.2 mW
   * - placed cells, cell area
     - 120,919, 16,826.8 um2
   * - wire
     - 867,127 um, 1,299,735 vias after the ECO reroute, 0 router markers
   * - coverage, mutants
     - bench, coverage and mutants pass; the one survivor is the known one in ``orx_split_accumulator.sv`` line 29

``runs/signoff.csv`` still holds release 1.0's figures; this run's record differs from it in cell area, exceptions (39, with the scan-mode bound from presetn and core_rst_n to pready, pslverr and irq), setup and hold slack, power, synthesized cells, timed endpoints and wire length, as listed above.

Own checks
----------

``make targets`` failed on two items:

.. code-block:: text

   FAIL  core_clk SS: insertion 393.2 ps at u_aligner.delay_i[1][19]$_SDFFCE_PP0P_/CLK (limit 350), TT 317.4 ps, FF 275.7 ps
   FAIL  u_aligner.ref_q[6]$_DFF_P_/CLK: offset -54.1 ps at SS and -51.5 ps at FF, 22.5 ps from schedule (limits 150 ps, 15 ps)

The insertion miss is the listed one (393.6 ps in release 1.0). The offset miss is new. Every other target was met: core_clk skew 68.3 ps at SS and 73.7 ps at FF (limit 80), adc_clk, tx_clk and pclk skew at most 62.6 ps and insertion at most 223.4 ps at SS, the ten banks within 5.3 ps and the Gram macro within 8.8 ps of their schedules, the other 15 correlator registers within 11.5 ps, hold buffers 8,660 (631.5 um2, 3.75%), SLVT 5,413 cells (4.5%), core 306.88 x 191.70 um (1.601) at 51.9% starting utilization. ``make targets-bad`` failed each damaged copy for its own reason. The scan shift simulation passed 8 of 8 chains (chain 7 is now 552 flops, one more than in release 1.0, for the new pclk flop of the register file) and failed its bad input; the reset X check passed 754 checks and failed its bad input (4 checks).

Cause of the offset miss
------------------------

The placer left ``u_aligner.ref_q[6]`` at (135.6, 131.2) um, 27 um from the other fifteen registers of the correlator reference group, beyond the 20 um group radius, so the clock-tree stage gave it a copy of the group's clock gate of its own (``correlator_reference_gate_1``, beside ``correlator_reference_gate`` for the fifteen at (108.6, 129.6) um). Both copies were ICGx4 on the group's one chain. The lone copy drives one register, so its register arrived 25 ps at SS and 14 ps at FF before the others, while the chain is tuned on the group's mean: the chain's error read +9.6 ps at SS and -9.8 ps at FF after the ECO, with the fifteen at about +11 ps at SS and ref_q[6] at -14.1 ps at SS and -22.5 ps at FF.

Fix and trials
--------------

Commit ``2531682`` gives the copies of a group's gate, one after another in two passes, the ICG size and threshold voltage (30 cells of the kit) that give the smallest spread of their registers' mean arrivals over both corners, at the clock-tree stage (``flow/sram_taps.tcl``) and again on the routed parasitics in the ECO (``flow/eco_clocks.tcl``). A group with one copy is left as it was. Two trials on copies of this run's databases, at 4 threads:

.. code-block:: text

   taps: group correlator_reference copies ICGx4_ASAP7_75t_L/ICGx4_ASAP7_75t_L -> ICGx8DC_ASAP7_75t_SL/ICGx5_ASAP7_75t_L for 15/1 registers, spread 0.7 ps over both corners (was 22.9 ps)
   eco clocks: sram_chain_correlator_reference_9 copies ICGx4_ASAP7_75t_L/ICGx4_ASAP7_75t_L -> ICGx8DC_ASAP7_75t_SL/ICGx5_ASAP7_75t_L for 15/1 registers, spread 2.6 ps over both corners (was 25.1 ps)
   eco clocks: sram_chain_correlator_reference_9  16 sinks, 1 stages added, body slvt, stages ahead BUFx2_ASAP7_75t_R and last BUFx2_ASAP7_75t_L, error +6.3 ps at SS and -7.2 ps at FF (was -16.2 and -23.4)
   offset: correlator_reference u_aligner.ref_q[6]$_DFF_P_   slow arrival  312.1 offset  -31.5 (schedule  -40, error  +8.5)  fast arrival  186.1 offset  -37.9 (schedule  -29, error  -8.9)
   offset: worst error 9.3 ps, limit 15 ps

The clock-tree trial ran the stage on this run's placement; the matching took about 13 minutes of it, and the stage's own offset report read a worst error of 16.0 ps against 20.5 ps in this run (the macro chains, which the ECO retunes). The ECO trial ran the ECO stage on this run's routed base database and its sign-off parasitics, without the reroute: every scheduled offset was within 9.3 ps on the ECO's timing, ref_q[6] at +8.5 ps at SS and -8.9 ps at FF. Neither trial was routed or signed off; the next ``make signoff`` with the fix measures the result.

Not run
-------

``make handoff-views`` and ``make offsets-table`` were not run into the tree: the views, ``doc/offsets.rst``, the figures of the README and the integration notes stay those of release 1.0 until a run with the fix measures them. ``make ci`` was run on a separate clone of ``48c3433`` beside this run and passed.
