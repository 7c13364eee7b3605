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

![routed block](runs/layout.png) ![clock gates](runs/layout_gates.png)

The pictures (run 022) show the routed
block: on the left its placement density, with the two macro columns (bank A
west, bank B east, R and C0 above the central band, C1 and S below it) and
the logic in the band and the middle channel; on the right the macros in
blue, the cells in green, the 37 clock gates as red dots with their gated
clock nets in yellow, the 66 spare-cell clusters as yellow squares and the
revision cells as a cyan R at the west end of the band. They are drawn by
`make picture` and `make picture-gates`.

## Targets and results

The current build is run 022 (`runs/022-rtl-fixes.rst`), built in this
checkout's build folder from commit 24064be with the thread counts given
under Use, and signed off with the models that it wrote, committed in
cc1590f. Release 1.3's figures are from its release run, run 021
(`runs/021-release.rst`).

| target | specification | run 022 | run 021 (release 1.3) | status |
|---|---|---|---|---|
| compute clock, setup at slow corner with 5% OCV | 120 MHz, slack >= 0 | +0.408 ns | +0.235 ns | met |
| hold, every corner and mode | slack >= 0 | +0.018 ns (fast) | +0.046 ns (fast) | met |
| routed setup slack, `stall` group | >= 0 at slow | +1.086 ns, every path from the stall register, 108 endpoints (`checks/path_groups`) | +2.019 ns, gate enables and `A_MEN` only, 32 endpoints | met |
| routed setup slack, `broadcast` group | >= 0 at slow | +3.723 ns, 154 endpoints, lane flags included | +4.518 ns, 144 endpoints | met |
| routed setup slack, `macro_pins` group | >= 0 at slow | +1.086 ns, 608 endpoints | +2.019 ns | met |
| clock-gate enables, `clock_gating` group | >= 0, both corners | setup +1.227 / +2.853 ns, hold +0.663 / +0.266 ns, 37 gates | setup +0.540 / +2.537 ns, hold +0.594 / +0.256 ns | met |
| strip period (`bench_strip_cycles`) | under 4,400 cycles, design target 4,350 | 4,321 | 4,321 | met |
| stall run (`bench_stall_run_cycles`) | under 50,000 cycles, bit-exact | 43,512, bit-exact | 43,512 | met |
| cells | 31,000 planned, 62,000 ceiling | 30,740 after synthesis | 30,715 | met |
| outline | 1.6:1, long edges north and south | 1,962.24 x 1,226.40 um, frozen | same | met |
| static IR drop | 3% per rail | 0.186% VDD, 0.120% VSS | 0.302% VDD, 0.153% VSS | met |
| slew and capacitance | Liberty limits | 0 pins over | 0 pins over | met |
| clock slew | 150 ps | 121.8 ps at typical | 68.0 ps | met |
| port-register skew | 0.5 ns | 0.472 ns at slow | 0.207 ns | met |
| DRC | no marker | 0 markers | 0 markers | met |
| LVS | clean | clean | clean | met |
| power (typical corner, workload), goal | at most 50 mW | 43.49 mW (estimate) | 43.05 mW (estimate) | met |
| spare cells | 1 to 2% of the cells, every cell within 150 um of a cluster | 726 cells in 66 clusters, 1.79%, worst 139.6 um | 726, 1.79%, worst 141.1 um | met |
| decaps | in the free sites before detailed routing | 14,043 decap_8 and 4,813 decap_4, 584 pF | 14,317 and 4,808, 594 pF | met |
| revision field | ID bits 3:0 from tie cells, each abutting a partner | 4 of 4, ID 0x5CE1 | 4 of 4 | met |
| release run | plain fresh clone of one commit, SIGNOFF PASS | not made for run 022 | SIGNOFF PASS, 5d0d922, 3 h 38 min | open for run 022 |

## Status

Run 022 is signed off: `SIGNOFF PASS sce: 30 passed; not applicable:
frozen, levels, faults, record`, with `lock` (the bench now carrying the two
new cases) and `rebuilt` passing and every own check passing.
`runs/signoff.csv` is recorded from it. Against release 1.3 it carries
three changes:

* `sf_ready` and `ld_ready` count the transfer at the current edge from the
  pins, so once up for a strip or a fill they stay high until its last
  sample or word is taken, however the source paces it.
* After a ring reset the node drops whole every run under way when its
  logic leaves reset, and passes no byte while its logic is in reset, so
  the master retries such a packet (the specification's Clocks and resets
  section gives the edges).
* The `stall` path group holds every path that the stall register starts,
  and `broadcast` also each lane's `first_q` and `last_q`.

With the new netlist, placement at a density of 0.65 left 11 global-route
overflows at the mouths of the middle channel, so the flow now places at
0.63, at which the global route has none. Run 022 is not a release: no
plain fresh clone of one commit has been built from it, so the last release
remains 1.3 (tag `v1.3`, run 021), although `signoff run signoff/sce.toml
--release` on run 022's build passes (`SIGNOFF PASS sce: 31 passed; not
applicable: frozen, levels, faults`). `signoff/pending` is empty.

Earlier releases: 1.3 (commit 1529b2f, run 021, SIGNOFF PASS, tagged
`v1.3`) readied the base layers for a metal-only change: the revision tie
cells, 66 spare clusters and decaps in the free sites. 1.2 (run 017,
tagged `v1.2`) added clock gating by load enable, 62.62 to 41.28 mW; its
release build had an ECO fix pulled into the clone before its ECO stage.
1.1 (commit d702dea, run 011) was signed off; 1.0 (88ed98d, run 010) was
not. Under Verilator 5.032 the bench fails on a simulator fault (see
Tools).

## Tools

The project needs the `signoff` command, which judges every check and is the
only sign-off, together with Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The bench needs Verilator 5.046 (the one first on the machine's `PATH`).
Verilator 5.032, Debian's package, fails 10 of the bench's 12 runs, first at
strip 1 pixel 896: it commits two nonblocking assignments to one element of
an unpacked array (`u_window.right_column`) in the wrong order.
`tests/cases/nba_order/run` shows the fault alone. Icarus Verilog 13.0
compiles neither the RTL nor the bench (see the verification document's
Simulators section).

## Use

The test command, which CI runs:

    make ci

| target | result |
|---|---|
| `make test` | model tests, and sign-off's lock, design, bench, mutants and coverage |
| `make place` | synthesis, floorplan, power grid and placement in `build/sce/` |
| `make finish` | scan, clock tree, routing, the ECO in three rounds on extracted parasitics, fill and GDS |
| `make views` | GDS, LEF, netlists, and SPEF, Liberty and standalone SDC at both corners in `build/sce/views/` |
| `make signoff` | the whole flow to the views, the full sign-off run and the own checks |
| `make update-models` | copies the built Liberty models to `views/`, where sign-off compares them with each build |
| `make duty` | share of the workload's cycles in which each clock gate is open (`flow/enable_duty.py`) |
| `make power-breakdown` | power by cell class and flip-flop power by unit from sign-off's per-instance table |
| `make ring-revision-equiv` | formal equivalence of the ring unit with its ID from a constant or from the revision tie cells, and a broken copy that must fail (`sby`, `yices`); it proves release 1.3's change and takes that unit from commit 1529b2f (`git show`), since the ring has changed since |
| `make spare-reach` | the spare-cluster reach line of `checks/floorplan_targets`, seen to fail on a copy of the final database without cluster `spare_0` |
| `make spare-clock` | the spare flip-flops' leaf-clock line of `checks/floorplan_targets`, seen to fail on a copy of the final database with `spare_30_flop` on a branch net |
| `make nba-order` | the nonblocking-assignment order that Verilator 5.032 gets wrong, under each Verilator in `VERILATORS` (default: the one on `PATH`) |
| `make decap-capacitance` | capacitance of sg13g2_decap_4 and sg13g2_decap_8 from the kit's netlist and typical models (ngspice) |
| `make dma-head-equiv` | formal equivalence of the DMA unit with its drain buffer head selected by the read pointer or by the one-hot select (`sby`, `yices`); it takes the unit from commit 1529b2f, since the load ready has changed since |
| `make picture`, `make picture-gates` | the two pictures in `runs/` from the routed database |

The thread count is pinned for repeatable runs: run 022 was built with
`make signoff THREADS=4 ROUTE_THREADS=8 FINISH_THREADS=4 VIEW_THREADS=4
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record` (release 1.3 with `THREADS=6`). The thread counts are part of each
stage's stamp, so give every make target of a build folder the same counts
(`make update-models` and `make picture` too), or its stages are rebuilt.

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
| `tests/cases/` | generated bench cases, formal equivalence cases, the spare-reach and spare-clock cases and the Verilator 5.032 case |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration and open items |
| `views/` | the Liberty models at both corners, as built by `make views` |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run records, the run table and the layout picture |
