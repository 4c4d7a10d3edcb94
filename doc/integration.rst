Kagera-ORX integration
======================

Kagera-ORX is one flat ASAP7 block, ``kagera_orx``, with 11 SRAM macros and four mutually asynchronous clocks. The chip places two copies, one for each observation receiver, beside the TX front end's row. This guide gives you what you need to place, power, clock and time the block on the chip. What the block does at its ports and registers is specified in :doc:`interface`.

Figures that come from the layout name the run that measured them, each in a table with its run beside it. The views, the scheduled-offset table, the clock figures, the scan chains, the power figures and the open items come from release 1.1, run ``release_1_1``: one ``make signoff`` from a fresh clone of commit ``56f7eef``, which reads SIGNOFF PASS and misses only the project's own core_clk insertion target (see Open items). The other layout figures come from run ``layout_margin`` (commit ``35fcea3``, not signed off) until a later run measures them again. Positions of pins, macros and supply straps follow from the floorplan scripts and the fixed outline. They were read from the floorplan database of ``make floorplan`` at commit ``a5ad156``, the first commit with the outline fixed.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Note
   * - GDS
     - ``build/handoff/kagera_orx.gds`` (``make handoff``), a copy of ``build/flow/results/asap7/kagera_orx/eco/6_final.gds``
     - the macros are black boxes, because the kit ships no layout for them
   * - Netlist
     - ``build/handoff/kagera_orx.v``, and ``kagera_orx.pg.v`` with supply pins
     - with scan stitched, clock tree and repair buffers
   * - Parasitics
     - ``build/handoff/kagera_orx_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the sign-off command's extraction
   * - Constraints
     - ``constraints/kagera_orx.func.sdc``, ``constraints/kagera_orx.scan.sdc``; ``build/handoff/kagera_orx.func.sdc`` and ``kagera_orx.scan.sdc`` as written after the clock tree with propagated clocks
     - one file for each mode
   * - LEF, Liberty
     - ``views/kagera_orx.lef``, ``views/kagera_orx_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written by ``make handoff`` from the final database of run ``release_1_1``, whose sign-off built them again byte for byte (rebuilt). The Liberty models are of the functional mode

Outline
-------

The outline was fixed with the RTL, so a later change of the logic moves the utilization and never the die. Its derivation is in :doc:`plan`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 311.202 x 196.02 um (61,002 um2), origin at the lower-left corner
   * - Core
     - 306.882 x 191.70 um at (2.16, 2.16), 5,683 sites of 0.054 um by 710 rows of 0.27 um
   * - Core aspect
     - 1.601
   * - Starting utilization (cells, taps and macros)
     - 51.9% (run ``release_1_1``, ``make targets``)

The core leaves a margin of 2.16 um on every side. No signal pin lies on the east edge.

Pins
----

Every signal pin is 0.024 x 0.192 um and sits on the die edge, on M5 tracks on the south and north edges and on M4 tracks on the west edge. A pin centre is snapped to the track grid (offset 0.012 um, pitch 0.048 um), which is why neighbouring pitches differ by one track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - south
     - M5
     - 189: ADC bus, both reference buses, coefficient stream
     - x = 4.140 to 307.020 um, pitch about 1.611 um
   * - west
     - M4
     - 84: APB and irq, above the macro row
     - y = 104.364 to 191.868 um, pitch about 1.054 um
   * - north
     - M5
     - 22: core_clk, three resets, test ports
     - x = 147.612 to 193.596 um

South pin order
~~~~~~~~~~~~~~~

The TX front end's row fixed the order of the south edge before the block was designed. The block transcribes it in ``flow/south_pins.txt``, which the pin script reads and the floorplan check holds. Check your row against that file. From west to east:

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Centre x (um)
   * - adc_clk
     - 4.140
   * - adc_data[0] to adc_data[55]
     - 5.772 to 94.380
   * - ref_a_data[0] to ref_a_data[31]
     - 96.012 to 145.932
   * - tx_clk
     - 147.564
   * - ref_b_data[0] to ref_b_data[31]
     - 149.148 to 199.116
   * - coef_ready, coef_valid, coef_last
     - 200.700, 202.332, 203.916
   * - coef_data[0] to coef_data[63]
     - 205.548 to 307.020

The pins are spread evenly from 2 um inside the west core edge to 2 um inside the east core edge. The ADC pins take the west end, next to the capture banks, and the coefficient pins the east end.

West and north pins
~~~~~~~~~~~~~~~~~~~

On the west edge the APB pins run from south to north in this order: pclk, presetn, psel, penable, pwrite, paddr[0] to paddr[11], pwdata[0] to pwdata[31], prdata[0] to prdata[31], pready, pslverr and irq. pclk is at y = 104.364 um and irq at y = 191.868 um.

On the north edge core_clk sits at x = 155.580 um, near the middle of the edge. The resets lie west of it (core_rst_n at 147.612, adc_rst_n at 149.580, tx_rst_n at 151.596 um). The test ports lie east of it from x = 159.612 um in this order: test_mode, scan_en, then scan_in[i] and scan_out[i] for i = 0 to 7, every 2 um, with scan_out[7] at 193.596 um.

Macros
------

The ten bank macros stand in one row along the south edge, just above a 16 um strip of input and output registers. Each 256x128 macro has all its signal pins on one long edge. The macros alternate R180 (pins east) and MX (pins west), so each pair faces a 14 um channel. The Gram macro sits in the north-east corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Lower-left (um)
   * - u_capture0.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - R180
     - 25.380, 18.36
   * - u_capture1.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - MX
     - 56.106, 18.36
   * - u_capture2.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - R180
     - 72.826, 18.36
   * - u_capture3.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - MX
     - 103.572, 18.36
   * - u_ref_a0.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - R180
     - 120.292, 18.36
   * - u_ref_a1.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - MX
     - 151.038, 18.36
   * - u_ref_a2.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - R180
     - 167.758, 18.36
   * - u_ref_b0.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - MX
     - 198.504, 18.36
   * - u_ref_b1.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - R180
     - 215.224, 18.36
   * - u_ref_b2.u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - MX
     - 245.970, 18.36
   * - u_gram_store.u_gram.u_macro
     - fakeram7_128x64
     - 16.72 x 21.6
     - R0
     - 292.302, 170.64

All 11 macros are single-port and clocked by core_clk. Their Liberty views are typical only, so timing through them carries a 10% derate and is an estimate.

Supplies and layers
-------------------

The block has one supply pair, VDD and VSS, in one voltage domain. Its supply pins are the M9 straps. Seven VSS and VDD pairs run north to south across the whole core height, VSS west of VDD in each pair, at a pitch of 50 um to meet the chip's bumps.

.. list-table::
   :header-rows: 1

   * - Supply pins on M9
     - Centre x (um)
     - Width (um)
   * - VSS
     - 4.16 + 50 k, k = 0 to 6 (4.16 to 304.16)
     - 1.6
   * - VDD
     - 7.36 + 50 k, k = 0 to 6 (7.36 to 307.36)
     - 1.6

Each pin runs from y = 2.15 to 193.87 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Power straps (width, pitch and offset in the grid script, in um)
   * - M1, M2
     - standard-cell rails, signals on M2
     - rails 0.018 wide on every row
   * - M3
     - signals
     -
   * - M4
     - signals, pins of the west edge, macro pins
     -
   * - M5
     - signals, pins of the south and north edges, clock tree
     - 0.12 wide, 5.4 pitch, 0.300 offset; 0.12 wide at 2.7 pitch over each macro
   * - M6
     - signals, clock tree
     - 0.288 wide, 5.4 pitch, 0.513 offset
   * - M7
     - signals, clock tree
     - 0.544 wide, 12.5 pitch, 3.0 offset
   * - M8
     - power only
     - 1.6 wide, 25 pitch, 6.0 offset
   * - M9
     - power only, supply pins
     - 1.6 wide, 50 pitch, 2.0 offset

Signals route on M2 to M7 and nothing above M7. M8 and M9 carry only the power mesh. Clock nets carry a rule of the kit's width on every layer and double spacing on M5 to M7. The router is free to take them down to M2, and in run ``closure_margins`` the clock leaf nets ran mostly on M2 to M4. The macros' supply pins are horizontal M4 bars, which the M5 straps over each macro pick up and join to the core M6 straps.

Clocks
------

All four clocks are mutually asynchronous. Every register of the block is clocked from one of these ports, and every crossing between them is inside the block. In scan shift every clock runs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Insertion SS
     - Insertion TT
     - Insertion FF
     - Skew SS, FF
     - Run
   * - core_clk
     - north, x = 155.580 um
     - 1.0 ns
     - 396.4 ps
     - 320.3 ps
     - 278.5 ps
     - 68.4 ps, 70.4 ps
     - ``release_1_1``
   * - adc_clk
     - south, x = 4.140 um
     - 2.7127 ns
     - 139.9 ps
     - 103.8 ps
     - 84.1 ps
     - 45.6 ps, 27.9 ps
     - ``release_1_1``
   * - tx_clk
     - south, x = 147.564 um
     - 2.0345 ns
     - 157.1 ps
     - 115.8 ps
     - 93.2 ps
     - 51.1 ps, 31.6 ps
     - ``release_1_1``
   * - pclk
     - west, y = 104.364 um
     - 10.0 ns
     - 216.0 ps
     - 161.6 ps
     - 132.8 ps
     - 61.4 ps, 38.0 ps
     - ``release_1_1``

Insertion is the latest clock arrival at a register, measured from the port midway between the early and the late path, and skew is the spread of arrivals over a domain's registers outside the scheduled sinks, both with the sign-off parasitics (``make targets`` on the final database of run ``release_1_1``). The specification limits are 350 ps of insertion, to match the TX front end's tree, and 80 ps of skew. core_clk meets skew and misses insertion: its registers arrive from 328.1 to 396.4 ps at SS around a mean of 349.1 ps, 228.7 ps at FF (see Open items). Balance a neighbour's tree against that mean, not the latest register.

The clock pins of the 11 macros are scheduled early on purpose. Each offset, the path it serves and its achieved arrival at SS and FF are listed in :doc:`Scheduled clock offsets <offsets>`. These sinks are excluded from the skew figures above.

Setup uncertainty is 3% of each period (30, 81.4, 61.1 and 300 ps), hold uncertainty is 10 ps, and on-chip variation is 5%, as the SDC of both modes sets them.

Port timing
-----------

Each budget below is the part of the period that lies outside the block. Inputs are driven by a BUFx4_ASAP7_75t_R and every output carries 10 fF. A budget taken from the mean register arrival starts at the mean clock arrival at the block's own port registers, so it holds when the neighbour's tree has about the same insertion delay as the block's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Reference edge
     - Budget outside the block (min, max)
   * - ADC bus
     - adc_data[55:0] in
     - adc_clk
     - adc_clk pin edge, because the bus is source-synchronous with the forwarded clock
     - 0, 1.2 ns
   * - Reference buses
     - ref_a_data[31:0], ref_b_data[31:0] in
     - tx_clk
     - mean register arrival
     - 0, 1.0 ns
   * - Coefficient stream
     - coef_data[63:0], coef_valid, coef_last out
     - core_clk
     - mean register arrival
     - 0, 450 ps
   * - Coefficient stream
     - coef_ready in
     - core_clk
     - mean register arrival
     - 0, 450 ps (45% of the period)
   * - APB
     - psel, penable, pwrite, paddr, pwdata in; prdata, pready, pslverr, irq out
     - pclk
     - mean register arrival
     - 0, 4.5 ns each way
   * - Scan, functional mode
     - scan_in[i], scan_out[i]
     - the chain's clock
     - mean register arrival
     - 0, 45% of the period (core_clk 450 ps, adc_clk 1,220.7 ps, tx_clk 915.6 ps, pclk 4.5 ns)
   * - Every port, scan mode
     - all timed ports
     - own clock at 100 MHz
     - mean register arrival
     - 0, 4.5 ns
   * - Resets
     - core_rst_n, adc_rst_n, tx_rst_n, presetn
     - asynchronous
     - none
     - 2 ns maximum delay to the synchronizers, and in scan mode from presetn and core_rst_n to pready, pslverr and irq, no hold check

paddr[1:0] are not read, because the registers are word aligned. In functional mode scan_en and test_mode must be held low.

Resets
------

Each clock domain has its own active-low reset. A reset is asserted asynchronously into a reset synchronizer. The logic sees it from the second clock edge after assertion and leaves reset on the fourth edge after release. Only pready, pslverr and irq follow presetn, and pslverr core_rst_n, without a clock edge. No order between the four resets is required. Each can be asserted alone at any time, and they can overlap in any order. At power-up, assert all four with every clock running, hold each for at least its minimum length and release them in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - core_rst_n
     - core domain, both FIFOs, command and status handshakes
     - 40 ns (four pclk cycles)
   * - adc_rst_n
     - ADC side and ADC FIFO
     - 11 ns (four adc_clk cycles)
   * - tx_rst_n
     - reference side and reference FIFO
     - 8.2 ns (four tx_clk cycles)
   * - presetn
     - register file, APB bridge, pclk sides of the handshakes
     - 40 ns (four pclk cycles)

Each minimum covers four cycles of the slowest clock that the reset clears through its own and its partners' synchronizers. The clocks must run while a reset is asserted, because every unit clock gate opens during reset so that gated units see their synchronous reset. If a stream clock is stopped during a reset, the core side of its FIFO stays in reset and no capture can start until that clock runs again.

What a reset alone does to traffic is specified in :doc:`interface`. In short, an adc or tx reset aborts only a capture phase in progress, a core reset can cut a coefficient burst (the receiver keeps only a set whose twelfth beat carries coef_last), and presetn leaves the engine running. An APB access that starts while presetn is asserted or within four pclk cycles of its release waits with pready low, and one in progress when presetn is asserted is served again after the reset. A write to CTRL or DBG_CMD completes with PSLVERR from the assertion of core_rst_n until STATUS.CORE_IN_RESET reads 0.

test_mode must be low in operation. When it is high, each reset port drives its domain's logic directly and bypasses the synchronizer.

Scan
----

The block has full scan in eight chains, each in one clock domain. The 128 synchronizer and reset-synchronizer flops are not on a chain. The core_clk flops are split by x position into five chains, and each chain is stitched by location.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 3
     - scan_in[0:3], scan_out[0:3]
     - core_clk
     - 2,518 each
   * - 4
     - scan_in[4], scan_out[4]
     - core_clk
     - 2,515
   * - 5
     - scan_in[5], scan_out[5]
     - adc_clk
     - 528
   * - 6
     - scan_in[6], scan_out[6]
     - tx_clk
     - 601
   * - 7
     - scan_in[7], scan_out[7]
     - pclk
     - 552

The lengths and inversions were traced through the final netlist of release 1.1 by ``make scan-sim`` (run ``release_1_1``), which then measured each length by shifting: chains 0 to 3, 5 and 7 do not invert the shifted data, and chains 4 and 6 invert it. The lengths of chains 0 to 6 equal the counts on the floorplan database at commit ``a5ad156`` by the domain rule of ``flow/scan_stitch.tcl``, since later stages add no scan flops. The RTL of release 1.1 adds one pclk register to chain 7, which held 551 flops and inverted in release 1.0.

To shift, hold test_mode and scan_en high, hold every reset port high (released), and run all four clocks at 100 MHz. scan_en opens every clock gate, and test_mode bypasses the reset synchronizers. Each scan_in bit is sampled on the rising edge of its chain's clock, and scan_out changes after that edge. The scan flop (SDFH) has only an inverted output, so a chain inverts the shifted data once for each flop and each inverter along it. The inversion of each chain is given above. ``make scan-sim`` shifts a random pattern through all eight chains of a database and checks every bit against the traced length and inversion.

Only shift is specified and timed. Capture cycles with scan_en low are not constrained in the block's SDC.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - Power
     - 101.2 mW
     -
     - ``release_1_1`` (sign-off)
   * - Static IR drop, VDD
     - 2.55%
     - 3%
     - ``release_1_1`` (sign-off)
   * - Static IR drop, VSS
     - 1.57%
     - 3%
     - ``release_1_1`` (sign-off)

The standard cells switch with the activity of the testbench's workload run (``+test=workload``, continuous captures with both streams running), which :doc:`verification` names as the source of the power figures. The macros are taken at the specification's 3 mW for each 256x128 macro and 1 mW for the Gram macro. The record gives the power as one total, without its corner or a split by domain.

The drop is static, at SS (0.63 V), and is the block's own drop. The chip's drop from the bumps to the block's M9 pins adds to it, because drops in a hierarchy add, so leave room for the block's 2.55% in the budget of the chip's grid. The block's worst VDD point is a clock buffer above the macro row at (79.87, 103.41) um (16.1 mV).

Open items
----------

Sign-off passes on release 1.1 (run ``release_1_1``). The items below are the project's own misses, held in ``signoff/pending`` with their figures, as is one mutant survivor of the testbench that changes no output.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Note
   * - core_clk insertion
     - 396.4 ps at SS against 350 ps, register mean 349.1 ps
     - ``release_1_1``
     - up to 46 ps later than the specified match to the neighbour's tree, so time the coefficient stream with the block's own timing views
   * - Size
     - 121,001 placed standard cells (16,834 um2) and 11 macros against about 48,000 placed instances
     - ``release_1_1``
     - the outline is fixed, so the die does not change
