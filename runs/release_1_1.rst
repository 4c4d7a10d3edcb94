Run release_1_1
===============

Release 1.1 is commit ``56f7eef``. This run is its ``make signoff`` from a fresh clone with an empty build folder, at the Makefile's default threads (8 for synthesis and placement, 12 for the back end and sign-off, 4 for the hand-off), with no other flow on the machine. It started at 04:55:27 and ended at 09:43:20, 4 h 48 min in all, with the layout (``make layout``) taking 3 h 30 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Note
   * - synthesis
     - 05:00:02
     - 4.6 min
     -
   * - floorplan, power grid
     - 05:02:03
     - 2.0 min
     -
   * - placement
     - 05:16:19
     - 14.3 min
     - ``3_place.odb`` with the same MD5 as runs ``layout_1_1`` and ``taps_1_1``
   * - clock tree
     - 05:37:13
     - 20.9 min
     - ``4_cts.odb`` with the same MD5 as run ``taps_1_1``
   * - global route
     - 05:59:58
     - 22.8 min
     - ``5_1_grt.odb`` with the same MD5 as run ``taps_1_1``
   * - detailed route, fill
     - 06:57:25
     - 57.5 min
     - 867,396 um of wire, 1,299,324 vias; 0 router markers
   * - final report, GDS
     - 07:05:04
     - 7.7 min
     - ``base/6_final.odb`` with the same MD5 as run ``taps_1_1``
   * - ECO extraction and ECO
     - 07:28:22
     - 23.3 min
     - ``eco/6_0_eco.odb`` with the same MD5 as run ``candidate_1_1``
   * - ECO reroute
     - 08:02:21
     - 34.0 min
     - 121 nets freed for stubs, 0 router markers in one attempt
   * - ECO GDS, extraction, threshold-voltage ECO, GDS
     - 08:25:49
     - 23.5 min
     - ``eco vt: 0 cells swapped, setup 9.79 -> 9.79 ps at SS, hold 4.80 -> 4.80 ps at FF``; ``eco/6_final.odb`` with the same MD5 as run ``candidate_1_1``
   * - hand-off
     - 08:41:25
     - 15.6 min
     - sign-off extraction, LEF, three Liberty models (one session each), SDC of both modes
   * - sign-off run and own checks beside it
     - 09:43:20
     - 61.6 min
     - reset X check ended 08:42, targets 08:49, scan shift 09:12, beside the sign-off run

The flow rebuilt, stage by stage, the databases of run ``taps_1_1`` (``make signoff`` of ``1a054d4``) up to the routed base database, and from there those of run ``candidate_1_1`` (the ECO stages at ``536c96d``), whose views were committed. Between ``1a054d4`` and ``56f7eef`` only the ECO's clock script, the views, the run records and the documents changed. The ECO tuned the correlator chain on its worst register as in run ``candidate_1_1``:

.. code-block:: text

   eco clocks: sram_chain_correlator_reference_10 copies ICGx8DC_ASAP7_75t_SL/ICGx4_ASAP7_75t_R -> ICGx8DC_ASAP7_75t_SL/ICGx4_ASAP7_75t_R after the retune, worst register 7.2 ps (was 7.2 ps), mean +4.4 ps at SS and -4.6 ps at FF
   eco route: 121 nets freed for wire ends on a gcell line away from a pin's access points
   eco route: 0 router markers

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  crossings    12 of 12 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  bench        18 of 18 items passed, 252 s
   PASS  coverage     15 of 15 items passed, 324 s
   PASS  grid         7 of 7 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  electrical   13 of 13 items passed, 498 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  slack        42 of 42 items passed, 509 s
   PASS  corners      11 of 11 items passed, 510 s
   PASS  macros       11 of 11 items passed, 686 s
   PASS  constrained  19 of 19 items passed, 1432 s
   PASS  exceptions   3 of 3 items passed, 1432 s
   PASS  clocks       28 of 28 items passed, 1433 s
   PASS  sdc          23 of 23 items passed, 1433 s
   PASS  power        6 of 6 items passed, 1897 s
   PASS  ir           2 of 2 items passed, 2398 s
   PASS  routing      5 of 5 items passed, 2935 s
   PASS  drc          3 of 3 items passed, 3094 s
   PASS  mutants      2 of 2 items passed, 3231 s
   PASS  gatesim      24 of 24 items passed, 3261 s
   PASS  rtl          6 of 6 items passed, 3693 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kagera_orx: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS
     - +9.80 ps (``u_aligner.ref_i[3]`` to ``product_q_sum[1][58]``); +163.2 ps at TT, +225.2 ps at FF; scan mode +201.1 ps at SS
   * - hold, func
     - +4.80 ps at FF, +9.79 ps at TT, +8.72 ps at SS
   * - port skew
     - core_clk 47.6 ps at FF and 45.8 ps at SS (limit 50), other clocks at most 42.0 ps
   * - clock slew
     - 50.6 ps (limit 60)
   * - static IR drop
     - 2.55% on VDD (16.1 mV), 1.57% on VSS, at 101.2 mW
   * - placed cells, cell area
     - 121,001, 16,833.8 um2; 113,679 cells after synthesis
   * - die
     - 311.20 x 196.02 um, 61,001.8 um2 (goal 60,950 to 61,050)
   * - wire
     - 867,358 um, 1,298,765 vias, 0 router markers; DRC 0 judged markers
   * - coverage, mutants
     - 99.7% of lines, 98.8% of branches; 29 of 30 and 20 of 20 caught

``lock`` was not applicable in the clone, since the folder it was cloned into held no locked limits to compare against; ``signoff run signoff/kagera_orx.toml --only lock`` on a checkout beside the locked limits passed 3 of 3 after the run. Release 1.0's run counted it among its 29 passed checks. ``rebuilt`` found the LEF and the three Liberty models in ``views/``, those of run ``candidate_1_1``, byte for byte the ones this run built, and every figure in the report equals that run's but the simulation time of the bench.

``runs/signoff.csv`` holds the figures that this run recorded, the same as run ``candidate_1_1``'s.

Own checks
----------

``make signoff`` failed at its end (exit 2), as the project's own targets require, on one miss:

.. code-block:: text

   FAIL  core_clk SS: insertion 396.4 ps at u_aligner.delay_q[1][29]$_SDFFCE_PP0P_/CLK (limit 350), TT 320.3 ps, FF 278.5 ps
   FAIL  targets: 1 failures
   signoff-checks: targets failed

Every other own check passed, with the same log as run ``candidate_1_1`` but for the order of lines:

- ``make targets``: core_clk skew 68.4 ps at SS and 70.4 ps at FF, the registers arriving from 328.1 to 396.4 ps at SS around a mean of 349.1 ps; adc_clk, tx_clk and pclk skew at most 61.4 ps and insertion at most 216.0 ps at SS; every scheduled offset within 12.8 ps of its schedule at SS and FF (ten banks within 4.5 ps, the Gram macro 8.4 ps, ``u_aligner.ref_q[6]`` the worst of the correlator group at 12.8 ps); hold buffers 8,722 (636.2 um2, 3.78%); SLVT 5,306 cells (4.4%); core 306.88 x 191.70 um (1.601), 51.9% starting utilization.
- ``make targets-bad``: the late-register, SLVT and offset copies and the offset table's copy each fail for their own reason.
- Scan shift simulation: 8 of 8 chains shift in 942 s (chains 0 to 3 of 2,518 flops, chain 4 of 2,515 inverting, chain 5 of 528, chain 6 of 601 inverting, chain 7 of 552); its bad input fails (chain 0 broken). Reset X check: 754 checks pass; its bad input fails (4 checks).

core_clk insertion stays in ``signoff/pending`` with its attempts.

After the run, ``make offsets-table`` wrote ``doc/offsets.rst`` from this database and the hand-off's extraction, and ``flow/layout_image.py`` the picture ``kagera_orx_final.png``.

Not run
-------

``make ci`` was not run on this clone; CI runs it on every landing of main. ``make handoff`` was not run again after ``make signoff``.
