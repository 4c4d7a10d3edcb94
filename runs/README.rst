Runs
====

Each run below went through the project's flow (``make synth``, ``make floorplan``, ``make place``) on the RTL of its day, with eight threads. Timing is the functional mode at SS with ideal clocks, the modelled SRAM offsets and placement parasitics (``make place-report``). Figures from the macros' typical-only Liberty are estimates. A record of each run that decided something sits beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS
     - TNS
     - Worst hold
     - Overflow
     - DRC
     - Area
   * - `place_gram4 <place_gram4.rst>`_ (GRAM_COLUMNS 4, ripple carries)
     - detailed placement
     - -499 ps
     - -194 ns
     - +11 ps
     - 0.87% of tiles
     - not routed
     - 19,368 um2 of cells, 55% of 315.0 x 196.8 um
   * - `place_gram2 <place_gram2.rst>`_ (GRAM_COLUMNS 2, Kogge-Stone carries)
     - detailed placement
     - -148 ps
     - -15.5 ns
     - +10 ps
     - 0.78% of tiles
     - not routed
     - 16,032 um2 of cells, 52% of 307.8 x 192.5 um
   * - `place_gram2_split <place_gram2_split.rst>`_ (accumulators split into segments)
     - detailed placement
     - -58 ps
     - -1.6 ns
     - +10 ps
     - weighted congestion 1.02
     - not routed
     - 15,631 um2 of cells, 51.5% of 306.5 x 191.7 um
   * - `place_gram2_timing <place_gram2_timing.rst>`_ (long-path fixes, supplies connected)
     - detailed placement
     - -19 ps
     - -66 ps
     - +11 ps
     - weighted congestion 1.12
     - not routed
     - 15,731 um2 of cells, 51.5% of 307.3 x 192.0 um
   * - `cts_gram4_tree <cts_gram4_tree.rst>`_ (clock tree on the four-column copy)
     - clock tree, setup repair stopped
     - -294 ps after repair
     - -297 ns
     - -192 ps before repair
     - not routed
     - not routed
     - core_clk insertion 538 ps mean at SS, skew 143 ps
   * - `cts_gram2_tree <cts_gram2_tree.rst>`_ (clock tree on the split-accumulator copy)
     - clock tree, repair stopped
     - -267 ps before repair
     - -27.3 ns
     - -191 ps before repair
     - not routed
     - not routed
     - core_clk insertion 602 ps mean at SS, skew 196 ps
   * - `cts_leaf_gates <cts_leaf_gates.rst>`_ (leaf gates, one tree, balanced leaves, SRAM chains)
     - clock tree with repair
     - -0.38 ps after repair
     - -0.38 ps
     - +2.79 ps after 3,567 hold buffers
     - not routed
     - not routed
     - core_clk skew 45 ps, insertion 374 ps maximum at SS; 16,450 um2 of cells
   * - `route_clock_rule <route_clock_rule.rst>`_ (detailed route with double-width clock wires)
     - detailed route, stopped in its third pass
     - not judged
     - 
     - 
     - none at global route
     - 36,556 router violations after two passes
     - stopped; 19,000 rectangle-only markers on M2
   * - `layout_first <layout_first.rst>`_ (make signoff from a clean checkout, clock rule on M5 to M7)
     - GDS and full sign-off run in both modes
     - -51.8 ps (sign-off, SS)
     - -0.23 ns, 24 endpoints
     - -14.8 ps, 9 endpoints
     - none
     - 0 router violations; DRC and LVS checks pass
     - 16,689 um2 of cells, 51.9% of 307.3 x 192.0 um at the floorplan; SIGNOFF FAIL, 22 checks pass
   * - `layout_eco <layout_eco.rst>`_ (one uninterrupted make signoff at 98bd262, ECO stage, new grid)
     - GDS, ECO and full sign-off run in both modes
     - -22.1 ps (sign-off, SS, after ECO)
     - -0.39 ns, 40 endpoints
     - +0.9 ps (met)
     - none
     - 0 router violations; DRC and LVS checks pass
     - 16,753 um2 of cells, 51.9% of 306.9 x 191.7 um; SIGNOFF FAIL on stale pending rows, else OPEN (slack, electrical)
   * - `eco_clock_trial <eco_clock_trial.rst>`_ (ECO scripts on the layout_first database)
     - repair only, one reroute stopped
     - not timed
     -
     -
     -
     - not written
     - SRAM offsets within 11.1 ps but the Gram macro (21.1 ps)
   * - `layout_margin <layout_margin.rst>`_ (one uninterrupted make signoff at 35fcea3, ECO with estimated slew repair and setup margin)
     - GDS, ECO and full sign-off run in both modes
     - -20.5 ps (sign-off, SS, after ECO)
     - -0.04 ns, 6 endpoints
     - -2.5 ps, 1 endpoint (FF)
     - none
     - 1,116 router markers after the ECO's full reroute; sign-off DRC (128 of 640 windows), routing and LVS pass
     - 16,764 um2 of cells, 51.9% of 306.9 x 191.7 um; SIGNOFF OPEN (slack, electrical), no failed check
   * - `cts_trunk <cts_trunk.rst>`_ (core_clk trunk on M6 and M7, copies of the placed design of closure_margins)
     - clock tree
     - -0.27 ps (estimate, SLVT trunk)
     - -0.5 ps
     - -0.72 ps
     - not routed
     - not routed
     - core_clk 342.5 ps max at SS (SLVT trunk), SRAM offsets 97.6 ps off; not adopted
   * - `closure_offsets <closure_offsets.rst>`_ (correlator reference registers scheduled early, copy of the placed design of closure_margins)
     - clock tree
     - -2.36 ps (estimate)
     - -2.4 ps
     - +9.6 ps
     - not routed
     - not routed
     - group at -31.5 ps SS / -38.4 ps FF, correlator paths +8.5 ps
   * - `closure_margins <closure_margins.rst>`_ (base flow with repair margins at f970dca; ECO at 33048d8)
     - GDS of the base flow, ECO; sign-off slack and electrical on the base database
     - -21.3 ps (sign-off, SS, routed base database); +4.5 ps on the ECO database
     - -0.26 ns, 29 endpoints; none after the ECO
     - +1.7 ps (met, FF); +8.5 ps after the ECO
     - none
     - base route 0 markers; ECO reroute stopped twice on DRT-1231 and reached 0 markers on its third attempt; sign-off DRC, routing and LVS pass on the ECO database
     - 52.0% of 306.9 x 191.7 um at the floorplan; every sign-off check of the ECO database passes except the two pending rows with nothing under them and the unrecorded figures
   * - `closure_eco6 <closure_eco6.rst>`_ (make signoff at 5e3df56, ECO hold margin 6 ps; ECO again at d998781)
     - ECO database; sign-off parasitics, electrical and slack only
     - -45.8 ps on the routed base database; -50.1 ps on the ECO database (sign-off, SS, coef_ready port path)
     - -1.07 ns, 36 endpoints (ECO database)
     - +5.0 ps (met) on the ECO database
     - none in the base flow; the ECO's incremental global route overflowed (GRT-0116)
     - base route 0 markers in 59 min; ECO reroute of 4,928 nets 0 markers on its first attempt in 29 min, after one stop on GRT-0116
     - global route 102.7 min, 76.5 of them in setup and hold repair (hold about 62); 73 slew pins over at SS on the coef_ready enable net of the ECO database
   * - `clock_rc <clock_rc.rst>`_ (clock estimate weighted by the routed clock layers, copy of the placed design of closure_eco6)
     - global route
     - -12.9 ps (estimate, after repair)
     - -19.8 ps
     - +12.0 ps (estimate)
     - none
     - not routed
     - global route 39.6 min at 4 threads; FF offsets 20 ps off at the clock tree; not adopted
   * - `closure_fanout <closure_fanout.rst>`_ (make signoff at a2f0e22: fanout limit of 32 in the flow; stopped before the hand-off)
     - ECO database; sign-off parasitics, electrical, slack and clocks only; make targets
     - -36.8 ps on the routed base database; -11.7 ps on the ECO database (sign-off, SS, coef_ready into the spare register)
     - -0.18 ns, 42 endpoints (ECO database)
     - +1.2 ps (met) on the ECO database
     - none
     - base route 0 markers in 70 min; ECO reroute of 4,013 nets 0 markers on its first attempt
     - global route 31.6 min; 1 slew pin over at SS (was 73); clock slew 72.0 ps at TT on u_aligner.ref_q[7]; core_clk skew 93.9 ps and insertion 405.2 ps at SS; correlator group up to 33.4 ps off
   * - grt_hold, cts_hold24, fo64 (side trials, see `closure_fanout <closure_fanout.rst>`_)
     - stopped during global route, clock tree and ECO reroute
     - 
     - 
     - 
     - 
     - 
     - stopped to free memory when the run's router started; grt_hold measured 14.1 min of setup repair at global route on the closure_eco6 database
   * - `closure_release <closure_release.rst>`_ (make signoff at 4a3eed3: RTL of 1074b4c, clustered gate copies, ECO slew sizing, skew step and RVT retune; sign-off steps run by hand side by side)
     - ECO database; full sign-off run, hand-off, make targets, scan shift and reset X check
     - -28.3 ps on the routed base database (ECO, sign-off parasitics); -3.2 ps on the ECO database (sign-off, SS, one clock-gate enable)
     - -3.2 ps, 1 endpoint (ECO database)
     - -20.5 ps on the routed base database; met on the ECO database
     - none
     - base route 0 markers in 67 min; ECO reroute of 10,671 nets 0 markers on its second attempt after a DRT-1231 stop (78 min)
     - core_clk skew 107.3 ps at SS (south strip behind the macro row), insertion 431.2 ps, port skew 70.9 ps, 4 clock pins over the slew limit; 123,336 cells, hold buffers 4.08%

   * - `eco_chain_retune <eco_chain_retune.rst>`_ (ECO chain retune on the closure_release ECO database)
     - repair only, no reroute
     - not timed
     -
     -
     -
     - not written
     - every offset within 11.5 ps before reroute (Gram macro 18.9 to 9.1 ps, correlator group 29.2 to 10.4 ps)
   * - `closure_strip <closure_strip.rst>`_ (placement of closure_release, clock tree and back end at 228cb3b: strip repeaters, chain retune with added stages; sign-off steps run by hand side by side)
     - ECO database; full sign-off run, hand-off, make targets, scan shift and reset X check
     - -14.0 ps on the routed base database (ECO, sign-off parasitics); -4.9 ps on the ECO database (sign-off, SS, 4 endpoints); +5.3 ps after the threshold-voltage ECO on the same parasitics, not through sign-off
     - -14.1 ps, 4 endpoints (ECO database)
     - -4.1 ps on the routed base database; +4.1 ps on the ECO database
     - none
     - base route 0 markers in 63 min; ECO reroute of 6,720 nets 0 markers on its second attempt after a DRT-1231 stop (73 min)
     - core_clk skew 65.6 ps at SS, 55.9 ps at FF, insertion 393.7 ps; every offset within 11.6 ps; 123,564 cells, hold buffers 3.90%

   * - `closure_strip_vt <closure_strip_vt.rst>`_ (ECO database of closure_strip through make eco-vt at ff14ca0; sign-off steps by hand at bc3c0b2; a clean-checkout make signoff of bc3c0b2 rebuilt the same ECO database and was stopped at its reroute)
     - final database; full sign-off run, hand-off, make targets, scan shift and reset X check
     - +5.3 ps on the final database (sign-off, SS)
     - 0
     - +4.1 ps at FF
     - none
     - as closure_strip (the threshold-voltage ECO moves no wire); sign-off DRC, routing and LVS pass
     - SIGNOFF PASS, 29 checks passed; core_clk insertion 393.7 ps (miss of the project's own check), skew 65.6 ps at SS, every offset within 11.6 ps; 123,564 cells

   * - `eco_pin_stubs <eco_pin_stubs.rst>`_ (ECO reroute of the closure_strip ECO database with the kept stub nets freed first, at aef1473)
     - final database; full sign-off run (on the older views), hand-off, make targets, scan shift and reset X check
     - +3.94 ps on the final database (sign-off, SS)
     - 0
     - +4.73 ps at FF
     - none
     - 0 router markers in one attempt of 43 min (two attempts, 73 min, in closure_strip); 95 nets freed for stubs
     - DRT-1231 cause: kept wire ends on a gcell line on a pin's M2 bar away from its access point; SIGNOFF FAIL, 28 passed, rebuilt failed on the older views

   * - `release_1_0 <release_1_0.rst>`_ (release 1.0: make signoff from a fresh clone of 2fd4826, default threads, 4 h 32 min)
     - final database; full sign-off run, hand-off, make targets, scan shift and reset X check
     - +3.94 ps on the final database (sign-off, SS); -5.13 ps before the threshold-voltage ECO
     - 0
     - +4.73 ps at FF
     - none
     - base route 0 markers in 60 min; ECO reroute 0 markers in one attempt (36 min); sign-off DRC, routing and LVS pass
     - SIGNOFF PASS, 29 checks passed; core_clk insertion 393.6 ps (miss of the project's own check), skew 65.6 ps at SS, every offset within 11.9 ps; 123,564 cells, hold buffers 3.90%

   * - `cts_trunk_taps <cts_trunk_taps.rst>`_ (trunk with strip taps, row split and tap drivers, copies of the placed design of release_1_0)
     - clock tree, six trials
     - +6.2 ps (estimate, trial trunk6)
     - 0
     - +10.3 ps
     - not routed
     - not routed
     - core_clk 317.5 ps max and 293.8 ps mean at SS (371.1 and 347.0 ps for the tool's tree), every offset within 9.3 ps, hold buffers 2.58%

   * - `trunk_routed <trunk_routed.rst>`_ (trial trunk6 of cts_trunk_taps routed, no ECO, at 8aca339; trunk-layer trials beside it)
     - routed base database; sign-off extraction, make targets, sign-off clocks, electrical and slack
     - -3.9 ps on 7 endpoints (sign-off, SS, before ECO)
     - -13.8 ps
     - -17.2 ps at scan_in[2] (unbuffered port, ECO's work)
     - none
     - 0 router markers in 1 h 36 min at seven threads
     - core_clk 344.0 ps max and 308.9 ps mean at SS, skew 58.4 / 57.3 ps, port skew 28.8 ps, clock slew 56.0 ps, offsets up to 35.9 ps early before the ECO, hold buffers 2.84%; trunk on M4 and M5; not adopted

   * - `layout_1_1 <layout_1_1.rst>`_ (the RTL of release 1.1: make signoff from a fresh clone of 48c3433, default threads, 4 h 55 min)
     - final database; full sign-off run (on release 1.0's views), hand-off, make targets, scan shift and reset X check
     - +7.18 ps on the final database (sign-off, SS); the threshold-voltage ECO swapped no cell
     - 0
     - +4.85 ps at FF
     - none
     - base route 0 markers in 56 min; ECO reroute 0 markers in one attempt (45 min); sign-off DRC, routing and LVS pass
     - SIGNOFF FAIL, 27 passed, rebuilt failed on release 1.0's views; core_clk insertion 393.2 ps (listed miss); u_aligner.ref_q[6] 22.5 ps from its offset (new miss, alone on a copy of its group's clock gate; fixed at 2531682, trials in the record); 120,919 cells, hold buffers 3.75%

   * - `taps_1_1 <taps_1_1.rst>`_ (make signoff from a fresh clone of 1a054d4, default threads, stopped in the ECO reroute)
     - routed base database and ECO; the ECO's offset report
     - not measured
     - not measured
     - not measured
     - none
     - base route 0 markers
     - gate copies matched at the clock tree (spread 0.7 ps, 3.1 ps after routing); the ECO's retune on the group's mean left u_aligner.ref_q[6] +19.4 ps at SS; fixed at 536c96d

   * - `candidate_1_1 <candidate_1_1.rst>`_ (release 1.1's candidate: the base database of taps_1_1 through the ECO stages and make signoff-checks at 536c96d)
     - final database; full sign-off run, hand-off, make targets, scan shift and reset X check
     - +9.80 ps on the final database (sign-off, SS); the threshold-voltage ECO swapped no cell
     - 0
     - +4.80 ps at FF
     - none
     - ECO reroute 0 markers in one attempt (35 min); sign-off DRC, routing and LVS pass
     - SIGNOFF FAIL, 27 passed, rebuilt failed on release 1.0's views and passes 4 of 4 with this run's; every offset within 12.8 ps; core_clk insertion 396.4 ps (listed miss); hold buffers 3.78%; its views are those of release 1.1

   * - `release_1_1 <release_1_1.rst>`_ (release 1.1: make signoff from a fresh clone of 56f7eef, default threads, 4 h 48 min)
     - final database; full sign-off run, hand-off, make targets, scan shift and reset X check
     - +9.80 ps on the final database (sign-off, SS); the threshold-voltage ECO swapped no cell
     - 0
     - +4.80 ps at FF
     - none
     - base route 0 markers in 56 min; ECO reroute 0 markers in one attempt (34 min); sign-off DRC, routing and LVS pass
     - SIGNOFF PASS, 28 passed (lock not applicable in the clone), views rebuilt byte for byte; databases as taps_1_1 and candidate_1_1 (same MD5); core_clk insertion 396.4 ps (listed miss), skew 68.4 ps at SS, every offset within 12.8 ps; 121,001 cells, hold buffers 3.78%

The layout picture ``kagera_orx_final.png`` shows the final database of release 1.1 (run ``release_1_1``, the same database as run ``candidate_1_1``) (written by ``flow/layout_image.py``), and ``kagera_orx_place.png`` the latest placed run before it: standard cells in light blue, flops in darker blue, macros in navy, the soft blockages over the five macro channels hatched in orange and the signal pins in red.

``kagera_orx_routed.png`` is the flow's own picture of the routed layout of run ``layout_first``, written by its final report.
