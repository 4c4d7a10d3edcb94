Run closure_strip_vt
====================

This run took the ECO database of run ``closure_strip`` through the last stages that ``make layout`` now runs (``make eco-vt-parasitics eco-vt``: the threshold-voltage ECO, then the ECO's final report and GDS), and then through the full sign-off run, the hand-off and the project's own checks, each by hand. It is the first database of the project that reads SIGNOFF PASS. A clean-checkout ``make signoff`` of the same commit was started beside it and shows that the flow rebuilds the same database up to the ECO's reroute (below); it was stopped there and no ``make signoff`` has yet reached its end, so no release is made.

Commits and work folders
------------------------

- Layout up to the ECO database: run ``closure_strip`` (placement of run ``closure_release``, the back-end stages at ``228cb3b``; its record gives every stage).
- Threshold-voltage ECO: ``make eco-vt`` at ``ff14ca0`` on a copy of that ECO database with the sign-off run's SPEF of it (the test recorded in ``runs/closure_strip.rst``): 8 cells swapped, setup -4.87 to +5.31 ps at SS, hold 4.06 ps at FF unchanged; the stage then rewrote the final database, DEF, netlist and GDS. No file that these stages read changed between ``ff14ca0`` and ``bc3c0b2``.
- Sign-off steps: a clone of ``bc3c0b2`` whose ``signoff/pending`` had the row ``kagera_orx:slack`` removed (this commit removes it), with ``build/flow`` pointing at the routed base and ECO results above. ``make handoff`` (3 threads, on the SPEF of ``signoff run --only parasitics,slack`` of the database), then ``signoff run signoff/kagera_orx.toml -j 4 --record`` at low priority beside the clean-checkout run, then the scan shift simulation, the reset X check, ``make targets``, ``make targets-bad`` and ``make offsets-table`` on the sign-off run's parasitics, and the layout picture.

Sign-off
--------

``signoff run --only parasitics,slack`` on the database first read setup +5.31 ps and hold +4.06 ps, with only the pending row failing (``nothing fails under the pending row kagera_orx:slack: remove the row``). The full run, from 09:15 to 12:07 (2 h 52 min at 4 threads beside other work), ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 910 s
   PASS  clocks       28 of 28 items passed, 2216 s
   PASS  electrical   13 of 13 items passed, 902 s
   PASS  ir           2 of 2 items passed, 3480 s
   PASS  routing      5 of 5 items passed, 4904 s
   PASS  gatesim      24 of 24 items passed, 9659 s
   PASS  drc          3 of 3 items passed, 9832 s
   PASS  mutants      2 of 2 items passed, 10313 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kagera_orx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The other passed checks are lock, rebuilt (4 of 4 against the committed views of run ``closure_strip``), size, structure, placement, design, crossings, LVS, grid, parasitics, corners, equiv, bench, macros, coverage, constrained, exceptions, SDC, power and RTL. The run recorded its figures in ``runs/signoff.csv``. Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS
     - +5.31 ps (``u_ingest.u_core.ref_count[8]`` to ``u_ingest.u_core.cap_count[10]``); TT +205.2 ps, FF +280.4 ps; scan mode +201.8 ps at SS
   * - Hold
     - +4.06 ps at FF (``u_aligner.abs_c_i[12]`` to ``u_aligner.abs_q[23]/SI``), +9.6 ps at TT, +16.4 ps at SS, in both modes
   * - Port skew
     - core_clk 24.1 ps at SS (limit 50 ps), the other clocks at most 39.0 ps
   * - Clock skew, clock slew
     - 66.8 ps; clock slew 57.3 ps
   * - Static IR drop
     - 2.70% (17 mV) on VDD at ``clkbuf_3_5_0_core_clk`` (255.96, 103.41) um, 1.46% (9.2 mV) on VSS, at 102.73 mW
   * - Size
     - 123,564 placed cells, 17,067.4 um2 of cells, die 61,001.8 um2 (goal 60,950 to 61,050 um2)
   * - Routing
     - 892,236 um of wire, 1,327,513 vias, 0 router violations

The run was not made by ``make signoff`` and read the hand-off views of run ``closure_strip``, which the rebuilt check found equal to the ones built from this database (LEF identical, Liberty within 1%). Built from this database, the views were byte for byte those of run ``closure_strip``; ``views/`` now holds those of run ``eco_pin_stubs``.

Own checks
----------

- ``make targets`` on the sign-off run's parasitics (exit 2, 1 failure): hold buffers 9,106 (665.8 um2, 3.90%), SLVT 6,078 cells (4.9%), outline and starting utilization met, core_clk skew 65.6 ps at SS and 55.9 ps at FF, every scheduled offset within 11.6 ps at SS and FF, adc_clk, tx_clk and pclk skew at most 54.9 ps and insertion at most 232.4 ps; core_clk insertion 393.7 ps at SS (``u_control.u_debug_window.response_error``), 308.8 ps at TT, 262.6 ps at FF, against 350 ps (fail). The threshold-voltage ECO moved the clock figures by nothing and the SLVT count by one cell.
- ``make targets-bad``: each damaged copy fails for its own reason, see below.
- ``make offsets-table`` wrote ``doc/offsets.rst`` from this database.
- Scan shift simulation: 8 of 8 chains shift (2,518, 2,518, 2,518, 2,518, 2,515, 528, 601 and 551 flops), SE checked on 804 clock gates and 14,267 scan flops, 787 s; the bad input (one clock gate's SE tied off scan_en) breaks chain 0 and fails as it must.
- Reset X check on the final netlist: 815 passed, 0 failed; the bad input (the clock gate's reset term removed) fails 4 checks as it must.

The clean-checkout run
---------------------

``make signoff`` in a fresh clone of ``bc3c0b2`` with an empty build folder (``build`` a link to an empty folder) started at 08:47 with the default thread counts. Its stages, beside this run's sign-off steps at 4 threads and low priority (and, from 11:10 to 11:23, beside a sign-off run started by mistake in the main work tree, which the detailed route's third pass shows as 13.6 minutes against 7.2 in run ``closure_strip``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Compared with run closure_strip
   * - synthesis
     - 08:52
     - netlist identical apart from the source paths in its attributes
   * - floorplan and placement
     - 09:09
     - every instance at the same place; one cell (``_193935_``) with orientation MY against R0
   * - clock tree and repair
     - 09:27
     - same offsets (worst 13.2 ps), same 8,251 hold buffers
   * - global route and repair
     - 09:59
     - same 468 slew buffers in 221 nets and 789 hold buffers
   * - detailed route and fill
     - 11:28 (88 min)
     - same violations pass by pass (42,467, 6,435, 4,770, ...), 0 router markers
   * - final report and GDS
     - 11:40
     - routed base DEF byte-identical to run ``closure_strip``'s
   * - sign-off parasitics
     - 11:46
     -
   * - ECO
     - 12:07
     - ``eco/6_0_eco.odb`` identical to run ``closure_strip``'s (same MD5), same list of 163 changed cells

So the placement that run ``closure_strip`` borrowed from run ``closure_release``, its clock tree at four threads in place of twelve, and its base route and ECO are what ``make layout`` builds at ``bc3c0b2``. The run was stopped at 12:09, as its ECO reroute began, because the reroute (two attempts, about 75 minutes), the threshold-voltage ECO, the hand-off and the sign-off run would have ended after this session's landing time. Its ECO database was then used to find the cause of the reroute's DRT-1231 stops (``runs/eco_pin_stubs.rst``). That the reroute and the threshold-voltage ECO repeat as exactly was not shown by this run.
