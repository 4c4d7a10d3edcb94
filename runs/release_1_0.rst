Run release_1_0
===============

Release 1.0 is commit ``2fd4826``. This run is its ``make signoff`` from a fresh clone with an empty build folder, at the Makefile's default threads (8 for synthesis and placement, 12 for the back end and sign-off, 4 for the hand-off), with no other flow on the machine. It started at 14:58:42 and ended at 19:30:57, 4 h 32 min in all, with the layout (``make layout``) taking 3 h 22 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Note
   * - synthesis
     - 15:03:51
     - 5.0 min
     - netlist as in the earlier clean-checkout run of ``bc3c0b2``
   * - floorplan, power grid
     - 15:06:10
     - 2.3 min
     -
   * - placement
     - 15:21:27
     - 15.3 min
     -
   * - clock tree
     - 15:36:26
     - 15.0 min
     -
   * - global route
     - 16:01:48
     - 25.4 min
     - same log as the clean-checkout run of ``bc3c0b2`` but for paths
   * - detailed route, fill
     - 17:01:33
     - 59.7 min
     - 892,250 um of wire, 1,327,717 vias, as that run; 0 router markers
   * - final report, GDS
     - 17:08:40
     - 7.1 min
     -
   * - ECO extraction and ECO
     - 17:26:29
     - 17.8 min
     - ``eco/6_0_eco.odb`` with the same MD5 as runs ``closure_strip`` and ``eco_pin_stubs``
   * - ECO reroute
     - 18:02:46
     - 36.3 min
     - 95 nets freed for stubs, 0 router markers in one attempt
   * - ECO GDS, extraction, threshold-voltage ECO, GDS
     - 18:20:57
     - 18.2 min
     - ``eco vt: 8 cells swapped, setup -5.13 -> 3.94 ps at SS, hold 4.73 -> 4.73 ps at FF``, as in run ``eco_pin_stubs``
   * - hand-off
     - 18:35:44
     - 14.8 min
     - sign-off extraction, LEF, three Liberty models (one session each), SDC of both modes
   * - sign-off run and own checks beside it
     - 19:30:57
     - 55.2 min
     - reset X check ended 18:36, targets 18:43, scan shift 18:55, beside the sign-off run

The routed base database, the ECO database and the threshold-voltage ECO's figures are those of run ``eco_pin_stubs``, which made the committed views, so the flow rebuilt that database from a clean checkout. The reroute took one attempt:

.. code-block:: text

   eco route: 95 nets freed for wire ends on a gcell line away from a pin's access points
       Completing 100% with 0 violations.
   eco route: 0 router markers

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 443 s
   PASS  slack        42 of 42 items passed, 447 s
   PASS  clocks       28 of 28 items passed, 1311 s
   PASS  ir           2 of 2 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2579 s
   PASS  gatesim      24 of 24 items passed, 3299 s
   SIGNOFF PASS kagera_orx: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS
     - +3.94 ps (``u_ingest.u_core.ref_count[8]`` to ``cap_count[10]``); +204.1 ps at TT, +278.8 ps at FF; scan mode +201.9 ps at SS
   * - hold, func
     - +4.73 ps at FF, +9.98 ps at TT, +16.4 ps at SS
   * - port skew
     - core_clk 22.5 ps at SS (limit 50), other clocks at most 39.0 ps
   * - clock slew
     - 57.3 ps
   * - static IR drop
     - 2.69% on VDD (17.0 mV), 1.46% on VSS, at 102.73 mW
   * - placed cells, cell area
     - 123,564, 17,067.4 um2
   * - die
     - 311.20 x 196.02 um, 61,001.8 um2 (goal 60,950 to 61,050)
   * - wire
     - 892,238 um, 1,327,430 vias, 0 router markers; DRC 0 judged markers
   * - coverage, mutants
     - 99.7% of lines, 98.8% of branches; 29 of 30 and 20 of 20 caught

``runs/signoff.csv`` holds the figures that this run recorded.

Own checks
----------

``make signoff`` failed at its end (exit 2), as the project's own targets require, on one miss:

.. code-block:: text

   FAIL  core_clk SS: insertion 393.6 ps at u_control.u_debug_window.response_error$_SDFFE_PP1P_/CLK (limit 350), TT 308.7 ps, FF 262.3 ps
   FAIL  targets: 1 failures
   signoff-checks: targets failed

Every other own check passed:

- ``make targets``: core_clk skew 65.6 ps at SS and 55.6 ps at FF, adc_clk, tx_clk and pclk at most 54.9 ps; every scheduled offset within 11.9 ps of its schedule at SS and FF (ten banks within 6.5 ps, the Gram macro 11.8 ps, the correlator reference group at most 11.9 ps); hold buffers 9,106 (665.8 um2, 3.90%); SLVT 6,078 cells (4.9%); core 306.88 x 191.70 um (1.601), 52.1% starting utilization. adc_clk, tx_clk and pclk insertion at most 232.5 ps at SS.
- ``make targets-bad``: the late-register, SLVT and offset copies and the offset table's copy each fail for their own reason.
- Scan shift simulation: 8 of 8 chains shift; its bad input fails. Reset X check: 815 checks pass; its bad input fails (4 checks).

core_clk insertion stays in ``signoff/pending`` with its attempts. The row ``eco_router_markers`` is closed by this run's one-attempt reroute.

After the run, ``make offsets-table`` wrote ``doc/offsets.rst`` from this database and the hand-off's extraction, and ``flow/layout_image.py`` the picture ``kagera_orx_final.png``, which is the same file as the one of run ``closure_strip_vt`` (the threshold-voltage ECO and the reroute move no cell). The hand-off views that this run built are byte for byte those in ``views/``.

Hand-off after sign-off
-----------------------

``make handoff`` run again in the clone after ``make signoff``, as a user would, took 8.2 minutes (19:36 to 19:44, the extraction being up to date) and wrote the GDS, both netlists, the LEF, the three Liberty models, the three SPEF files and both SDC files; the LEF and Liberty models are again byte for byte those in ``views/``.

Not run
-------

``make ci`` was not run on this clone; CI runs it on every landing of main.
