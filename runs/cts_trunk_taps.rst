core_clk trunk with strip taps and tap drivers
==============================================

Run ``cts_trunk`` built a trunk that met 350 ps at the clock-tree stage but left the SRAM offsets up to 98 ps off, because every chain hung on one tap on the root net, and 28 registers beside u_capture0 came 23 ps late. This run completes the trunk at those causes (``flow/clock_trunk.tcl``, ``flow/sram_taps.tcl``, findings 13 to 22 of the design review): the strip's sinks hang on the centre net through crossing drivers, groups do not reach down beside the macro row, each scheduled group has its own tap driver placed with the trunk, non-leaf clock nets route and are estimated on M6 and M7, and the trunk's inner nets are kept from repair.

Every trial below is ``make backend-copy`` of the placed database of run ``release_1_0`` (``3_place.odb``, MD5 ``0b0fdfe1``) and ``make cts KAGERA_CLOCK_TRUNK=1 BACKEND_CORES=4`` on the working tree of its day, about 14 minutes each. Figures are the stage's own reports after timing repair, at SS and FF on the placement estimate. Insertion and skew here include the 16 correlator reference registers, which are scheduled 40 ps early; the targets of ``make targets`` leave them out.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Balance at SS, median / p98 / max
     - core_clk SS min / mean / max, skew
     - FF mean / max, skew
     - Worst offset error
     - Hold buffers
   * - release_1_0 (tool's tree)
     - the release run's own clock-tree stage
     -
     - 308.6 / 347.0 / 371.1 ps, 62.6 ps
     - 223.2 / 247.6 ps, 63.0 ps
     - 13.2 ps
     - 8,251 (3.55%)
   * - trunk0
     - trunk of run ``cts_trunk`` (commit ``9cac4e1``), one SRAM tap on the root net
     - 286.4 / 302.3 / 311.6 ps
     - 253.7 / 288.3 / 312.4 ps, 58.7 ps
     - 192.3 / 214.9 ps, 58.9 ps
     - 76.7 ps
     - 5,833 (2.55%)
   * - trunk1
     - one strip tap per half on the centre net, tap drivers, M6 and M7
     - 336.1 / 352.0 / 379.2 ps
     - 286.3 / 349.9 / 459.8 ps, 173.4 ps
     - 221.8 / 267.9 ps, 90.5 ps
     - 23.5 ps
     - 7,748 (3.32%)
   * - trunk3
     - strip tap in the strip behind its crossing driver, inner trunk nets kept
     - 310.2 / 326.6 / 352.1 ps
     - 272.5 / 311.4 / 352.2 ps, 79.7 ps
     - 199.4 / 228.0 ps, 55.0 ps
     - 12.7 ps
     - 6,452 (2.79%)
   * - trunk4
     - two crossing drivers with two strip taps each
     - 310.3 / 326.6 / 352.1 ps
     - 272.5 / 311.5 / 352.2 ps, 79.7 ps
     - 199.9 / 228.0 ps, 55.0 ps
     - 12.2 ps
     - 6,434 (2.78%)
   * - trunk5
     - sinks beside the macro row split off to taps of their own
     - 293.0 / 309.1 / 314.4 ps
     - 250.7 / 293.8 / 317.5 ps, 66.8 ps
     - 190.4 / 208.7 ps, 50.5 ps
     - 22.9 ps
     - 5,929 (2.58%)
   * - trunk6
     - last chain stage beside its sinks, sizes limited by clock slew
     - 293.0 / 309.1 / 314.4 ps
     - 248.6 / 293.8 / 317.5 ps, 68.9 ps
     - 190.4 / 208.7 ps, 51.4 ps
     - 9.3 ps
     - 5,932 (2.58%)

trunk2 was stopped at the leaf balance, where it read as trunk3, after trunk1 had shown the repair on the trunk nets.

Causes
------

In trunk1 the tree builder's long-wire repair put a BUFx12f on the centre net ahead of one level-1 buffer, and the setup repair after the tree split a level-1 net with two BUFx2 (``rebuffer20688``, 124 ps of slew), so a quarter of the registers came up to 110 ps late:

.. code-block:: text

     4   47.8   40.8   40.0   73.6 ^ clktrunk_centre/Y (BUFx16f_ASAP7_75t_SL)
     3   39.4   40.9   31.6  105.2 ^ wire20687/Y (BUFx12f_ASAP7_75t_SL)
     2    3.1   11.6   29.1  134.3 ^ clktrunk_1_1/Y (BUFx16f_ASAP7_75t_SL)
     2    5.5   38.0   33.8  168.0 ^ rebuffer20689/Y (BUFx2_ASAP7_75t_L)
     3   19.6  124.4   77.1  245.1 ^ rebuffer20688/Y (BUFx2_ASAP7_75t_L)
     1    2.5   16.6   33.2  278.3 ^ clktrunk_2_4/Y (BUFx16f_ASAP7_75t_SL)

The trunk's inner nets (root, centre, level-1 and crossing nets) are now marked do-not-touch before the tree builder; the tap nets stay open to it. In trunk1 the strip taps also had one trunk stage fewer than the rest and the strip repeater rule added one to one of them.

From trunk4 on, the leaf balance names the trunk buffer behind every register over the 98th percentile. All of them came through one tap:

.. code-block:: text

   balance:  252 registers over the 98th percentile (324.2 ps) come through clktrunk_2_1 at (46.9, 100.2) um

That tap's group held 109 sinks above the macro row and 8 in the west margin beside u_capture0, the registers that run ``cts_trunk`` found late. Its buffer sat near the row's top edge, and the tool's tree reached from there to both. trunk5 hands the 8 margin sinks to a tap of their own on the same level-1 net (``clktrunk_2_1_row``, three such splits in all), which took 38 ps off the latest register at the balance (352.1 to 314.4 ps).

In trunk5 the capture chains still came 13 to 23 ps late, more at FF than at SS. Their last stage stood a segment of 40 to 45 um short of the macro, and that net carries the macro's 25 fF clock pin on a leaf wire whose delay does not scale between the corners. With the last stage beside its macro (trunk6), the SS and FF errors of each chain agree within 5 ps and every offset lies within 9.3 ps of its schedule at both corners.

trunk6
------

The trunk's stage arrivals at SS and FF (``kagera_report_trunk``):

.. code-block:: text

   clktrunk_root          BUFx24_ASAP7_75t_SL   ( 155.6,  193.3) um, output   31.1 ps at SS,   19.0 ps at FF
   clktrunk_centre        BUFx16f_ASAP7_75t_SL  ( 160.3,  107.7) um, output   70.9 ps at SS,   46.1 ps at FF
   clktrunk_1_0           BUFx16f_ASAP7_75t_SL  (  73.2,  130.7) um, output  129.3 ps at SS,   90.7 ps at FF
   clktrunk_1_1           BUFx16f_ASAP7_75t_SL  ( 144.5,  125.8) um, output  114.8 ps at SS,   78.2 ps at FF
   clktrunk_strip_0       BUFx16f_ASAP7_75t_SL  (  75.5,  105.3) um, output  124.9 ps at SS,   89.0 ps at FF
   clktrunk_strip_tap_0   BUFx16f_ASAP7_75t_SL  (  37.4,   11.1) um, output  177.8 ps at SS,  132.8 ps at FF
   clktrunk_2_1           BUFx16f_ASAP7_75t_SL  (  46.9,  143.1) um, output  166.2 ps at SS,  118.8 ps at FF
   clktap_capture_banks   BUFx12f_ASAP7_75t_SL  ( 155.6,  193.1) um, output   52.6 ps at SS,   32.5 ps at FF

The scheduled offsets after repair, against the register mean of 293.8 ps at SS and 190.4 ps at FF:

.. code-block:: text

   capture_banks u_capture3.u_macro   slow offset -70.7 (schedule -80, error +9.3)  fast offset -49.8 (schedule -58, error +8.2)
   reference_banks u_ref_a0.u_macro   slow offset -80.7 (schedule -80, error -0.7)  fast offset -56.5 (schedule -58, error +1.5)
   gram_store u_gram_store.u_gram.u_macro  slow offset -85.7 (schedule -80, error -5.7)  fast offset -64.0 (schedule -58, error -6.0)
   correlator_reference u_aligner.ref_i[0]  slow offset -44.8 (schedule -40, error -4.8)  fast offset -32.6 (schedule -29, error -3.6)
   offset: worst error 9.3 ps, limit 15 ps

Against the tool's tree of run ``release_1_0`` at the same stage, the trunk takes 53 ps off the mean and 54 ps off the latest register at SS, needs 2,319 fewer hold buffers, and every chain keeps four to seven stages. Its database goes on to the routed trial (run ``trunk_routed``).

Not checked
-----------

The stage's figures are placement estimates. Skew without the scheduled sinks, port skew, clock slew at TT and the macro hold at FF were not measured at this stage; the routed trial measures them on the sign-off extraction. The chain reports do not yet show whether the ECO's retune keeps each chain within 10 ps, which only a release run shows.
