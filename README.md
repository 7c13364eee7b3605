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

The picture (run 010) shows the routed block's placement density: the two macro
columns (bank A west, bank B east, R and C0 above the central band, C1 and S
below it) and the logic in the band and the middle channel. It is drawn by
`make picture`.

## Targets and results

Figures are from run 010, the release run (`make signoff` from a fresh clone
of commit 09c56f7, with the ECO change of 7389bc4), unless another run is
named. See `runs/010-release.rst`.

| target | specification | measured | status |
|---|---|---|---|
| compute clock, setup at slow corner with 5% OCV | 120 MHz, slack >= 0 | -0.979 ns, 24 of 12,329 endpoints | open |
| hold, every corner and mode | slack >= 0 | +0.0075 ns | met |
| routed setup slack, `stall` group | >= 0 at slow | -0.640 ns (`checks/path_groups`) | open |
| routed setup slack, `broadcast` group | >= 0 at slow | +4.611 ns | met |
| strip period (`bench_strip_cycles`) | under 4,400 cycles, design target 4,350 | 4,321 | met |
| stall run (`bench_stall_run_cycles`) | under 50,000 cycles, bit-exact | 43,512, bit-exact | met |
| cells | 31,000 planned, 62,000 ceiling | 32,651 after synthesis | met |
| outline | 1.6:1, long edges north and south | 1,962.24 x 1,226.40 um (2,406,491 um2), frozen | met |
| static IR drop | 3% per rail | 0.26% VDD, 0.18% VSS | met |
| slew and capacitance | Liberty limits | 27 pins over on slew, 16 on capacitance, slow corner | open |
| port-register skew | 0.5 ns | 0.589 ns at slow | open |
| DRC | no marker | 0 markers | met |
| LVS | clean | clean | met |
| power (typical corner, workload) | | 63.16 mW (estimate) | |

## Status

The block is **not signed off**. Release 1.0 is the commit that carries this README
(tagged `v1.0` where tags land), with the layout of run 010. Its sign-off
gives SIGNOFF FAIL: setup at slow, slew and capacitance of a few long nets,
port skew, and the Liberty-model comparison (`rebuilt`, whose committed
models were replaced after the run), each listed in `signoff/pending` with
its figure and cause. The routed database met setup on its own extraction
(+0.111 ns) before the ECO round, and the ECO's full reroute lost it again.
Every functional check passes: bench on RTL and both netlists, coverage,
mutants, equivalence, crossings, LVS, DRC, routing, antennas and IR drop.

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
