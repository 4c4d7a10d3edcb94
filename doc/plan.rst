Kagera-ORX specification
========================

Kagera-ORX captures one observation receiver's ADC stream and both bands' transmit references, and fits twelve third-order DPD coefficients for one target band per capture. It is one flat ASAP7 block, ``kagera_orx``, with 11 SRAM macros, timed at 1.0 GHz on core_clk. The chip contains two of them, one for each observation receiver.

The ADC samples at 1,474.56 MS/s, below the Nyquist rate of both bands, so each band aliases into its own zone. The block stores 8,192 ADC samples and 3,072 reference samples of each band, unfolds each zone to baseband, finds each band's delay and phase, tracks the target band's phase during the fit, accumulates the Gram matrix and cross vector of twelve basis terms, solves the normal equations by a fixed-point Cholesky factorization and streams the coefficients out. Ports and registers are specified in :doc:`interface`.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample
     - 14-bit two's complement, four per adc_clk cycle, oldest in adc_data[13:0]
   * - Reference sample
     - complex, 16-bit I and Q, I in bits 31:16
   * - Observation sample (unfolder output)
     - complex, 16-bit I and Q
   * - Basis term
     - complex, 16-bit I and Q
   * - Gram product
     - 28 bits after truncation, accumulated in 40 bits
   * - Gram word
     - 32-bit I and Q after GRAM_SHIFT and saturation, I in bits 63:32
   * - Coefficient
     - 32-bit I and Q, 24 fractional bits (0x0100_0000 is 1.0), I in coef_data[63:32]
   * - Phase word
     - 16 bits, 2^16 is one turn

Below, asr(x, k) is an arithmetic shift right by k bits (rounding toward minus infinity), and sat(x, n) clamps x to the n-bit two's-complement range. A reference or capture sample outside its stored range reads as zero.

Memories
--------

All 11 macros are single-port, clocked by core_clk, with one cycle of read latency.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - capture 0 to 3
     - fakeram_256x128
     - ADC sample n = 2048k + 8w + i in word w of capture k, bits [14i+13:14i], i = 0 to 7. Bits 127:112 are zero.
   * - ref_a 0 to 2, ref_b 0 to 2
     - fakeram_256x128
     - reference sample n = 1024k + 4w + i in word w of bank k, bits [32i+31:32i], i = 0 to 3
   * - gram
     - fakeram7_128x64
     - words 0 to 77 hold the upper triangle of the Gram matrix, row by row. Words 78 to 89 hold the cross vector. Words 90 to 127 are not used by the engine.

In operation only the engine writes the macros. The debug window reads and writes any word while the engine is idle. The kit provides no model for fakeram7_128x64, so the project supplies one (``tb/models/fakeram7_128x64.sv``). The macros' Liberty views are typical only, so their timing carries a 10% derate and every figure that rests on it is an estimate.

Engine and schedule
-------------------

A capture runs in four phases on core_clk. The sequencer takes the committed settings at the start of every capture and REFIT, so each capture uses one whole set.

1. Capture. The sequencer raises the reference stream's run level, waits CAPTURE_DELAY cycles and raises the ADC stream's run level. Each stream's side writes its words into an eight-entry asynchronous FIFO, and the core side packs them into the banks. The capture ends when all 2,048 ADC words and 3,072 reference words are stored.
2. Align. The unfolder streams the capture banks for one band at a time, and the 8-lag correlator runs four passes of 512 observation samples per band, 32 lags per band in all. The peak lag and the phase of the peak are kept for each band. A peak in the first or last lag of the window sets STATUS.ALIGN_EDGE.
3. Fit. Each pass streams the 2,727 observation samples of the target band through unfolder, phase tracker and basis generator, and each of the GRAM_COLUMNS columns accumulates one of the 90 entries. ceil(90 / GRAM_COLUMNS) passes fill the Gram macro.
4. Solve and output. The solver factors the Gram matrix in place with diagonal loading, solves for the twelve coefficients, rotates the three x_o^2 x_b* coefficients by -2 theta_o and sends twelve beats, the last with coef_last. A non-positive pivot ends the capture with STATUS.SOLVE_FAIL and no beats.

CTRL.REFIT runs phases 2 to 4 on the present memory contents. In continuous mode (CTRL.START with CTRL.CONT) the next capture starts when the fit ends, so phase 1 of capture k+1 runs beside phase 4 of capture k, and align k+1 follows it. Fit k+1 waits until solve k has ended (solve_done, which also follows SOLVE_FAIL). When its solve starts, phase 4 copies DIAG_LOAD, TARGET and both peak phases into registers of its own, so a commit or an align of the next capture cannot change a solve in progress.

Cycle counts
~~~~~~~~~~~~

The counts below are the plan's. The measured figures are in the README and ``runs/``, each with the run that gave it.

.. list-table::
   :header-rows: 1

   * - Phase
     - Core cycles
   * - Capture
     - about 6,300 (3,072 tx_clk cycles, plus synchronizer and drain delays)
   * - Align
     - 8 passes of 523 steps, plus pipeline fill, about 4,400
   * - Fit pass
     - 2,731 steps plus pipeline fill, about 2,760
   * - Solve and output
     - at most 4,000 with coef_ready high

In continuous mode a capture takes the fit, the align and the longer of capture and solve, because the capture overlaps the solve:

.. list-table::
   :header-rows: 1

   * - GRAM_COLUMNS
     - Fit passes
     - Cycles per capture
     - Cycles x columns
   * - 2
     - 45
     - 134,900
     - 269,800
   * - 3
     - 30
     - 93,500
     - 280,500
   * - 4
     - 23
     - 74,200
     - 296,800
   * - 5
     - 18
     - 60,400
     - 302,000
   * - 6
     - 15
     - 52,100
     - 312,600

The specification bounds cycles per capture times columns by 330,000, which every column count meets.

Signal processing
-----------------

Each unit below works on a stream of steps, one step per cycle without gaps for a whole pass. Each result is defined per sample, so pipeline depth never changes a value. A step carries three capture samples x[3s] to x[3s+2] and one reference sample of each band.

Basis terms
~~~~~~~~~~~

For target band b and the other band o, with x_b the tracked, rotated reference of band b, x_o the aligned reference of band o, and d = 0, 1, 2, the twelve terms of sample j are:

.. list-table::
   :header-rows: 1

   * - Terms
     - Definition
   * - T[0+d]
     - x_b(j-d)
   * - T[3+d]
     - x_b abs(x_b)^2 (j-d)
   * - T[6+d]
     - x_b abs(x_o)^2 (j-d)
   * - T[9+d]
     - x_o^2 conj(x_b) (j-d)

A term of a sample before the first of the pass is zero. The last two groups are the cross-band products. They are zero wherever band o's aligned reference lies outside its stored window, so they exist only where both bands' windows overlap.

.. include:: units/front.rst
.. include:: units/tracker.rst
.. include:: units/gram.rst
.. include:: units/solver.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Contents
   * - core_clk
     - 1000 MHz
     - 1.0 ns
     - FIFO read sides, all 11 macros, the engine, coefficient output
   * - adc_clk
     - 368.64 MHz
     - 2.7127 ns
     - ADC input registers, ADC FIFO write side
   * - tx_clk
     - 491.52 MHz
     - 2.0345 ns
     - reference input registers, reference FIFO write side
   * - pclk
     - 100 MHz
     - 10.0 ns
     - register file, APB bridge, interrupt

The four clocks are mutually asynchronous. Crossings are two asynchronous FIFOs with Gray pointers, two-flop synchronizers on levels, and req/ack handshakes with held data for commands, settings and status. Each domain has its own active-low reset. It is asserted asynchronously into a reset synchronizer and reaches the logic through two further plain flops, so both edges of every reset are synchronous to the logic and the clock-gate enables. All flops outside the reset synchronizers have synchronous resets, because ASAP7 has no scan flop with an asynchronous reset. Every clock gate's enable includes its domain's reset, so a gated unit sees clock edges during reset.

.. include:: units/ingest.rst
.. include:: units/control.rst

Modes are ``func`` and ``scan``. In scan shift every clock runs at 100 MHz, test_mode bypasses the reset synchronizers, and scan_en opens every clock gate. Corners are SS (0.63 V, 100 C, setup and hold), TT (power, clock slew) and FF (hold), each with 5% on-chip variation.

Crossing list
~~~~~~~~~~~~~

Every crossing is listed with its scheme in ``signoff/kagera_orx.toml``, and the crossing check of sign-off holds the netlist to that scheme in ``func`` mode. Scan mode only shifts the chains, so the check does not search it. In ``func`` mode test_mode is held at 0, so each reset port reaches only the asynchronous stages of its reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - Scheme
   * - core_rst_n, adc_rst_n, tx_rst_n, presetn
     - ports
     - reset
   * - stream side resets into the core-side reset synchronizers of the FIFO read sides
     - adc_clk, tx_clk
     - reset
   * - FIFO write pointers (Gray)
     - adc_clk, tx_clk
     - synchronizer
   * - FIFO read pointers (Gray)
     - core_clk
     - synchronizer
   * - run_adc, run_tx
     - core_clk
     - synchronizer
   * - writer busy levels
     - adc_clk, tx_clk
     - synchronizer
   * - request and acknowledge toggles of the four handshakes
     - pclk, core_clk
     - synchronizer
   * - CAPTURE_COUNT Gray copy
     - core_clk
     - synchronizer
   * - FIFO entries
     - adc_clk, tx_clk
     - qualified by the synchronized write pointer
   * - CTRL actions, committed settings, debug address, command and data
     - pclk
     - qualified by the synchronized request
   * - debug response and error, status message
     - core_clk
     - qualified by the synchronized request

The core-side pointer and busy synchronizers are also cleared by the read side's reset hold (adc_reset_pending, tx_reset_pending), a core_clk flop that the entries list as a clear. Synthesis merges the top bit of the CAPTURE_COUNT Gray copy with the equal top bit of the binary count, so both are named.

In both modes a path from another clock into a first synchronizer stage, a FIFO entry or held handshake data is bounded to 1 ns with ``set_max_delay -ignore_clock_latency`` and has no hold check. Each synchronizer bound starts only in the clocks that cross into that stage, so the destination reset that clears the stage keeps its ordinary setup and hold checks, and no exception lies inside one clock. The four reset ports are bounded to 2 ns. presetn and core_rst_n also force pready, pslverr and irq without a clock edge. In functional mode they do so through the asynchronous clear of a synchronizer flop, which the analysis does not time, and in scan mode through the synchronizer bypass, bounded to 2 ns from pin to pin. The check judges structure only. Gray coding and the stability of held data follow from the unit designs above, and the testbench runs ``ingest``, ``commit`` and ``resets`` exercise these crossings in simulation.

You can run the check on a placed database before the final one exists. Point ``results`` at a folder (DIR below) that holds links named ``6_final.odb`` to the placed database and ``1_2_yosys.v`` to the synthesized netlist.

.. code-block:: sh

   signoff run signoff/kagera_orx.toml -D results=DIR --only crossings

Size
----

The block is sized by its synthesized cells at GRAM_COLUMNS = 2, which the table gives by unit. You regenerate it with ``make unit-cells`` (``mk/units_size.mk``), and this copy was printed at commit ``ab9bbdc``. The target synthesizes the RTL with the flow's own frontend (read_slang), libraries, ABC script and flop mapping, as ``flow/synth.tcl`` does, but keeps every top-level unit and each Gram column as a module and flattens only below them. It then takes Yosys ``stat`` of each module. Nothing is optimized across a unit boundary, so the total of 117,703 cells lies 3.6% above the 113,627 of the flat synthesis that the flow builds (``make synth`` at commit ``a5ad156``, the netlist of run ``layout_margin``), while the flops agree within 19 (14,414 against 14,395). Read each row as good to a few percent. The first estimates are those of the first plan, with 2,700 cells for each Gram column.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Cells
     - Flops
     - Area (um2)
   * - APB registers, bridge, debug window, sequencer
     - 2,500
     - 8,544
     - 1,519
     - 1,086
   * - Ingest (adc, tx and core sides, FIFOs)
     - 3,000
     - 4,786
     - 1,656
     - 743
   * - Bank read staging and muxes
     - 1,500
     - 5,070
     - 516
     - 677
   * - Zone unfolder
     - 4,000
     - 14,444
     - 1,787
     - 1,909
   * - Aligner
     - 4,000
     - 20,274
     - 1,778
     - 2,540
   * - Phase tracker
     - 4,500
     - 8,337
     - 752
     - 1,026
   * - Basis generator
     - 7,000
     - 19,900
     - 2,216
     - 2,619
   * - Gram columns and array
     - 5,400
     - 13,748
     - 1,414
     - 1,906
   * - Cholesky solver, Gram store
     - 5,000
     - 21,795
     - 2,643
     - 2,737
   * - Coefficient output
     - 300
     - 787
     - 133
     - 97
   * - Top level, unit clock gates, SRAM wrappers
     -
     - 18
     - 0
     - 2
   * - Total
     - 37,200
     - 117,703
     - 14,414
     - 15,342

Each Gram column alone is 5,810 cells (363 flops), against 2,700. Every unit is larger than its first estimate because of widths, lags or parallel products that the datapath needs at one step per cycle:

- Registers and sequencer. The 137 bits of settings are held four times (the registers, the copy that crosses on COMMIT, and the committed and active sets in the core), the debug window moves 128-bit words both ways with a ten-way read mux, and the handshakes and status message add their own registers, 1,519 flops in all.
- Ingest. Two eight-entry FIFOs of 56 and 64 bits hold 960 flops, and the core side packs words in registers of 112 and twice 128 bits.
- Bank read and muxes. Ten 128-bit read buses are reduced to one step of three capture samples and two references, and the port mux selects among ingest, engine and debug for the 128-bit write data and address of each of the ten macros.
- Unfolder. A step carries three ADC samples, so the unit has three 32-bit phase accumulators, three sine and cosine tables, six 14 x 10 mixer products and two twelve-tap lowpass filters on 23-bit samples.
- Aligner. The eight lags run in parallel, each with a complex 8 x 8 product in carry-save form and two 26-bit accumulators, and the peak search adds an abs(I) + abs(Q) metric and a vectoring CORDIC for the phase.
- Phase tracker. The rotator takes four 17 x 11 products with a 256-entry octant table, the detector two 10 x 10 products, the loop has a 35-bit integrator, and the 32-bit streams are delayed to meet the rotator output.
- Basis generator. Each sample takes thirteen 16-bit multiplier arrays (four squares, the cross product of band o, four for x_o^2 x_b* and four for the scaling by both magnitudes) in nine pipeline stages, and the twelve terms are held at three delays.
- Gram columns. Each column selects its two 32-bit operands from the twelve terms and the observation, forms a full complex 16 x 16 product (four real Booth products), resolves it in two 33-bit adders and accumulates it in two 40-bit prefix adders. The array adds the stream registers and the shift and saturation.
- Solver and Gram store. The solver has a 32 x 32 multiplier in three stages, two 80-bit accumulators in three segments each, a 30-step rotation CORDIC and a bit-serial reciprocal root.
- Coefficient output. A two-entry slice holds two 64-bit beats with valid and last, 133 flops.

At four columns the first synthesis gave 137,216 cells (run ``place_gram4``). Every column count therefore lies far above the estimate of about 48,000 placed instances, and GRAM_COLUMNS is 2, the smallest count that the specification accepts. After scan, clock tree, hold and repair buffers, run ``layout_margin`` placed 119,175 standard cells (16,764 um2). The planned size is the measured one. The difference from 48,000 is an open item, and it is neither padded nor cut.

Floorplan
---------

The die is a 1.6:1 rectangle with its long edge south, sized so that standard cells, taps and macros fill 52% of the core at the floorplan. The flat synthesis has 14,859 um2 of standard cells, and the scan swap adds 1,048 um2, so 15,907 um2 of cells stand at the floorplan (``make floorplan`` at commit ``a5ad156``, the netlist of run ``layout_margin``). With about 296 um2 of taps and 14,406 um2 of macros (ten 16.72 x 84 um macros and one 16.72 x 21.6 um macro), 30,609 um2 at 52% needs a core of 58,864 um2, or 306.9 x 191.8 um at 1.6:1. Rounded to 5,683 sites of 0.054 um and 710 rows of 0.27 um, the core is 306.88 x 191.70 um (1.601:1), and a margin of 2.16 um on every side makes the die 311.20 x 196.02 um (61,002 um2). Run ``layout_margin`` measured 51.9% starting utilization on that outline.

The outline was fixed with these numbers at the RTL freeze. The floorplan script takes them as fixed numbers and no longer derives them from the cell area, so a later change of the logic moves the utilization and not the die, and the limits hold the die area with a goal on die_area_um2.

The floorplan follows the data flow from south to north:

- A south strip 16 um tall holds the ADC input registers and FIFO under the ADC pins in the west, the reference registers and FIFO in the middle, and the coefficient output register in the east. The small adc_clk and tx_clk trees stay inside it.
- The macro row stands just above the strip: capture 0 to 3 from the west, then ref_a 0 to 2 and ref_b 0 to 2. All pins of a 256x128 macro are on one long edge, so the macros alternate R180 (pins east) and MX (pins west), starting with R180 and ending with MX. Each pair faces a shared channel of about 14 um, and no pin edge faces the core edge. Ten macros of 16.72 um and five channels of 14 um make a row of 237 um.
- The engine lies north of the row: bank muxes and read staging just above the macros, unfolder and aligner above the capture banks, phase tracker and basis generator above the reference banks, Gram columns across the middle, the Gram macro and solver in the north-east, and APB registers and sequencer at the west edge.

The south pin order is fixed by the neighbouring TX front end's row and is kept in one file, ``flow/south_pins.txt``, which the pin script reads and the floorplan check holds. APB is on the west edge. core_clk, the resets and the test ports are on the north edge.

The power grid has M1 and M2 rails, M5 and M6 straps, M7 straps every 12.5 um, and an M8 and M9 mesh fed by the chip's bumps at a 50 um pitch, with M5 straps over each macro onto its M4 supply pins. The M9 pairs start 2 um inside the west core edge, so that seven pairs span the core and the last one lies within 3 um of the east edge, and M8 runs at 25 um, half the bump pitch. Signals route on M2 to M7. The static drop limit is 3% per rail at SS, with 3 mW for each 256x128 macro and 1 mW for the Gram macro.

Clock trees and scheduled offsets
---------------------------------

core_clk has a trunk of its own from the port to 18 taps, and the tool's tree builder builds the two or three levels below each tap with designed settings (``flow/clock_trunk.tcl``). A root BUFx24 under the port at the middle of the north edge drives an 85 um spine to a centre BUFx16f at the centroid of the tree's sinks, and two levels of four BUFx16f branches lead to 16 taps. The sinks are grouped around the taps so that each group stays compact and holds at most 1.25 times the mean count. The south strip's sinks (252 of the 1,781 tree sinks of the release placement) hang on the centre net through two crossing drivers, each a BUFx16f just north of the macro row above its half of the strip, which drives the 84 um crossing to two taps in the strip. The crossing thus takes the place of a level-1 branch, the strip's sinks pass as many trunk stages as every other sink, and no group reaches across the row. A group that holds sinks beside the row (in a channel or a side margin) and sinks above it hands the first to a tap of their own on the same branch, so that no tap's tree reaches down beside the row. The trunk's buffers are SLVT, and its nets carry double width and double spacing on M6 and M7. Regular insertion is planned at 300 ps at SS (limit 350 ps) and skew at 60 ps within each domain outside scheduled sinks (limit 80 ps). Yosys adds register-level clock gates only for enables of eight flops or more.

The global router applies one layer range to every non-leaf clock net, that is every clock net that ends at no register, gate or macro clock pin, and the block keeps the range that the floorplan set (M4 to M7). With that range the trunk ran mostly on M4 and M5, and M6 to M7 for every non-leaf net overflowed on the leaf balance's delay buffers (run ``trunk_routed``). The trunk's nets are therefore routed alone on M6 and M7 ahead of the full global route and held out of it (``flow/route_rules.tcl``). The global-route stage's own repair then reads the trunk without wire, because the router keeps only the routes of its last call, which is still to be solved before a release run uses it. Leaf clock nets route on the signal layers, mostly M2 and M3. The clock-tree stage estimates non-leaf nets with the M6 and M7 RC, which is right for the trunk and reads the tool's branches, routed mostly on M4 and M5, about 3 ps early per level, and the placement estimate gives every leaf net the signal RC. On the routed database of run ``release_1_0`` the non-leaf nets had 10,096 um of wire (42% on M4, 43% on M5) and the leaf nets 21,749 um (47% on M2, 46% on M3), as ``make clock-layers`` reports.

Offsets are scheduled on two kinds of path, each at most 150 ps, with a value at SS and one at FF, met within 15 ps at both:

- SRAM paths. The 11 macro clock pins are detached before the tree and hung afterwards on taps about 80 ps ahead of the core register mean. The read path (macro, bank mux, long wire, first flop) gains that margin, and the macros' 50 ps input hold is mostly covered.
- Loop paths. Stages of the phase-tracker loop and the register ahead of each 40-bit accumulator get the offsets that placed timing calls for.

The FF value of each offset follows from the SS value, because a tap chain and the register tree it is measured against both slow down from FF to SS. A chain stage is a BUFx12f and its share of M5 to M7 wire. Liberty puts the cell's FF delay at 0.56 to 0.63 of its SS delay over the chain's slews and loads, and the wire's RC does not change with the corner, so a stage scales by about 0.72. The register tree is built from the same buffers and wire and scales alike (391.0 ps at SS and 282.4 ps at FF in run ``layout_margin``). An offset of -80 ps at SS is therefore scheduled at 0.72 x -80 = -58 ps at FF. The macros' write paths set the other bound. A macro input needs 50 ps of hold, and with 10 ps of hold uncertainty a flop-to-macro path holds at FF when its shortest delay is at least 60 ps plus the FF offset, which is 2 ps at -58 ps against 15 ps at the earlier estimate of -45 ps. The schedule is fixed in ``flow/offsets.csv`` at -80 ps at SS and -58 ps at FF, and the chains are built to meet both within 15 ps. It is not refitted to a run. Later runs measured a lower ratio for the register tree than this first estimate (0.661 in run ``closure_release``, 0.666 for the trunk in run ``cts_trunk``), so the chains need a lower ratio than the tree, which the derivation below confirms they can reach with the trunk.

Every scheduled sink arrives within 350 ps, so a late offset is at most 335 ps less the regular insertion, and larger offsets are taken early from taps higher in the tree. Before the tree the offsets are modeled by clock latency in a flow-only script.

Clock gates are placed at the leaves. Before the tree, a gate clocked by another gate's output is merged into one gate on the port clock with the AND of both enables, and every gate is split by location into copies of at most 24 registers, each on the same enable, test enable and clock. The tree builder then sees gates and registers as sinks of one tree, and nothing is built below a gate. A leaf buffer that drives 13 gates or more is split in two by location, and registers more than 50 um from their clock buffer get a buffer of their own, which keeps clock slew under the 60 ps limit at TT. A tree net that runs from above the macro row to leaf buffers in the south strip moves those loads to a repeater at their centre, so that its 84 um crossing carries one pin and not a branching net. Because a gate adds one stage that an ungated register does not have, early leaves get a short chain of delay buffers ahead of their driver after the tree. Each scheduled group has a tap driver of its own, a BUFx12f SLVT that is placed with the trunk before the tree builder and the leaf balance, so that the balance counts its load. The three SRAM groups start from the root's output, about 25 ps after the port, and the correlator reference group from the nearest level-1 net, about 115 ps after it. Each SRAM then has its own chain of repeaters from its group's driver, whose length and last buffer set its offset. The chain keeps at least two stages, so the ECO has a stage ahead of the last one to retune. Its last stage stands beside its sinks, because the last net carries the macro's 25 fF clock pin and a wire delay that does not scale between the corners, and its size is the one with the smallest error at SS and FF among those that hold the sinks' clock slew under 66 ps at SS. The ECO leaves the trunk and the tap drivers alone, and the trunk's inner nets are kept from the tree builder's and the resizer's buffering. After routing, the ECO retunes each chain on the sign-off parasitics. Sizes move a chain at SS and FF nearly alike, so the stages ahead of the last two may also turn SLVT, which scales between the corners more like the register tree, and a chain still more than 10 ps off gets one or two short SLVT stages ahead of its last one.

Placed timing first called for no loop offsets. After the tree, setup closed to within 1 ps by sizing alone (run ``cts_leaf_gates``). The routed design then showed the correlator's product sums as the recurring worst paths (u_aligner.ref_i to product_q_sum, -20.5 ps at sign-off in run ``layout_margin``). Each reference register drives the Booth recoders of all eight lanes, so its output passes a buffer tree of about 240 ps, and the tree clocked it about 50 ps after the product registers. The paths into the reference registers have about 700 ps to spare. The 16 registers of ref_i and ref_q are therefore scheduled 40 ps early at SS (-29 ps at FF, by the same 0.72 ratio) on a chain of their own from the root tap, which the pipeline does not change. A split of the product into two stages would add a cycle to every lane for a path that an offset already closes. On a copy of the placed design the correlator paths gained 8.5 ps at the clock tree (run ``closure_offsets``), and the group landed at -34.3 ps at SS and -39.6 ps at FF. The group keeps its clock gate. Registers within 20 um of the group's median share one copy of the gate at the end of the chain, and a register farther away gets a copy of its own, which would otherwise arrive early on its lighter load (25 ps at SS in run ``layout_1_1``). The copies therefore take the ICG sizes and threshold voltages that bring their registers' mean arrivals together at both corners, at the clock tree (``flow/sram_taps.tcl``) and again on the routed parasitics in the ECO (``flow/eco_clocks.tcl``). The ECO tunes each chain on its worst register at either corner, not on its mean, since the chain's last stage drives every copy and a copy far from it arrives late on a weak stage (19.4 ps at SS in run ``taps_1_1``), and it matches the copies once more after the retune on that same error.

The schedule is kept in ``flow/offsets.csv``, one row for each group with its sinks, the path it serves and its SS and FF values.

The trunk changes the cells on the register side of every offset (SLVT trunk stages, LVT branches), so the schedule was checked against it before the first trunk run. ``scripts/clock_chain_budget.py`` computes the register path and each chain from the kit's SS and FF Liberty at the stages' loads and slews, with the Elmore delay of each net on the RC of its layers (12.2 ohm/um and 0.170 fF/um on M6 and M7, 30.6 ohm/um and 0.169 fF/um for leaf nets on M2 and M3, and 25 fF for a macro clock pin). It puts the register mean at 299.1 ps at SS and 203.6 ps at FF (ratio 0.681), within 2% and 4% of the trunk's clock-tree trial (293.9 and 195.8 ps, run ``cts_trunk``). The results for the rising edge are these:

.. list-table::
   :header-rows: 1

   * - Group and schedule
     - Start
     - Chains within 10 ps at SS and FF
     - Best worst-corner error
   * - SRAM, -80 ps at SS and -58 ps at FF
     - root output, 26.7 ps at SS
     - 43 of 960 (four to seven stages)
     - 1.9 ps
   * - SRAM, -80 ps at SS and -58 ps at FF
     - level-1 net, 118.8 ps at SS
     - none of 480
     - 10.9 ps (late at FF)
   * - Correlator reference, -40 ps at SS and -29 ps at FF
     - level-1 net
     - 38 of 480
     - 4.1 ps
   * - Correlator reference, -40 ps at SS and -29 ps at FF
     - root output
     - 18 of 960
     - 6.2 ps

A level-1 start leaves an SRAM chain one or two stages, so most of its delay lies in the trunk, which scales between the corners like the register path, and the chain cannot come early enough at FF. From the root the chain's own LVT stages and wires set its ratio, and both corners are met with 8 ps to spare. The SRAM groups therefore start at the root and the correlator group at a level-1 net, and the schedule stays at -80/-58 ps and -40/-29 ps.

The loop-path classes were measured at the start of closure on the routed base database of run ``closure_margins``, before its ECO, at SS on the sign-off parasitics (``make loop-slack``). Each row gives the group with the least slack on the paths that end at it, and the slack of the paths that start from it.

.. list-table::
   :header-rows: 1

   * - Class
     - Group
     - Registers
     - Slack in (ps)
     - Slack out (ps)
   * - Correlator sums
     - u_aligner.product_q_sum
     - 128
     - -6.2
     - 89.4
   * - Correlator sums
     - u_aligner.product_i_sum
     - 128
     - -0.3
     - 97.3
   * - Gram accumulators
     - accumulator_q of each column
     - 80
     - -9.8
     - 29.5
   * - Gram accumulators
     - product_q of each column, ahead of the accumulator
     - 112
     - 7.6
     - -9.8
   * - Cholesky accumulators
     - accumulator_real.acc_low
     - 27
     - 6.9
     - 92.6
   * - Phase-tracker loop
     - u_rotator.sum_q
     - 26
     - 10.3
     - 35.7

The correlator sums are served by the early reference registers above, whose input paths have the room. The other three classes miss or hold under 20 ps with room only after them, which calls for a late offset on the capturing group. A late offset adds to the regular insertion, which already stands at a mean of 368 ps at SS against the 350 ps that every scheduled sink must meet, so no late offset is scheduled while that limit is missed. Those classes are left to sizing at the clock tree, global route and ECO, with the 10 ps setup margin.

Insertion budget
~~~~~~~~~~~~~~~~

The 350 ps limit at SS is shared out over the stages from the core_clk pin to a gated register. The core_clk port stays at the middle of the north edge. The tree builder's sinks (leaf gates and ungated registers) have their centroid 4 um east of it, and the middle of their spread lies under it, so a move along the edge gains nothing on the latest sink.

Each delay below is the model of ``scripts/clock_chain_budget.py``: the cell's delay from the kit's SS Liberty (0.63 V, 100 C) at the stage's load and input slew, and the Elmore delay of the net on the RC of its layers (the trunk on M6 and M7, leaf nets on M2 and M3, and the tool's branches, for the model, on M6 and M7 as well).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells and load
     - SS delay
   * - Pin to root
     - port wire, root BUFx24 SLVT driving the 85 um spine
     - 36.6 ps
   * - Centre
     - BUFx16f SLVT to four level-1 buffers over 254 um
     - 50.0 ps
   * - Level 1
     - BUFx16f SLVT to four taps over 122 um
     - 34.7 ps
   * - Tap
     - BUFx16f SLVT to the tool's root over 40 um
     - 25.1 ps
   * - Branch
     - the tool's root BUFx16f and one BUFx12 level, 40 um each
     - 55.8 ps
   * - Leaf buffer
     - BUFx16f to eight clock gates over 40 um
     - 39.4 ps
   * - Clock gate
     - ICGx4 to 24 registers over 45 um
     - 57.5 ps
   * - Register mean
     -
     - 299.1 ps

The latest register lies above the mean by the tree's spread. In run ``cts_trunk`` that was 48.6 ps, of which 23 ps came from 28 registers in the west margin beside u_capture0, whose tap sat in the channel east of that macro while the tool put their leaf buffer in the south strip. With the strip on taps of its own, no tap group reaches below the macro row, and that group's leaf buffer stays beside its registers. The remaining spread is about 25 ps, which puts the latest register near 325 ps at the clock-tree stage.

Sign-off reads the routed wires. The clock-tree stage now estimates non-leaf nets on the layers they are routed on, so the growth that remains comes from the leaf nets, whose routed RC (30.6 ohm/um) lies above the signal estimate (24.3 ohm/um). On a 40 um leaf-buffer net and a 45 um gate net that adds about 6 ps. The trunk is adopted only once a routed trial reads the latest regular register at most 335 ps at SS on the sign-off parasitics, which leaves 15 ps for the ECO and the variation between runs. The clock-tree stage's target follows from the growth that the trial measures.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - core_clk cycle
     - 970 ps less 5% late derate
     - 1,000 ps period less 3% setup uncertainty. A stage holds about 12 to 14 gates of ASAP7 at SS.
   * - 40-bit accumulate
     - one cycle
     - The accumulator stage holds only its adder and register. The product is registered ahead of it.
   * - Phase-tracker loop
     - at most 10 cycles
     - The error of sample j first changes the phase applied to sample j+9.
   * - Hold buffers
     - under 10% of standard-cell area
     - About 1,600 um2 at the 15,907 um2 of cells at the floorplan, shared by short paths, SRAM inputs and scan chains at FF.
   * - SLVT
     - at most 32% of cells, planned at 25%
     - SLVT is kept for the accumulators, the tracker loop and the SRAM read paths.
   * - Utilization
     - 52% at the floorplan
     - Taps, repair, scan and the tree add about 8 to 12 points before routing.

Test
----

Full scan has eight chains, each in one clock domain: five on core_clk and one each on adc_clk, tx_clk and pclk. Synchronizer and reset-synchronizer flops stay out of the chains, and no chain ends on a synchronizer's first stage. Scan flops (SDFH) are swapped in and stitched by location by the project's own script. Unit-level clock gates sit behind the ``orx_clock_gate`` wrapper with scan_en on their test enable. Yosys ties the test enable of the register-level gates it adds low, so the scan script connects the SE pin of every ICG instance to scan_en, and the floorplan and scan check fails on any that it misses.
