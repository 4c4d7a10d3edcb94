Run taps_1_1
============

This run is ``make signoff`` from a fresh clone of commit ``1a054d4`` (the RTL of release 1.1 with the clock-gate copy matching of ``2531682``) with an empty build folder, at the Makefile's default threads, with nothing else on the machine. It was stopped during the ECO reroute, once the ECO's own offset report had shown a scheduled offset over its limit, and its routed base database went on into run ``candidate_1_1`` (``runs/candidate_1_1.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Note
   * - synthesis
     - 22:40:44
     - started 22:35:33
   * - floorplan, power grid
     - 22:43:41
     -
   * - placement
     - 23:01:28
     - ``3_place.odb`` the same, byte for byte, as in run ``layout_1_1``
   * - clock tree
     - 23:24:01
     - 7,824 hold buffers (3.41%); the correlator reference group's gate copies matched (below)
   * - global route
     - 23:48:33
     - 768 hold buffers
   * - detailed route, fill
     - 00:49:24
     - 0 router markers
   * - final report, GDS, ECO extraction
     - about 01:00
     -
   * - ECO
     - 01:15
     - offset report over its limit (below)
   * - ECO reroute
     - stopped at 01:26
     - at 50% of its first pass; nothing of it was kept

Clock gate copies
-----------------

The placement is that of run ``layout_1_1``, so ``u_aligner.ref_q[6]`` again lay 27 um from the other fifteen registers of the correlator reference group and got a copy of the group's clock gate of its own. The clock-tree stage matched the copies:

.. code-block:: text

   taps: group correlator_reference copies ICGx4_ASAP7_75t_L/ICGx4_ASAP7_75t_L -> ICGx8DC_ASAP7_75t_SL/ICGx5_ASAP7_75t_L for 15/1 registers, spread 0.7 ps over both corners (was 22.9 ps)

After routing, on the sign-off parasitics, the copies' spread was still 3.1 ps (25.1 ps in run ``layout_1_1``), so the match held through routing. The ECO then matched them again and retuned the group's chain on the group's mean arrival:

.. code-block:: text

   eco clocks: sram_chain_correlator_reference_10 copies ICGx8DC_ASAP7_75t_SL/ICGx5_ASAP7_75t_L -> ICGx8DC_ASAP7_75t_SL/ICGx4_ASAP7_75t_R for 15/1 registers, spread 2.0 ps over both corners (was 3.1 ps)
   eco clocks: sram_chain_correlator_reference_10  16 sinks, 0 stages added, body slvt, stages ahead BUFx8_ASAP7_75t_L and last BUFx2_ASAP7_75t_R, error +6.3 ps at SS and -9.9 ps at FF (was -14.6 and -21.8) in 94 s
   offset: correlator_reference u_aligner.ref_q[6]$_DFF_P_   slow arrival  328.7 offset  -20.6 (schedule  -40, error +19.4)  fast arrival  191.1 offset  -37.7 (schedule  -29, error  -8.7)
   offset: worst error 19.4 ps, limit 15 ps

Cause and decision
------------------

The retune chose a BUFx2 last stage, which drives both copies, and the lone copy sits 27 um from it, so the copies' arrivals moved apart again at SS after they had been matched: the group's mean met its schedule within 10 ps while its lone register was 19.4 ps late at SS. The chain was tuned on the mean, and the offset check judges each register. Commit ``536c96d`` tunes each chain on its worst register at either corner and matches the copies again after the retune, on the same objective. The run was stopped, since no later stage of the flow retunes a clock offset, and its routed base database, which the fix does not touch, went on into the ECO stages with the fix (run ``candidate_1_1``).
