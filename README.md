# SCE spatial-compounding engine

`sce` is the motion-compensated spatial-compounding engine of a point-of-care
ultrasound processor, built as one flat hard block on IHP SG13G2 at 120 MHz.
It stages each steered subframe strip (8 beams by 512 depth samples),
registers it to the running compound in blocks of 8 by 16 samples with nine
correlator lanes and an exact normalized-correlation selector, shifts it by
the chosen displacement, adds it to the compound while retiring the same
angle's strip from five subframes back, and divides by the coverage count for
the scan converter. Eight RM_IHPSG13_1P_512x64_c2_bm_bist macros form two
ping-pong banks, which the memory fabric loads and drains while the engine
works on the other bank.

![routed block](runs/layout.png)

The picture shows the routed block's placement density: the two macro
columns (bank A west, bank B east, R and C0 above the central band, C1 and S
below it) and the logic in the band and the middle channel. It is drawn by
`make picture`.

## Targets and results

Figures are from run 006 (layout from commit 81c6730, sign-off with
`signoff run signoff/sce.toml --record`), unless another run is named.

| target | specification | measured | status |
|---|---|---|---|
| compute clock, setup at slow corner with 5% OCV | 120 MHz, slack >= 0 | -1.266 ns, 71 of 11,783 endpoints | open |
| hold, every corner and mode | slack >= 0 | -0.061 ns slow, -0.060 ns fast, scan links | open |
| routed setup slack, `stall` group | >= 0 at slow | -0.841 ns (`checks/path_groups`) | open |
| routed setup slack, `broadcast` group | >= 0 at slow | +4.716 ns | met |
| strip period (`bench_strip_cycles`) | under 4,400 cycles, design target 4,350 | 4,321 | met |
| stall run (`bench_stall_run_cycles`) | under 50,000 cycles, bit-exact | 43,943, bit-exact | met |
| cells | 31,000 planned, 62,000 ceiling | 30,695 at sign-off, 32,172 after synthesis | met |
| utilization at start | 54% outside the macros | 54.0% | met |
| outline | 1.6:1, long edges north and south | 1,962.24 x 1,232.28 um (2,418,029 um2) | met |
| static IR drop | 3% per rail | 0.25% VDD, 0.20% VSS | met |
| slew and capacitance | Liberty limits | 176 pins over on slew, 100 on capacitance, slow corner | open |
| port-register skew | 0.5 ns | 0.525 ns at slow | open |
| DRC | no marker | 1 marker (M2.b) | open |
| LVS | clean | clean | met |
| power (typical corner, workload) | | 60.7 mW | |

## Status

The block is **not signed off**. The last full sign-off (run 006) gives
SIGNOFF FAIL on electrical, slack, clocks and one DRC marker, each listed
with its figure in `signoff/pending`, and on a crossing entry that has since
been removed (crossings then passed on the same layout). Every functional check passes: the bench on RTL and on
both netlists, coverage, mutants, equivalence, crossings, LVS, routing and
IR drop. The misses come from long nets across the macro columns, whose
placement buffers were sized on estimates that routing does not bear out.
The next step is an ECO round on the routed database with extracted
parasitics.

The RTL is frozen at commit 76478b1 (see the specification).

## Tools

The project needs the `signoff` command, which judges every check and is the
only sign-off, together with Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

| target | result |
|---|---|
| `make test` | model tests, and sign-off's lock, design, bench, mutants and coverage |
| `make place` | synthesis, floorplan, power grid and placement in `build/sce/` |
| `make finish` | scan, clock tree, routing, the ECO round on extracted parasitics, fill and GDS |
| `make views` | GDS, LEF, netlists, and SPEF, Liberty and standalone SDC at both corners in `build/sce/views/` |
| `make signoff` | the whole flow to the views, the full sign-off run and the own checks |
| `make update-models` | copies the built Liberty models to `views/`, where sign-off compares them with each build |

The thread count is pinned for repeatable runs: the release was built with
`make signoff THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4 VIEW_THREADS=4
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`.

`checks/` holds the checks that sign-off does not make: a scan shift through
every chain, a four-state reset simulation, the floorplan and scan targets,
routed slack by path group with the arrival at every stall endpoint, and the
hand-off views (standalone SDC, Liberty models against the block's own
timing, LEF abstract).

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, weight-table check, case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration and open items |
| `views/` | the Liberty models at both corners, as built by `make views` |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run records, the run table and the layout picture |
