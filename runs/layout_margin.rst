Run layout_margin
=================

``make signoff BACKEND_CORES=12 SIGNOFF_CORES=12`` ran once, without a stop, in a fresh clone of commit ``35fcea3`` with an empty build folder, from 15:11 to 21:09. The base stages up to the routed database are the same as in run ``layout_eco`` and gave the same figures. The ECO stage is new: it repairs slew on the placement estimate with the test ports' case analysis lifted, with slew and capacitance margins, and repairs setup with a 12 ps margin ahead of its reroute. It exited with an error because sign-off gave SIGNOFF OPEN and ``make targets`` failed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4.2 min
     - same netlist as run ``layout_eco``
   * - floorplan, grid, placement
     - 16 min
     -
   * - clock tree and repair
     - 16 min
     - 2,218 delay buffers, core_clk 390.3 ps max at SS, skew 71.2 ps (estimate)
   * - global route and repair
     - 27 min
     - no overflow, 1,075,890 um, setup -24.5 ps, 1,517 hold buffers
   * - detailed route
     - 53 min
     - 0 violations after five passes
   * - final report, GDS
     - 8 min
     -
   * - sign-off parasitics (``make eco-parasitics``)
     - 7 min
     - setup -33.8 ps, hold -5.5 ps on them
   * - ECO (``make eco``)
     - 121 min
     - 4 clock drivers upsized, 4 SRAM chain ends resized; 97 slew buffers in 55 nets and 5 cells resized; 55 cells resized for setup (+12.3 ps on the estimate with the margin); 277 hold buffers; 16,482 nets of 10,250 cells freed; the router stopped on DRT-1231 and every signal net was routed again, ending with 1,116 router markers after 64 passes
   * - ECO final report and GDS (``make eco-finish``)
     - about 11 min
     -
   * - full sign-off run
     - about 68 min
     - see below

ECO
---

The slew repair ran on the placement estimate, as the diagnosis of run ``layout_eco`` called for. It found 59 nets over the limit with the margins, against none on the extracted parasitics with the wire-load model:

.. code-block:: text

   [INFO RSZ-0034] Found 59 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 97 buffers in 55 nets.
   repair_timing -setup_margin 12 -hold_margin 5 -repair_tns 100 -setup -verbose
       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -30.983 | -9541.8 | -1139.2 | 134 | u_coef_out.spare_data[52]/D
    final |  1 | 55 | 1 | 1 | 2 | +0.0% |  12.322 | -9384.0 |     0.0 |   0 | u_aligner.product_i_sum[0][25]/D
   [INFO RSZ-0032] Inserted 277 hold buffers.
   eco: 440 new, resized or moved cells
   eco: 16482 nets of 10250 cells rerouted
   [ERROR DRT-1231] Pin u_basis.bas_terms[223]$_DFF_P_/SI does not have access point
   eco: detailed route stopped (DRT-1231), so every signal net is routed again

The freed neighbourhood of 1 um around each changed cell was not enough this time: in its third pass the router lost the access point of a scan input beside a new cell, and the script's fallback freed every signal wire and routed the block again on the same guides. That cost about 60 minutes more than an incremental reroute.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN kagera_orx (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.020549 ns, u_aligner.ref_i[3]$_DFF_P_/QN to u_aligner.product_q_sum[0][8]$_DFF_P_/D; 6 of 30877 endpoints miss, by 0.04142 ns in all
   fail hold/func/FF: -0.00254 ns, u_ingest.u_core.refa_wdata[20]$_DFFE_PN_/QN to u_aligner.gather_q[2]$_DFF_P_/SI; 1 of 30731 endpoints miss
   fail hold/scan/FF: -0.00254 ns, same path; 1 of 30697 endpoints miss
   fail slew/func/SS: 60 pins over; worst _125552_/B1 0.3566 ns (at most 0.32)
   fail slew/func/FF: 40 pins over; worst _125552_/B1 0.3769 ns (at most 0.32)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
   PASS  lvs          7 of 7 items passed

No check failed, and no pending row was left with nothing under it. The capacitance miss of run ``layout_eco`` is gone, the worst slew fell from 939 ps to 357 ps, and the setup misses fell from 40 endpoints to 6, but the full reroute left a hold miss of 2.5 ps on one scan input. Gate-level simulation passes on both netlists, the static drop is 1.41% on VDD and 1.35% on VSS, and power is 102.0 mW. The antenna check does not apply to this configuration. Wire length is 871,259 um. The figures are in ``runs/signoff.csv`` (``--record``).

Own scripts
-----------

.. code-block:: text

   ok    core_clk SS: skew 65.2 ps over 12639 register sinks (limit 80)      FF 69.4 ps
   FAIL  core_clk SS: insertion 391.0 ps at u_control.u_status_report.message[59]$_SDFFE_PP0P_/CLK (limit 350), FF 282.4 ps
   FAIL  u_ref_b0.u_macro/clk: offset -81.2 ps at SS and -60.4 ps at FF, 15.4 ps from schedule (limits 150 ps, 15 ps)
   FAIL  u_ref_b2.u_macro/clk: offset -81.8 ps at SS and -60.4 ps at FF, 15.4 ps from schedule (limits 150 ps, 15 ps)
   FAIL  u_gram_store.u_gram.u_macro/clk: offset -69.8 ps at SS and -67.8 ps at FF, 22.8 ps from schedule (limits 150 ps, 15 ps)
   ok    hold buffers 6472, 479.9 um2, 2.86% of standard-cell area (limit under 10%)
   ok    SLVT 5004 cells, 4.2% of standard cells (limit 32%)
   ok    core 306.88 x 191.70 um, width over height 1.601 (target 1.6 within 2%)
   ok    starting utilization 51.9% (cells, taps and macros; 51 to 53%)
   PASS  the late-register case fails as it must (skew core_clk, insertion core_clk SS)
   PASS  the slvt case fails as it must (slvt share)
   PASS  the offset case fails as it must (offset u_ref_b0.u_macro)
   scan shift: 8 passed, 0 failed (799 s); bad input (SE of one gate tied low) failed as expected
   reset X check on the final netlist: 779 passed, 0 failed; bad input failed as expected

adc_clk, tx_clk and pclk skews are 48.2, 54.0 and 59.6 ps at SS, and their insertion delays at most 223.8 ps. 119,175 standard cells (16,764 um2) are placed, from 113,627 synthesized.

What it decided
---------------

The slew repair on the placement estimate works: with the test ports' holds lifted it found 59 nets over the limit with its margins, and the worst slew at sign-off fell from 939 ps to 357 ps. The 12 ps setup margin was not tested, because the incremental reroute never finished: the router lost a scan input's access point in its third pass, and the fallback routed every signal net again. That reroute cost the margin (setup +12.3 ps on the estimate, -20.5 ps at sign-off), moved the SRAM offsets by up to 3.5 ps from the ECO clock step's figures, brought back 60 slew pins and ended with 1,116 router markers that sign-off's sampled DRC did not meet. The base route, from the same guides in a fresh session, reached zero markers in five passes, so the fallback's second ``detailed_route`` in the session that had just stopped is the first suspect. The next ECO must free a wider neighbourhood of the new cells (the 1 um reach of this run and run ``layout_eco`` was not enough here), or write the database and route again in a new session, and its result must be judged by the router's own marker count as well as by sign-off's sampled DRC.

The outline for the freeze from this run is a core of 306.88 x 191.70 um and a die of 311.20 x 196.02 um (61,002 um2), as in run ``layout_eco``.
