ECO trials on the database of run layout_first
==============================================

These trials ran the ECO scripts on the final database of run ``layout_first`` with that run's sign-off parasitics (SS and FF SPEF), to decide how the ECO stage of ``make layout`` should work. None of them wrote a database that sign-off read.

Rerouting with neighbours freed
-------------------------------

``flow/eco.tcl`` at commit ``0f518b1`` locked every unchanged cell around the legalization and freed the wires of every changed cell and of every cell within 1 um of it, so that no pin beside a new cell keeps a stale route. The repair was the same as in the first trial (53 slew buffers, 13 Vt swaps, 266 hold buffers, three scan port buffers):

.. code-block:: text

   eco: 335 new, resized or moved cells
   eco: 12443 nets of 7379 cells rerouted

On four threads the router's first pass left 18,826 violations, and the second pass still had 17,850 at 30% after 11 minutes. The trial was stopped there to give the memory (23.8 GB) to the detailed route of run ``layout_eco``. The freed neighbourhood made seven times as many nets to route as the 1,749 changed ones, for a router that, in the first trial, had stopped on an untouched pin only in its third pass. The ECO keeps its fallback: if the router stops, every signal wire is freed and routed again on the same guides.

Clock repair
------------

``flow/eco_clocks.tcl`` was run on the same database and parasitics without routing (a repair-only session). Its first step grows the driver of every clock pin over 66 ps at SS (the 60 ps TT limit times the 1.16 between the two corners' clock slews in that run) by one size a round. Nine drivers grew, but the leaf buffers of about 24 gates stayed at 67 to 84 ps as BUFx24, because their wire, not the driver, sets the slew. ``flow/clock_slew.tcl`` therefore splits such buffers before the tree is balanced.

Its second step gives each SRAM chain's last stage the size with the smallest offset error over both corners. The worst error of each macro, in ps:

.. list-table::
   :header-rows: 1

   * - Macro
     - Before
     - After
   * - u_capture0, u_capture1, u_capture2, u_capture3
     - 5.5, 9.2, 6.6, 14.2
     - 3.2, 9.2, 4.5, 5.9
   * - u_ref_a0, u_ref_a1, u_ref_a2
     - 6.2, 15.9, 8.4
     - 6.2, 7.1, 8.4
   * - u_ref_b0, u_ref_b1, u_ref_b2
     - 9.2, 14.3, 5.8
     - 8.0, 11.1, 5.8
   * - u_gram_store.u_gram
     - 21.1
     - 21.1

The Gram macro's chain scales more between the corners than the register tree does: its offset is -74.6 ps at SS and -65.4 ps at FF against -80 and -45. No last-stage size moves the two apart. Swapping every stage of that chain to SLVT gave -106.7 and -74.7 ps, which is nearly the scheduled spread of 35 ps but 27 to 30 ps early, and RVT gave -13.9 and -45.6 ps. An SLVT chain one stage longer is the next step, and it has to be built at the clock tree, since a longer chain needs placement.
