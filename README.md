# Kagera-ORX

Kagera-ORX is the dual-band observation analyzer of a multiband base-station transmitter. It captures one observation receiver's undersampled ADC stream (1,474.56 MS/s) and both bands' transmit references, unfolds each band's alias zone to baseband, aligns and phase-tracks the references, accumulates the Gram matrix of twelve third-order basis terms and solves it by a fixed-point Cholesky factorization for twelve DPD coefficients, which leave on a 64-bit valid/ready stream. It is one flat ASAP7 block, `kagera_orx`, with 11 SRAM macros and four asynchronous clocks (core_clk at 1.0 GHz, adc_clk, tx_clk and pclk), and is configured over APB.

![Routed layout](runs/kagera_orx_final.png)

**Status: release 1.1 (commit `56f7eef`), SIGNOFF PASS, not signed off in full.** One `make signoff` from a fresh clone of `56f7eef` with an empty build folder (run `release_1_1`, `runs/release_1_1.rst`, 4 h 48 min at the default threads) built the block to GDS, ECOs included, and read `SIGNOFF PASS kagera_orx: 28 passed` (the lock check, not applicable in the clone's folder, passes on a checkout beside the locked limits) with setup +9.80 ps at SS and hold +4.80 ps at FF; its `rebuilt` check found the views in `views/` built again byte for byte. The project's own checks on that database meet core_clk skew (68.4 ps at SS, 70.4 ps at FF), every scheduled offset (within 12.8 ps of its schedule at SS and FF), hold buffers, SLVT share, outline, scan shift and the reset X check, and miss core_clk insertion (396.4 ps at SS against 350 ps, register mean 349.1 ps), so `make signoff` ends with that failure and the block is not signed off in full. The miss has had six attempts and stays in `signoff/pending` with its best figure and cause, and release 1.1 goes on from this database.

Release 1.1 carries the RTL mends of commit `d72e2db`: an APB transfer is held from the moment presetn or core_rst_n is asserted, and a coef_last beat that transfers at the edge where a core reset or CTRL.ABORT clears the output is counted in CAPTURE_COUNT. Beside those mends, its scan-mode SDC bounds the path from presetn and core_rst_n to pready, pslverr and irq (`48c3433`), the flow holds the deferred core_clk trunk (off by default), and two clock changes separate its layout from release 1.0's (commit `2fd4826`, run `release_1_0`, `runs/release_1_0.rst`): the copies of a scheduled group's clock gate are matched in ICG size and threshold voltage (`2531682`), and the ECO tunes each scheduled chain on its worst register and matches the copies again after the retune (`536c96d`). Release 1.1 is a new layout of its RTL through the flow, not an ECO on release 1.0's database, so no ECO script or metal patch stands outside the flow.

The core_clk trunk, which replaces the top of the core_clk tree, is deferred: it stays in the flow behind `KAGERA_CLOCK_TRUNK=1`, off by default. On the placement of release 1.0 it read 317.5 ps at SS at the clock-tree stage with every offset within 9.3 ps (run `cts_trunk_taps`), and a routed trial without ECO 344.0 ps on the sign-off extraction with skew 58.4 ps and port skew 28.8 ps (run `trunk_routed`), over the 335 ps that the plan asks before adoption; that trunk ran on M4 and M5 instead of M6 and M7.

## Targets and results

Figures come from the run named beside them (records in `runs/`), on its final (ECO) database with the sign-off parasitics unless a row says otherwise. The macros have typical-only Liberty, so timing through them is an estimate. Run `release_1_1` is the clean-checkout `make signoff` of commit `56f7eef`, release 1.1, whose views are in the tree.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 3% uncertainty | met | setup +9.80 ps at SS (u_aligner.ref_i[3] to product_q_sum[1][58]), +163.2 ps at TT, +225.2 ps at FF; hold +4.80 ps at FF, met in both modes at every corner; the threshold-voltage ECO found no path under 3 ps and swapped no cell | `release_1_1`, `56f7eef` |
| adc_clk, tx_clk, pclk | met | met at every corner | `release_1_1`, `56f7eef` |
| Port budgets and skew at port registers | sign-off's port skew limit of 50 ps | core_clk 47.6 ps at FF (45.8 ps at SS), other clocks at most 42.0 ps (release 1.0: core_clk 22.5 ps) | `release_1_1`, `56f7eef` |
| core_clk skew outside scheduled sinks | 80 ps | 68.4 ps at SS, 70.4 ps at FF | `release_1_1` (`make targets`), `56f7eef` |
| adc_clk, tx_clk, pclk skew | 80 ps | at most 61.4 ps at SS and 38.0 ps at FF | `release_1_1` (`make targets`), `56f7eef` |
| Insertion delay | 350 ps | core_clk 396.4 ps at SS (miss), 320.3 ps at TT, 278.5 ps at FF, with the register mean at 349.1 ps at SS; adc_clk, tx_clk and pclk at most 216.0 ps at SS. Release 1.0: 393.6 ps at SS, register mean 357.6 ps. Best routed: 391.0 ps at SS (`layout_margin`); the deferred trunk reached 317.5 ps at the clock-tree stage (`cts_trunk_taps`) and 344.0 ps routed without ECO (`trunk_routed`) | `release_1_1` (`make targets`), `56f7eef` |
| Scheduled offsets (SRAM -80 ps SS / -58 ps FF, correlator reference -40 / -29 ps) | within 15 ps, at most 150 ps | every offset within 12.8 ps at SS and FF (ten banks within 4.5 ps, Gram macro 8.4 ps, correlator group 12.8 ps); table in `doc/offsets.rst` | `release_1_1` (`make targets`, `make offsets-table`), `56f7eef` |
| Hold-buffer area | under 10% of cell area | 3.78% (8,722 buffers, 636.2 um2) | `release_1_1` (`make targets`), `56f7eef` |
| SLVT share | at most 32% of cells | 4.4% (5,306 cells) | `release_1_1` (`make targets`), `56f7eef` |
| Outline | 1.6:1 at 52% starting utilization, die 60,950 to 61,050 um2 | core 306.88 x 191.70 um (1.601), die 311.20 x 196.02 um (61,002 um2, sign-off's goal met), 51.9% at the floorplan | `release_1_1` (`make targets`), `56f7eef` |
| Slew, capacitance, fanout | Liberty limits | met at every corner in both modes; clock slew 50.6 ps | `release_1_1`, `56f7eef` |
| Routing | no signal above M7, DRC clean | base route 0 markers; ECO reroute 0 markers in one attempt; sign-off DRC, routing and LVS pass | `release_1_1`, `56f7eef` |
| Static IR drop | 3% | 2.55% on VDD, 1.57% on VSS at 101.2 mW | `release_1_1`, `56f7eef` |
| Placed instances | about 48,000 | 121,001 standard cells (16,834 um2) and 11 macros; the plan's size table gives each unit's cause | `release_1_1`, `56f7eef` |
| Synthesized cells | at most 144,000 (1.5 x 96,000) | 113,679 | `release_1_1`, `56f7eef` |
| GRAM_COLUMNS | 2 to 6, nearest 48,000 placed | 2 | `runs/place_gram4.rst` |
| Cycles per capture x columns | at most 330,000 | 135,151 x 2 = 270,302 (six columns: 313,386) | bench `test=workload`, `runs/throughput.rst` |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.8% of branches | `make ci` |
| Scan shift, reset X check | every chain, no unknown control output | 8 of 8 chains shift; 754 checks pass; each fails on its bad input | `release_1_1`, `56f7eef` |

The outline is frozen: the floorplan takes a core of 306.88 x 191.70 um and a die of 311.20 x 196.02 um (61,002 um2) as fixed numbers, so an RTL change moves utilization and not the die.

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

This runs two branches side by side, and each line of output is labelled `[function]` or `[flow]`. The function branch runs the connection lint (Verilator with unconnected inputs and undriven signals as errors) and its bad input, `signoff run signoff/kagera_orx.toml --only lock,design,bench,mutants,coverage`, the unit tests against the reference model, and the reset X check and its bad input. The flow branch runs synthesis, the floorplan and global placement (`make place-gp`, which writes `3_3_place_gp.odb` with the scan chains stitched) and then, side by side on that database, the floorplan and scan check with its two bad inputs, the supply and macro check with its two bad inputs, and `signoff run --early`. `.ci/run` installs what is missing, gives the flow 4 threads (`FLOW_CORES`) and the bench and mutants the rest of the machine (`BENCH_CORES`), and calls `make ci`.

Three checks read a global placement differently from a legal one. The keep-out is held by the rows, so no placement row may lie within 1 um of a macro, and the cells inside a halo are counted and marked as skipped, because only detailed placement puts every cell on a row (449 such cells after global placement, none after detailed placement). Utilization is measured after the timing repair of global placement and before the resizer stage, at 51.4% against 51.5% after detailed placement (limit 72%). The supply check first applies the block's own global-connect rules in memory, because the flow connects the 5,930 buffers of global placement only after detailed placement, so a supply pin that the rules miss still fails. The early run judges taps on the cells that lie on a row (107,741 of 108,165). `make check-floorplan` and `make check-placed` still read `3_place.odb` with every check, and read the global placement with `CHECK_PLACEMENT=global`.

A fresh clone of commit `eaeb5b0` passed `.ci/run` in 23.8 minutes with `FLOW_CORES=4 BENCH_CORES=4`, on this machine while other flows ran (load average 11 to 15 on 15 cores), so the time is an upper bound; at commit `2fd4826` it took 22.7 minutes, at `48c3433` 24.8 minutes with `FLOW_CORES=2 BENCH_CORES=5` beside run `layout_1_1`, and a fresh clone of `b717db6` passed it in 23.1 minutes (19:44:31 to 20:07:37) with nothing else on the machine. The flow branch was the longer one, and global placement alone took 13.6 minutes of it. The resizer and detailed placement that CI now leaves out took 2.4 minutes at 4 threads on the same global placement, so most of the gain over the serial CI through detailed placement (about 40 minutes in run `place_gram2_timing`) comes from the two branches.

`make signoff` builds the block from a clean checkout to GDS (`make layout`: synthesis, floorplan, placement, then the clock tree, routing, GDS and ECO stages of `mk/backend.mk`), runs the full `signoff run signoff/kagera_orx.toml --record`, and then the project's own scripts on the final database. The scan shift simulation and the reset X check run beside the sign-off run, each with its bad input; the clock, cell and outline targets run beside it too, on the hand-off's sign-off extraction of the same final database (`make targets`, and `make targets-bad` on its damaged copies, which include the scheduled-offset table's). The base flow repairs with setup, hold, slew and capacitance margins at the clock tree and global route, on wire RC fitted to the sign-off extraction (`flow/rc_signoff.tcl`, written by `make rc-correlation`), and the detailed route fails on any router marker. The ECO stage extracts the routed design's parasitics with the sign-off command (`make eco-parasitics`), repairs clock slew, pulls in the latest core_clk registers while skew is over 70 ps, matches the ICG sizes of the copies of a scheduled group's clock gate, retunes the scheduled clock chains on the worst register of each (sizes of the last two stages, SLVT ahead of them, and up to two added stages for a chain still more than 10 ps off), matches the gate copies again on the retuned chain, repairs slew on the placement estimate, sizes the drivers of signal nets over 300 ps on those parasitics, and repairs setup (sizing only, 12 ps margin) and hold (6 ps margin) with the constraints read again. It then legalizes with a free site beside each new cell and writes the globally routed database (`make eco`). `make eco-route` routes it in a new process. Each attempt first frees the kept nets whose wire ends on a gcell line on one of their pins away from its access points, the cause of the reroute's DRT-1231 stops (`flow/eco_pin_stubs.tcl`, `runs/eco_pin_stubs.rst`); a pin that the router still names without access point has the wires around it freed for the next attempt, up to three, and the stage fails on any marker. `make eco-finish` writes the final database, netlist and GDS as the flow variant `eco`, which is what sign-off reads. Last, `make eco-vt-parasitics eco-vt` extracts that database, moves the cells of paths under 3 ps of setup at SS to a faster threshold voltage (footprints and wires unchanged, hold at FF kept), and writes the final database and GDS again. It swapped 8 cells at `2fd4826` (release 1.0), and none in run `layout_1_1` or in release 1.1, where setup stood at +7.18 and +9.79 ps after the reroute; it stays in the flow as the last repair of every layout. The back-end stages run at 12 threads (`BACKEND_CORES`). In the release run (`runs/release_1_1.rst`, a fresh clone with nothing else on the machine) synthesis took 4.6 minutes, floorplan and placement 16.3, the clock tree 20.9, global route 22.8, detailed route 57.5, the final report and GDS 7.7, the ECO with its extraction 23.3, the ECO reroute 34.0 in one attempt, and the ECO's GDS with the threshold-voltage ECO 23.5, so `make layout` took 3 h 30 min. The hand-off then took 15.6 minutes and the sign-off run 61.6, with the own checks beside it, so one `make signoff` took 4 h 48 min.

`make handoff` writes the hand-off views of the final database into `build/handoff/`: GDS, the netlist with and without supply pins, the abstract LEF, Liberty models at SS, TT and FF in the functional mode (each corner in an OpenROAD session of its own, from the functional SDC without driving cells), SPEF at each corner from sign-off's extraction, and the SDC of both modes. `make handoff-views` copies the LEF and the three Liberty models into `views/`, and sign-off's rebuilt check compares those with the ones just built.

`make loop-slack` reports the SS slack of the loop-path classes on a database and its sign-off parasitics, `make offsets-table` writes the scheduled-offset table (`doc/offsets.rst`), and `make unit-cells` prints the plan's per-unit cell count.

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`, `make check-floorplan`, `make xcheck`, `make scan-sim` (scan shift through the eight chains, about 17 minutes), `make units`, `make bench`, `make throughput`.

## Verification

The top-level testbench (`tb/kagera_orx_tb.sv`, twelve runs, described in `doc/verification.rst`) was written from the specification and checks the engine's results bit for bit against the reference model. All twelve runs pass on the RTL, coverage reaches 99.7% of lines and 98.8% of branches, and the sign-off mutant check passes its bars (29 of 30 and 20 of 20 caught at `df45347`, the survivor changing no output). All 24 gate-level runs pass on both netlists of release 1.1 (run `release_1_1`). Each engine unit also has a unit test against its model under `tests/unit/`. The reset X check (`make xcheck`) and the scan shift simulation through all eight chains (`make scan-sim`) pass on the final database of release 1.1 (run `release_1_1`: 754 checks, 8 of 8 chains), and each fails on its bad input. The clock, cell and outline target check (`make targets`) and the offset table fail on their damaged copies as they must (`make targets-bad`, run `release_1_1`).

## Open items

Every open item stands in `signoff/pending` with its figure. Sign-off has no open check on release 1.1; the rows left are the project's own. core_clk insertion is 396.4 ps at SS against 350 ps, with the register mean at 349.1 ps, so it is the tree as a whole and not one branch; the six attempts and their best figures are in the pending row, and it is the reason the block is not signed off in full. The placed size stays about 2.5 times the estimate of 48,000 instances, for the reasons in the plan's size table. One mutant survivor changes no output. The ECO reroute's DRT-1231 stops of earlier runs are fixed (`runs/eco_pin_stubs.rst`), and the release runs of releases 1.0 and 1.1 rerouted in one attempt.
