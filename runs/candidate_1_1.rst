Run candidate_1_1
=================

This run builds the views of release 1.1. It took the routed base database of run ``taps_1_1`` (``make signoff`` from a fresh clone of ``1a054d4``, stopped in the ECO reroute, ``runs/taps_1_1.rst``) and ran the ECO stages and the sign-off steps of ``make signoff`` on it with the flow of commit ``536c96d``, in the same clone: ``make eco eco-finish eco-vt-parasitics eco-vt`` and then ``make signoff-checks`` (hand-off, the full sign-off run and the own checks), at the Makefile's default threads, with nothing else on the machine. Commit ``536c96d`` changes only the ECO's clock script (``flow/eco_clocks.tcl``), so the base database is the one a clean checkout of it builds. It started at 01:26:19.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Note
   * - ECO
     - 01:43
     - correlator chain retuned on its worst register, 2 stages added; setup repaired to the 12 ps margin (46 cells resized, 45 of them threshold-voltage swaps), 11 hold buffers; 120 new or resized cells legalized
   * - ECO reroute
     - 02:17:56
     - 121 nets freed for stubs, 0 router markers in one attempt
   * - ECO GDS, extraction, threshold-voltage ECO, GDS
     - 02:40:07
     - ``eco vt: 0 cells swapped, setup 9.79 -> 9.79 ps at SS, hold 4.80 -> 4.80 ps at FF``
   * - hand-off
     - 02:56:15
     - sign-off extraction, LEF, three Liberty models, SDC of both modes
   * - sign-off run and own checks beside it
     - 03:56:32
     - 53.5 min; the run took 2 h 30 min from the ECO on

Scheduled chains
----------------

.. code-block:: text

   eco clocks: sram_chain_correlator_reference_10 copies ICGx8DC_ASAP7_75t_SL/ICGx5_ASAP7_75t_L -> ICGx8DC_ASAP7_75t_SL/ICGx4_ASAP7_75t_R for 15/1 registers, spread 2.0 ps over both corners (was 3.1 ps)
   eco clocks: sram_chain_correlator_reference_10  16 sinks, 2 stages added, body built, stages ahead BUFx2_ASAP7_75t_R and last BUFx8_ASAP7_75t_L, error +4.4 ps at SS and -4.6 ps at FF (was -14.6 and -21.8) in 267 s
   eco clocks: sram_chain_correlator_reference_10 copies ICGx8DC_ASAP7_75t_SL/ICGx4_ASAP7_75t_R -> ICGx8DC_ASAP7_75t_SL/ICGx4_ASAP7_75t_R after the retune, worst register 7.2 ps (was 7.2 ps), mean +4.4 ps at SS and -4.6 ps at FF
   offset: correlator_reference u_aligner.ref_q[6]$_DFF_P_   slow arrival  316.4 offset  -32.8 (schedule  -40, error  +7.2)  fast arrival  193.9 offset  -35.0 (schedule  -29, error  -6.0)
   offset: worst error 8.4 ps, limit 15 ps

Tuned on its worst register, the correlator chain took two added stages and a BUFx8 last stage (a BUFx2 and no added stage in run ``taps_1_1``). The copies kept the gates they had, since no other pair lowered the worst register's error, and ``u_aligner.ref_q[6]`` came to +7.2 ps at SS and -6.0 ps at FF on the ECO's timing, from +19.4 ps at SS in run ``taps_1_1``.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 495 s
   PASS  clocks       28 of 28 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 2068 s
   PASS  drc          3 of 3 items passed, 2632 s
   PASS  mutants      2 of 2 items passed, 2911 s
   PASS  gatesim      24 of 24 items passed, 3595 s
   SIGNOFF FAIL kagera_orx (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared the views then in ``views/``, release 1.0's, with those this run built (the LEF the same, the three Liberty models different). With this run's views copied in, ``signoff run signoff/kagera_orx.toml --only rebuilt`` passed 4 of 4. Every other item passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS
     - +9.80 ps
   * - hold, func, FF
     - +4.80 ps
   * - port skew, clock slew
     - 47.6 ps (limit 50), 50.6 ps
   * - static IR drop
     - 2.55% on VDD, 1.57% on VSS, at 101.2 mW
   * - placed cells, cell area
     - 121,001, 16,833.8 um2
   * - wire
     - 867,358 um after the ECO reroute, 0 router markers

``runs/signoff.csv`` holds this run's record.

Own checks
----------

``make targets`` failed on one item, the listed one:

.. code-block:: text

   FAIL  core_clk SS: insertion 396.4 ps at u_aligner.delay_q[1][29]$_SDFFCE_PP0P_/CLK (limit 350), TT 320.3 ps, FF 278.5 ps
   ok    u_aligner.ref_q[6]$_DFF_P_/CLK: offset -27.2 ps at SS and -32.2 ps at FF, 12.8 ps from schedule (limits 150 ps, 15 ps)

Every scheduled offset was met: the ten banks within 4.5 ps, the Gram macro within 8.4 ps, and the sixteen correlator registers within 12.8 ps, ``u_aligner.ref_q[6]`` the worst of them (7.2 ps on the ECO's own timing before the reroute). The core_clk registers arrive from 328.1 to 396.4 ps at SS around a mean of 349.1 ps (357.6 ps in release 1.0); skew is 68.4 ps at SS and 70.4 ps at FF (limit 80); adc_clk, tx_clk and pclk skew at most 61.4 ps and insertion at most 216.0 ps at SS; hold buffers 8,722 (636.2 um2, 3.78%), SLVT 5,306 cells (4.4%), core 306.88 x 191.70 um (1.601) at 51.9% starting utilization. ``make targets-bad`` failed each damaged copy for its own reason, and ``make offsets-table`` wrote ``doc/offsets.rst`` (12 of 12 rows met). The scan shift simulation passed 8 of 8 chains (chain 7 552 flops) in 877 s and failed its bad input; the reset X check passed 754 checks and failed its bad input (4 checks).

``kagera_orx_final.png`` (written by ``flow/layout_image.py``) shows this run's final database, which run ``release_1_1`` rebuilt with the same MD5. ``make handoff-views`` copied its LEF and Liberty models into ``views/``: the LEF is the same as release 1.0's, and the three Liberty models differ.
