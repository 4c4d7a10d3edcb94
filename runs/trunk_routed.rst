Routed trial of the core_clk trunk
==================================

The trunk of run ``cts_trunk_taps`` (trial trunk6) met 350 ps at the clock-tree stage with 317.5 ps at SS. Before a release run adopts it, the plan asks for a routed trial that reads the latest regular register at most 335 ps at SS on the sign-off parasitics, skew at most 60 ps at SS and FF, every offset within 15 ps at both corners and hold buffers under 10%, with the trunk seen routed on M6 and M7 (design review, findings 13 and 17).

The trial took the clock-tree database of trial trunk6 (working tree of commit ``8aca339``) through ``make route`` and ``make finish`` at seven threads (global route 21.5 min, detailed route 1 h 36 min, 0 router markers), then ``make eco-parasitics`` (the sign-off command's own extraction), ``make targets`` on that extraction, ``make clock-layers`` and ``signoff run --only clocks,electrical,slack`` on the routed base database. The ECO and its reroute did not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal of the trial
     - Clock-tree stage (trunk6)
     - Routed, sign-off extraction
   * - core_clk latest regular register at SS
     - at most 335 ps
     - 317.5 ps
     - 344.0 ps (u_bank_ports.g_macro[3].owner[0]), TT 280.2 ps, FF 246.5 ps
   * - core_clk register mean at SS and FF
     -
     - 293.8 and 190.4 ps
     - 308.9 and 211.0 ps
   * - core_clk skew outside scheduled sinks, SS and FF
     - at most 60 ps
     - not measured without the scheduled sinks
     - 58.4 and 57.3 ps
   * - Worst scheduled offset error at SS or FF
     - at most 15 ps
     - 9.3 ps
     - 35.9 ps (Gram macro), seven of eleven macros over 15 ps, every one early
   * - Hold buffers
     - under 10%
     - 2.58%
     - 2.84% (6,583 buffers, 479.9 um2)
   * - Port skew (sign-off clocks check)
     - 50 ps
     -
     - core_clk 28.8 ps at SS, 30.7 ps at TT, 31.7 ps at FF; other clocks at most 38.0 ps
   * - Clock slew at TT (sign-off)
     - 60 ps
     -
     - 56.0 ps
   * - Trunk wire by layer
     - M6 and M7
     - estimated on M6 and M7
     - M4 45%, M5 42%, M6 5%, M7 6% of 1,447 um

The tool's lines:

.. code-block:: text

   SS  core_clk  12623 register sinks  min  285.6 mean  308.9 max  344.0 ps  skew   58.4 ps  with 27 scheduled sinks insertion  344.0 ps
   FF  core_clk  12623 register sinks  min  189.2 mean  211.0 max  246.5 ps  skew   57.3 ps  with 27 scheduled sinks insertion  246.5 ps
   FAIL  u_gram_store.u_gram.u_macro/clk: offset -115.9 ps at SS and -92.0 ps at FF, 35.9 ps from schedule (limits 150 ps, 15 ps)
   ok    hold buffers 6583, 479.9 um2, 2.84% of standard-cell area (limit under 10%)
   PASS  clocks       28 of 28 items passed, 782 s
   clock layers: trunk       31 nets (0 without wire),     1447 um: M2 1% M3 1% M4 45% M5 42% M6 5% M7 6%
   clock layers: non-leaf  1246 nets (0 without wire),     8336 um: M2 4% M3 7% M4 41% M5 45% M6 2% M7 0%
   clock layers: leaf      1661 nets (0 without wire),    21786 um: M2 48% M3 45% M4 5% M5 2% M6 0%

Against the tool's tree of run ``release_1_0`` on the same placement, the latest register is 49.6 ps earlier (393.6 ps) and the register mean 48.7 ps earlier (357.6 ps), within the 350 ps limit but over the 335 ps that the plan asks of a routed trial. The trial is therefore not adopted as it stands.

Reading
-------

The latest register grew by 26.5 ps and the mean by 15.1 ps from the clock-tree stage. The trunk did not run on M6 and M7 but mostly on M4 and M5. The block keeps the clock layer range of the floorplan, where the platform's script set M4 to M7, and ``flow/route_layers.tcl``, which sets the project's range, is read by the ECO alone, so no base route of the project has used its own clock range. The global-route estimate of this trial already showed the level-1 outputs 14 to 20 ps and the strip taps 33 ps later than at the clock tree, where the trunk was estimated on M6 and M7.

The SRAM chains start from the root's output, which the growth does not reach, so with the register mean 15 ps later every macro came 12 to 36 ps early at both corners. The ECO's retune of each chain on the sign-off parasitics, which this trial did not run, is built for that, and in run ``release_1_0`` it brought errors of up to 29 ps within 11.9 ps. The correlator group, which starts from a level-1 net, stays within 11.8 ps.

The sign-off timing checks on the routed base database fail only where the ECO works: setup -3.9 ps on 7 endpoints (u_control.u_core_reset.rst_late to a clock gate's enable) and hold -17.2 ps at scan_in[2], a port that meets logic without the buffer that the ECO adds.

Routing the trunk on M6 and M7
------------------------------

Three ways were tried beside this trial:

- Setting M6 to M7 as the range of every non-leaf clock net in the global-route stage (trial trunk7) overflowed: after more than 90 extra iterations, with the router turning off the clock rule on 21 nets, it was stopped. The leaf balance's 1,704 delay buffers stand in stacks at their leaf drivers, and every net between two of them is a non-leaf clock net that would climb to M6.
- Routing the trunk's 31 nets alone with ``grt::add_net_to_route`` on M6 and M7 before the full route (trial trunk8) put their guides on M6 and M7 in a separate session, which keeps every other net's guides, but the full route that followed routed them again on M4 and M5.
- Holding the trunk's nets as special nets through the full route, after routing them alone on M6 and M7 (trial trunk9, ``flow/route_rules.tcl``), leaves them out of the full route (120,906 nets routed against 120,937) and keeps their guides on M6 and M7. The stage's own repair then read the trunk without wire, because the router keeps the routes of its last call only, so the registers' clocks looked early against the macros' chains. Its repair worked on hold at the macro inputs (-14.2 ps at u_ref_a0.u_macro/wd_in[73]) and ran for over 55 minutes against 21.5 for the whole stage of this trial, and it was stopped.

The gain of M6 and M7 was measured without that repair. The same clock-tree database was routed globally in a session of its own with ``flow/route_rules.tcl`` (trunk alone on M6 and M7, then the full route) and written out, and a new session estimated every net from the guides in the database:

.. code-block:: text

   clktrunk_centre_y clock_trunk {'M1': 4, 'M2': 4, 'M3': 4, 'M4': 4, 'M5': 4, 'M6': 168, 'M7': 92}
   clktrunk_1_0_y clock_trunk {'M1': 3, 'M2': 3, 'M3': 3, 'M4': 3, 'M5': 3, 'M6': 101, 'M7': 121}
   clock: core_clk slow sinks 12639  insertion min  247.8 mean  288.6 max  318.3  skew  70.4 ps
   clock: core_clk fast sinks 12639  insertion min  154.8 mean  182.6 max  201.7  skew  46.9 ps

.. list-table::
   :header-rows: 1

   * - Global-route parasitics, SS
     - Trunk on M4 and M5 (this trial)
     - Trunk on M6 and M7
   * - core_clk mean and latest register
     - 323.8 and 351.9 ps
     - 288.6 and 318.3 ps
   * - Level-1 outputs
     - 129.0 to 148.8 ps
     - 109.8 to 119.7 ps
   * - Strip tap clktrunk_strip_tap_0
     - 211.1 ps
     - 154.5 ps
   * - Worst offset error
     - 32.1 ps (Gram macro early)
     - 28.4 ps (capture banks late)

A reroute of the trunk's nets inside the incremental mode of the router, after the full route and with the range set to M6 and M7, kept them on M4 and M5, because that mode keeps the layer range of its start. A new session that loads the guides, on the other hand, estimates every net from them, as the table's second column shows. A stage that routes globally and writes the database before the repair's own session would therefore give the repair the trunk's wires, and that is the next step before a release run.

Both columns include the 16 correlator reference registers in min and skew. On this trial the global-route estimate read the latest register 7.9 ps and the mean 14.9 ps later than the sign-off extraction of the routed design, so the trunk on M6 and M7 should land near 310 ps at sign-off, if the global-route stage's repair reads the trunk with its wires. The capture chains then come 22 to 27 ps late, because their nets stay on the layers of the full route, and the ECO's retune has to cover that.

Not checked
-----------

The ECO, the reroute, the threshold-voltage ECO and a full sign-off run were not run, so the trial says nothing of the final offsets, setup and hold. The macro input hold at FF, IR drop and the scan-mode clock figures beyond the sign-off clocks check were not looked at. No trunk on M6 and M7 was routed in detail, so its figures are global-route estimates only.
