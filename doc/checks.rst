Kagera-ORX simulation checks
============================

Two four-state simulations cover what the unit testbenches cannot see: the state of the block after its resets, when every flop starts unknown, and the scan chains that are stitched into the placed design. Both run in Icarus Verilog with the ASAP7 cell models read from the PDK in place, and both print each figure as it is measured and end with a line of the form ``N passed, N failed``. A script exits with a non-zero status on any failed check, and also when a tool, a file or a netlist section is missing or the simulation does not finish.

Reset X check
-------------

``scripts/reset_xcheck.py`` simulates kagera_orx from time zero with every flop and macro word unknown. All four clocks run at their nominal rates, every input is held at a known value, and each reset is held low from time zero for just over the minimum length given in the Resets section of :doc:`interface`. The testbench then leaves the engine idle and reads the ID register over APB.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released at
     - Clock
   * - core_rst_n
     - 41.0 ns
     - core_clk, 1.0 ns
   * - adc_rst_n
     - 11.5 ns
     - adc_clk, 2.7127 ns
   * - tx_rst_n
     - 8.75 ns
     - tx_clk, 2.0345 ns
   * - presetn
     - 41.0 ns
     - pclk, 10.0 ns

The following checks are made.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - control outputs
     - coef_valid, coef_last, pready, pslverr, irq and every scan_out bit are known at every core_clk and pclk edge from 150 ns to 480 ns
   * - ID read
     - prdata is known when pready rises and equals 0x0A7C_01nn, with nn the GRAM_COLUMNS value
   * - gate in reset
     - from the third clock period after reset starts until reset is released, the gate passes every edge of its domain clock, and its enable input is 0 by the last of those edges
   * - gate when idle
     - from 150 ns to 450 ns the gate enable is known at every edge, and the gated clock stays low

A gate is every instance of orx_clock_gate, found in the elaborated hierarchy together with the domain clock that drives it. Each one is reported with its edge counts and its state (closed, open, toggling or unknown). The enable input of a gate may still be unknown at the first edges of the reset window, because the synchronized reset reaches the sequencer two edges after the gate opens.

The run takes about 6 s on the RTL. Icarus cannot parse some SystemVerilog constructs of the RTL (assignment patterns such as ``'{default: '0}``), so the script first tries the sources directly and otherwise simulates a plain-Verilog copy that yosys writes with ``read_slang --keep-hierarchy`` and ``write_verilog -noattr`` into ``build/xcheck/rtl/``. The script says which one it simulated. Both the elaborated copy and the netlist are fixed to one GRAM_COLUMNS value, which must match ``--gram-columns``.

A synthesized or placed netlist is simulated with ``--netlist``. The PDK has Verilog models for the RVT cells only, so the script maps LVT and SLVT cells to the RVT model of the same function in its copy of the netlist. The fakeram_256x128 model of the PDK is read without its specify block, which Icarus rejects. In a netlist every ICG cell is reported. The four cells inside orx_clock_gate get the full checks, and the cells that synthesis adds get the idle enable check only, with their reset behaviour printed for information. A netlist run takes about 30 s.

.. code-block:: sh

   make xcheck
   make xcheck XCHECK_NETLIST=build/flow/results/asap7/kagera_orx/base/1_2_yosys.v
   make xcheck-bad

A placed or routed netlist has its scan chains stitched, and each scan output then follows the last register of a chain, which has no reset and is only read while shifting. The script detects stitched chains by their SI connections and reports the eight scan outputs as information instead of checking them. On the netlist of the clock tree stage (run ``cts_leaf_gates``, 770 leaf gates) the check passed 781 of 781.

``make xcheck-bad`` simulates a copy of the RTL in which orx_clock_gate drops the reset term from its enable (``--bad gate-reset --expect-fail``). It succeeds only if the simulation runs to the end and at least one check fails. A failing gate is reported as follows.

.. code-block:: text

   FAIL: gate u_gram_gate (core_clk) in reset: 0 of 38 edges passed, enable 0 at 37 of them, 0 at the last

An unknown output is reported with the number of unknown samples and the time of the first one.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.py`` shifts a pseudo-random pattern through the eight scan chains of a placed or final design. The chains are made of SDFH scan flops. Each one runs from scan_in[i] to scan_out[i] and stays in a single clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 4
     - core_clk
   * - 5
     - adc_clk
   * - 6
     - tx_clk
   * - 7
     - pclk

The script accepts an OpenROAD database, from which ``openroad`` writes the Verilog netlist into ``build/scansim/``, or a Verilog netlist. It traces each chain from scan_in[i] through SI and QN connections, past buffers and inverters, to scan_out[i], and counts its flops. An SDFH flop has only a QN output, so each flop inverts the shifted bit, and the expected inversion of the whole chain is the parity of its flops and inverters. The structural part fails when a chain is broken, forks, ends at another scan_out bit or spans more than one domain, when fewer or more than eight chains are found, when an SDFH flop is on no chain, and when the SE pin of any ICG cell or SDFH flop is not driven from scan_en through buffers.

The simulation holds test_mode and scan_en at 1, releases every reset and drives all four clocks with the same 100 MHz waveform. It shifts for the length of the longest chain plus 64 cycles. A chain passes when every bit that leaves it matches the bit driven into scan_in exactly its traced length earlier, with the expected inversion. The script also reports the delay at which the output matches, which shows the real length of a chain that fails.

The kit's cell models have no delays. Behind a built clock tree the leaves sit at different depths of zero-delay buffers, so a later leaf would sample its neighbour's new value and a chain would seem to skip a stage that timing does not skip. The script therefore simulates a copy of the sequential models in which every register output has 10 ps of delay. On the final database of run ``layout_margin`` all eight chains pass (799 s).

The simulation of the placed design takes about 12 minutes, nearly all of it in vvp.

.. code-block:: sh

   make scan-sim
   make scan-sim-bad
   make scan-sim SCAN_DATABASE=build/flow/results/asap7/kagera_orx/base/6_final.odb

``make scan-sim-bad`` ties SE of one ICG cell to 1'b0 in a copy of the netlist (``--bad tie-gate``). Unless ``--gate`` names the cell, the script takes the gate in front of the most chained flops. The flops behind that gate then shift unknown values, and the run must report the gate's SE and at least one broken chain in the simulation. A broken chain is reported as follows.

.. code-block:: text

   scan: FAIL chain 0 (core_clk): 64 of 64 bits wrong, first at cycle 2631 (expected 0, saw x), no delay matches the output

Clock, cell and outline targets
-------------------------------

``scripts/check_targets.py`` measures the targets that the sign-off command does not: skew and insertion delay per clock domain, the scheduled SRAM clock offsets, the hold-buffer area, the SLVT share and the outline. It runs in ``openroad -python`` on a database with a built clock tree, normally the routed ``6_final.odb``. Each corner is timed in an OpenROAD session of its own, because corners loaded into one session mix their delays. The limits are judged at SS and FF as the table below gives them. TT is timed as well and its clock figures are printed for the Clocks section of :doc:`integration`, but nothing is judged at TT, because the specification sets no limit there. A session reads the ASAP7 NLDM views of the corner (AO, INVBUF, OA, SIMPLE and SEQ in LVT, RVT and SLVT) and the typical-only views of both SRAM macros, then the database and ``constraints/kagera_orx.func.sdc``, with every clock propagated. With ``--spef-dir`` it reads ``SS.spef``, ``TT.spef`` or ``FF.spef`` from the sign-off run's parasitics folder (``build/signoff/kagera_orx/parasitics``) and prints how many drivers the file leaves unannotated. A missing file fails the run before any session starts. Without ``--spef-dir`` the parasitics are estimated from placement, clock wires on M5, and the script says that its clock figures are estimates.

An arrival is the latency of the register's active edge from the clock port, midway between the early and the late path, as the sign-off command measures it at the port registers. Registers behind a clock gate count in the domain of the gate's clock. The SEQ views of the ICG cells give the gate's falling arc a condition that, with the enable held, disables its default arc as well, so the session reads copies without that condition, as the sign-off timing run does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured over
     - Limit
   * - skew, per domain
     - register clock pins, SRAM macros left out, at SS and FF (TT is printed)
     - 80 ps
   * - insertion delay, per domain
     - register clock pins and SRAM macros, at SS (TT and FF are printed)
     - 350 ps
   * - SRAM offset
     - macro clk pin arrival less the mean core_clk register arrival, at SS and FF
     - 150 ps, and within 15 ps of the schedule at both corners
   * - hold buffers
     - area of the instances named ``hold*`` that repair inserted, over standard-cell area
     - under 10%
   * - SLVT share
     - cells whose master ends in ``_SL``, over standard cells
     - 32%
   * - aspect
     - core width over height
     - 1.6 within 2%
   * - starting utilization
     - standard cells, taps and macros of the floorplan database over the core area
     - 51 to 53%

Standard cells are counted without taps, fillers and decaps. The schedule is ``flow/offsets.csv``, one row for each group of macros (instance patterns, the path the offset serves, the offset at SS and at FF). The script prints a table of every macro with its group, schedule and achieved offset at both corners, and the larger of the two errors. It also prints the die size.

Each check is printed with ``ok`` or ``FAIL`` as it is judged, and the run ends with ``PASS`` or ``FAIL`` and the number of failures. A macro that misses its schedule is reported as follows.

.. code-block:: text

   FAIL  u_gram_store.u_gram.u_macro/clk: offset -68.8 ps at SS and -63.4 ps at FF, 18.4 ps from schedule (limits 150 ps, 15 ps)

A domain in which some clock net still drives more than 64 sinks has no tree yet, so its skew and insertion fail with ``no clock tree`` and the offsets are not judged. That is the expected result on ``3_place.odb``. A register clock pin without an arrival, a domain without registers timed at TT, a macro without a schedule or a corner session that does not finish fails the run as well.

.. code-block:: sh

   make targets
   make targets TARGET_SPEF_DIR=build/signoff/kagera_orx/parasitics
   make targets TARGET_ODB=build/backend/results/asap7/kagera_orx/base/4_cts.odb
   make targets-bad

``make targets-bad`` runs the check three times on a damaged copy of the design, which is written to ``build/targets/`` for every session to read. Each run succeeds only if the check fails for the reason that the damage must cause. A damaged copy that could not be timed, for example because a parasitics file is missing, fails the run as well.

.. list-table::
   :header-rows: 1

   * - ``--expect-fail``
     - Damage
     - Required failure
   * - late-register
     - a chain of 24 HB1xp67 delay cells in front of the clock pin of one core_clk register
     - core_clk skew and SS insertion, both naming that register
   * - slvt
     - LVT and RVT cells swapped to their SLVT twins until 40% of the cells are SLVT
     - SLVT share
   * - offset
     - the clk pin of one macro moved onto a new BUFx6f fed from a core_clk tree net at most three buffers below the port (the pair with the earliest estimated arrival)
     - the offset of that macro

The three sessions run at once with two threads each (``--threads``). The logs and the Tcl script of each session are kept in the work folder (``--work``, by default ``build/targets``).

Scheduled-offset table
----------------------

``scripts/offset_table.py`` (``make offsets-table RUN_NAME=...``) writes :doc:`offsets` from the same SS and FF sessions: one row for each scheduled macro and one for each register group, with the path that the offset serves and its SS slack, the schedule, the achieved arrival, offset and error at SS and FF, and the hold buffers in the logic around the sink. A register group is also judged register by register. The verdict is the offset check above, so the command exits non-zero when an offset misses, after the table is written. ``make offsets-table-bad``, which ``make targets-bad`` runs too, moves one macro onto an early tap as the offset case does, and must fail. On the routed base database of run ``closure_margins`` the table met 10 of its 12 rows and its damaged copy failed as it must.
