Run layout_eco
==============

``make signoff BACKEND_CORES=12 SIGNOFF_CORES=12`` ran once, without a stop, in a fresh clone of commit ``98bd262`` with an empty build folder, from 07:13 to about 11:40. It built the layout, ran the ECO stage and then the full sign-off run and the project's own scripts. It exited with an error because sign-off gave SIGNOFF FAIL and ``make targets`` failed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4.9 min
     - 113,627 cells
   * - floorplan, grid, placement
     - 19 min
     - grid with seven M9 pairs and M8 at 25 um
   * - clock tree and repair
     - 16 min
     - 24 leaf buffers split, 2,218 delay buffers, core_clk 390 ps max at SS (estimate)
   * - global route and repair
     - 27 min
     - no overflow, 1,075,890 um
   * - detailed route
     - 52 min
     - 0 violations after five passes
   * - final report, GDS
     - 9 min
     -
   * - sign-off parasitics (``make eco-parasitics``)
     - 7 min
     - setup -33.8 ps, hold -5.5 ps on them
   * - ECO (``make eco``)
     - about 70 min
     - 29 slew buffers, 21 cells resized (setup +0.33 ps), 268 hold buffers; 13,341 nets of 7,902 cells rerouted to 0 violations
   * - ECO final report and GDS (``make eco-finish``)
     - 9 min
     -
   * - full sign-off run
     - 53 min
     - see below

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL kagera_orx (not signed off): 23 passed; failed: gatesim, ir, clocks; open: slack, electrical
   gatesim, ir, clocks: nothing fails under the pending row: remove the row
   setup/func/SS | -0.022107 ns, coef_ready to u_coef_out.spare_data[40]$_SDFFE_PP0P_/D; 40 of 30877 endpoints miss
   slew/func/SS | 48 pins over; worst _126812_/A2 0.939 ns (at most 0.32)
   capacitance/func/SS | 1 pins over; worst wire26613/Y 30.63 fF (at most 23.04)

The three failed checks failed only because their pending rows, written after run ``layout_first``, had nothing left to cover: the gate-level runs pass on both netlists from every start (the Gram adder fix), the static drop is 1.40% (8.8 mV, against 6.06% before the grid change) and no clock pin is over 60 ps at TT (after the buffer split). Those rows are removed. Hold is met in both modes at every corner (+0.9 ps at FF). Power is 102.0 mW, wire 870,826 um, 1,296,957 vias, router violations 0, DRC and LVS pass. The figures are in ``runs/signoff.csv`` (``--record``).

Own scripts
-----------

.. code-block:: text

   ok    core_clk SS: skew 72.3 ps over 12639 register sinks (limit 80)      FF 68.3 ps
   FAIL  core_clk SS: insertion 396.1 ps (limit 350), FF 277.6 ps
   FAIL  u_ref_a0.u_macro/clk: offset -63.0 ps at SS and -53.6 ps at FF, 17.0 ps from schedule
   FAIL  u_gram_store.u_gram.u_macro/clk: offset -68.0 ps at SS and -66.3 ps at FF, 21.3 ps from schedule
   ok    hold buffers 6464, 479.0 um2, 2.86% of standard-cell area
   ok    SLVT 4974 cells, 4.2% of standard cells
   ok    core 306.88 x 191.70 um, width over height 1.601; starting utilization 51.9%
   scan shift: 8 passed, 0 failed; bad input (SE of one gate tied low) failed as expected
   reset X check on the final netlist: 779 passed, 0 failed; bad input failed as expected

adc_clk, tx_clk and pclk skews are 47.9, 54.0 and 62.4 ps at SS. ``make targets-bad`` did not run, because make stopped at the failing ``make targets``; ``make signoff`` now runs both.

What it decided
---------------

The setup misses come from the ECO itself: it repaired to +0.33 ps with no margin and then rerouted ten times as many nets as it changed, so the next ECO needs a setup margin and a smaller freed neighbourhood. The electrical misses appeared in the same reroute. The outline for the freeze from this run is a core of 306.88 x 191.70 um and a die of 311.20 x 196.02 um (61,002 um2).
