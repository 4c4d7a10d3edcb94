Run eco_pin_stubs
=================

The ECO's reroute stopped with DRT-1231 in every full run that reached it: on ``u_aligner.product_i_carry[1][53]$_DFF_P_/SE`` in run ``closure_strip``, ``u_basis.power_band_pair[29]$_DFF_P_/D`` in run ``closure_release``, ``u_cholesky.pivot_value[43]/SI`` and ``u_control.u_sequencer.pass_lag_o[11]/D`` in run ``closure_margins``, and ``u_basis.bas_terms[223]/SI`` in run ``layout_margin``. Each time the second attempt, which frees the wires around the named pin, routed clean, at a cost of 34 to 39 minutes for the stopped attempt. This record gives the cause and the trial of its fix on the ECO database of run ``closure_strip``.

Cause
-----

In the detailed router's source, DRT-1231 is raised by a worker (one box of gcells in one pass) when it takes a pin into a net and none of the pin's access points lies inside the worker's box. A worker takes a pin when an end of the net's wire, or a via, lies on the pin's shape inside its box. So the stop needs a wire that meets a pin on one side of a worker edge while all of the pin's access points lie on the other.

The ECO database of run ``closure_strip`` shows that case at the pin that stopped it. The net ``net19886`` (scan enable, 19 pins) was not freed by the ECO: it keeps the base route's wire. The pin ``SE`` of the SDFHx1 flop at (127.602, 5.130) um, orientation MX, has an M2 bar from x = 127.813 to 128.831 um and its preferred access point at x = 128.817 um. The kept wire reaches it with

.. code-block:: text

   NEW M2 ( 128817 5355 0 ) ( 128820 * )
   NEW M2 ( 128820 5355 0 ) ( 129177 * )

a stub of 3 nm that ends at x = 128.820 um, a gcell line (the grid steps by 0.570 um), where a worker of the base route ended. A worker of the reroute whose box begins at that line finds the second segment's end on the pin's bar and the access point 3 nm outside its box, and stops. The base route did not stop on the same wire ends; a likely reason, not shown here, is that it builds them in its last passes, while the reroute loads the whole kept route before its first.

The pin access itself does not change between the runs: the DRT pin-access step run again on the ECO database left the preferred access point of every one of the 400,526 pins on kept wires where the base route had put it.

Fix
---

``flow/eco_pin_stubs.tcl`` finds, before the reroute, every routed signal net with a wire point (a path point or a via's end) that lies on a gcell line and on a pin shape of the same net and layer, while each preferred access point of that pin stands off the line. ``flow/eco_route.tcl`` frees those nets (they keep their guides) on every attempt, ahead of the existing freeing around named pins. A first form that took any gcell line between the point and the access points flagged 38,646 nets; the form on the line flags 95 nets on this database, mostly the SI, SE and D pins of scan flops, whose M2 bars cross gcell lines, among them ``net19886`` at the stopped pin:

.. code-block:: text

   eco route: net19886 meets u_aligner.product_i_carry\[1\]\[53\]$_DFF_P_/SE at (128820, 5355) on M2
   eco route: 95 nets freed for wire ends on a gcell line away from a pin's access points

The search takes about 2.5 minutes in Tcl on this database.

Trial
-----

``make eco-route`` at 12 threads, from a copy of the ECO database ``eco/6_0_eco.odb`` of run ``closure_strip`` (identical to the one that the clean-checkout run of ``bc3c0b2`` wrote, ``runs/closure_strip_vt.rst``), with the fix in the working tree:

.. list-table::
   :header-rows: 1

   * - Reroute
     - Passes (violations after each)
     - Time
     - Result
   * - run ``closure_strip``, attempt 1
     - 13,284, 798, then stopped in the third
     - 34.4 min
     - ``[ERROR DRT-1231] Pin u_aligner.product_i_carry\[1\]\[53\]$_DFF_P_/SE does not have access point``
   * - run ``closure_strip``, attempt 2 (287 nets freed around that pin)
     - seven passes, 0 at the end
     - 38.9 min
     - 0 router markers
   * - this trial (95 stub nets freed)
     - 13,592, 825, 402, 5, 0
     - 43.1 min for the whole step (search 2.5 min, pin access 4.3 min, route 34.4 min)
     - 0 router markers in one attempt; ``eco/6_1_fill.odb`` written

The freed nets are rerouted at once with the ECO's 6,720, and the third pass, where the old attempt stopped, ran through. The reroute of the ECO thus takes one attempt here, about 30 minutes less than before. One database does not show that no other kind of wire end stops the router, so ``make eco-route`` keeps its named-pin second and third attempts.


Threshold-voltage ECO and sign-off of the trial's database
----------------------------------------------------------

The trial's database then went on, in a clone of commit ``aef1473`` (the fix as committed), through ``make eco-finish eco-vt-parasitics eco-vt`` and ``make signoff-checks``: the hand-off, then ``signoff run signoff/kagera_orx.toml -j 12 --record`` with the scan shift simulation, the reset X check and the targets beside it. Its routed base and ECO databases are those that ``make layout`` builds (``runs/closure_strip_vt.rst``), so this is the database that ``make signoff`` at ``aef1473`` should build, though no make has yet built it from a clean checkout.

.. code-block:: text

   eco vt: start setup -5.13 ps at SS, hold 4.73 ps at FF
   eco vt: 8 cells swapped, setup -5.13 -> 3.94 ps at SS, hold 4.73 -> 4.73 ps at FF

Own checks (``make signoff-checks``, on the hand-off's sign-off extraction):

- ``make targets`` (exit 2, 1 failure): hold buffers 3.90%, SLVT 6,078 cells (4.9%), outline met, core_clk skew 65.6 ps at SS and 55.6 ps at FF, every offset within 11.9 ps at SS and FF, the other clocks' skew at most 54.9 ps; core_clk insertion 393.6 ps at SS, 308.7 ps at TT, 262.3 ps at FF (fail). ``make targets-bad``: each damaged copy fails for its own reason.
- Scan shift simulation: 8 of 8 chains; the bad input fails. Reset X check: 815 passed; the bad input fails.

Sign-off run (``signoff run signoff/kagera_orx.toml -j 12 --record``, 13:33 to 14:34):

.. code-block:: text

   SIGNOFF FAIL kagera_orx (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Setup +3.94 ps at SS and hold +4.73 ps at FF, met at every corner in both modes; port skew at most 39.0 ps; IR drop 2.69% at 102.73 mW; 123,564 placed cells; die 61,001.8 um2; slack, clocks, electrical, LVS, DRC, routing, gate-level simulation (24 of 24), mutants and the rest passed. With the views of this run committed, ``signoff run --only rebuilt`` passes 4 of 4, so on these views the run had no failed check; it is not a SIGNOFF PASS, since the full run read the older views. Its figures are in that clone's ``runs/signoff.csv``; the committed one holds run ``closure_strip_vt``'s.

The rebuilt check failed as it must on this database: the committed views were those of run ``closure_strip``, and the new reroute moved the Liberty models' figures at the coefficient port by more than 1% (for example ``coef_ready`` setup 37.21 against 38.66 ps at SS), while the LEF is unchanged. The views in ``views/`` are now the ones that this run's hand-off built (``make handoff-views``), which a ``make signoff`` of this commit should build again.
