# Kagera-ORX

Kagera-ORX is the dual-band observation analyzer of a multiband base-station transmitter. It captures one observation receiver's undersampled ADC stream (1,474.56 MS/s) and both bands' transmit references, unfolds each band's alias zone to baseband, aligns and phase-tracks the references, accumulates the Gram matrix of twelve third-order basis terms and solves it by a fixed-point Cholesky factorization for twelve DPD coefficients, which leave on a 64-bit valid/ready stream. It is one flat ASAP7 block, `kagera_orx`, with 11 SRAM macros and four asynchronous clocks (core_clk at 1.0 GHz, adc_clk, tx_clk and pclk), and is configured over APB.

![Routed layout](runs/kagera_orx_final.png)

**Status: not signed off.** One uninterrupted `make signoff` from a clean checkout (run `layout_eco`, commit `98bd262`, record in `runs/layout_eco.rst`) built the GDS, ran the ECO stage, the full sign-off run in both modes and the own scripts. Gate-level simulation, IR drop (1.40%), clock slew, DRC, LVS, routing and hold pass; setup misses by 22.1 ps on 40 endpoints and 48 pins exceed the slew limit after the ECO reroute; core_clk insertion (396.1 ps) and two SRAM offsets (17.0 and 21.3 ps) miss their targets. The tables below still quote run `layout_first` where not updated; `runs/layout_eco.rst` and `signoff/pending` hold the current figures.

## Targets and results

Figures come from the run named beside them (records in `runs/`). The macros have typical-only Liberty, so timing through them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 3% uncertainty | met | setup -52 ps on 24 of 30,874 endpoints, hold -15 ps on 9 (both modes, sign-off parasitics) | `runs/layout_first.rst` |
| adc_clk, tx_clk, pclk | met | met at every corner | `runs/layout_first.rst` |
| core_clk skew outside scheduled sinks | 80 ps | 74.8 ps at SS, 57.4 ps at FF | `runs/layout_first.rst` (`make targets`) |
| adc_clk, tx_clk, pclk skew | 80 ps | 53.4, 52.7, 60.6 ps at SS | `runs/layout_first.rst` |
| Insertion delay | 350 ps | core_clk 401 ps at SS (miss); others at most 238 ps | `runs/layout_first.rst` |
| SRAM offsets, -80 ps at SS and -45 ps at FF | within 15 ps | 9 of 11 (u_ref_a1 16.4 ps, Gram macro 20.4 ps off) | `runs/layout_first.rst` |
| Hold-buffer area | under 10% of cell area | 2.26% (5,179 buffers) | `runs/layout_first.rst` |
| SLVT share | at most 32% of cells | 5.1% | `runs/layout_first.rst` |
| Outline | 1.6:1 at 52% starting utilization | core 307.26 x 191.97 um (1.601), die 311.58 x 196.29 um (61,160 um2), 51.9% | `runs/layout_first.rst` |
| Routing | no signal above M7, DRC clean | M2 to M7, 0 router violations, DRC and LVS checks pass | `runs/layout_first.rst` |
| Static IR drop | 3% | 6.1% on VSS, 5.2% on VDD at the Gram macro | `runs/layout_first.rst` |
| Placed instances | about 48,000 | about 118,300 standard cells (16,689 um2) and 11 macros | `runs/layout_first.rst` |
| Synthesized cells | at most 144,000 (1.5 x 96,000) | 114,464 | `runs/layout_first.rst` |
| GRAM_COLUMNS | 2 to 6, nearest 48,000 placed | 2 | `runs/place_gram4.rst` |
| Cycles per capture x columns | at most 330,000 | 135,151 x 2 = 270,302 (six columns: 313,386) | bench `test=workload`, `runs/throughput.rst` |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.8% of branches | `make ci` |

The outline for the freeze, from the measured synthesized area at 52% starting utilization and 1.6:1, is a core of 307.26 x 191.97 um and a die of 311.58 x 196.29 um (61,160 um2), measured on the floorplan of run `layout_first`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kagera_orx.sv` |
| `tb/` | top-level testbench and the project's model of the fakeram7_128x64 macro |
| `model/` | bit-exact Python reference model (`model/kagera/`) and the case generator |
| `tests/` | unit tests of each engine unit against the model, generated cases, reset and scan checks |
| `constraints/` | SDC for the `func` and `scan` modes |
| `flow/` | ORFS configuration, synthesis, floorplan, pins, power grid, scan and clock-tree scripts |
| `scripts/` | the project's own checks (floorplan and scan, supplies and macros, reset X check, scan shift simulation, clock, cell and outline targets) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, verification and checks |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. The ASAP7 kit is used from its installed place and none of its files is copied here.

## Test command

```
make ci
```

This runs the connection lint (Verilator with unconnected inputs and undriven signals as errors) and its bad input, `signoff run signoff/kagera_orx.toml --only lock,design,bench,mutants,coverage`, the unit tests against the reference model, the reset X check and its bad input, synthesis and the flow through detailed placement, the floorplan and scan check with its two bad inputs, the supply and macro check with its two bad inputs, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and calls it.

`make signoff` builds the block from a clean checkout to GDS (`make layout`: synthesis, floorplan, placement, then the clock tree, routing, GDS and ECO stages of `mk/backend.mk`), runs the full `signoff run signoff/kagera_orx.toml --record`, and then the project's own scripts on the final database: the clock, cell and outline targets with the sign-off run's parasitics (`make targets`, and `make targets-bad` on three damaged copies), the scan shift simulation and its bad input, and the reset X check on the final netlist and on its bad input. The ECO stage extracts the routed design's parasitics with the sign-off command (`make eco-parasitics`), repairs slew, setup and hold on them and reroutes the changed nets (`make eco`), and writes the final database, netlist and GDS as the flow variant `eco` (`make eco-finish`), which is what sign-off reads. The whole run takes about four hours on 8 to 12 threads.

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`, `make check-floorplan`, `make xcheck`, `make scan-sim` (scan shift through the eight chains, about 12 minutes), `make units`, `make bench`, `make throughput`.

## Verification

The top-level testbench (`tb/kagera_orx_tb.sv`, twelve runs, described in `doc/verification.rst`) was written from the specification and checks the engine's results bit for bit against the reference model. All twelve runs pass on the RTL, coverage reaches 99.7% of lines and 98.8% of branches, and the sign-off mutant check passes its bars (29 of 30 and 20 of 20 caught, the survivor changing no output). Six runs fail at gate level (see Open items). Each engine unit also has a unit test against its model under `tests/unit/`. The reset X check (`make xcheck`) and the scan shift simulation through all eight chains (`make scan-sim`) pass on the final database of run `layout_first`, and each fails on its bad input. The clock, cell and outline target check (`make targets`) fails on its three damaged copies as it must.

## Open items

Every open item stands in `signoff/pending` with its figure from run `layout_eco`: setup (-22.1 ps, 40 endpoints, from the ECO's zero setup margin and large reroute), slew (48 pins) and one capacitance miss after the ECO reroute, placed size (119,098 cells against about 48,000), core_clk insertion (396.1 ps against 350 after three attempts), two SRAM offsets (u_ref_a0 17.0 ps, Gram macro 21.3 ps), `make targets-bad` not run in that run, and two mutant survivors within the bars. The gate-level failures of run `layout_first` came from an RTL fault (the Gram adders' carry inputs left open), fixed at `98bd262` and now caught by `make lint` and the Gram unit test from random starts. The bench runs take 35.6 s (run `layout_eco`).

The outline for the freeze from run `layout_eco` is a core of 306.88 x 191.70 um and a die of 311.20 x 196.02 um (61,002 um2) at 51.9% starting utilization and 1.601:1.
