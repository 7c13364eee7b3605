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

The pictures (run 021, the release run of 1.3) show the routed
block: on the left its placement density, with the two macro columns (bank A
west, bank B east, R and C0 above the central band, C1 and S below it) and
the logic in the band and the middle channel; on the right the macros in
blue, the cells in green, the 37 clock gates as red dots with their gated
clock nets in yellow, the 66 spare-cell clusters as yellow squares and the
revision cells as a cyan R at the west end of the band. They are drawn by
`make picture` and `make picture-gates`.

## Targets and results

Release 1.3 is signed off by run 021 (`runs/021-release.rst`): a plain
fresh clone of commit 5d0d922 into an empty build folder, with the README's
`make signoff` at its pinned thread counts and nothing pulled in. Release
1.2's figures are from run 017 (`runs/017-release.rst`).

| target | specification | run 021 (release 1.3) | run 017 (release 1.2) | status |
|---|---|---|---|---|
| compute clock, setup at slow corner with 5% OCV | 120 MHz, slack >= 0 | +0.235 ns | +0.259 ns | met |
| hold, every corner and mode | slack >= 0 | +0.046 ns (fast) | +0.047 ns (fast) | met |
| routed setup slack, `stall` group | >= 0 at slow | +2.019 ns, 32 endpoints (`checks/path_groups`) | +0.296 ns | met |
| routed setup slack, `broadcast` group | >= 0 at slow | +4.518 ns, 144 endpoints | +4.112 ns | met |
| routed setup slack, `macro_pins` group | >= 0 at slow | +2.019 ns, 608 endpoints | +1.082 ns | met |
| clock-gate enables, `clock_gating` group | >= 0, both corners | setup +0.540 / +2.537 ns, hold +0.594 / +0.256 ns, 37 gates | setup +0.296 / +2.642 ns, hold +0.681 / +0.255 ns | met |
| strip period (`bench_strip_cycles`) | under 4,400 cycles, design target 4,350 | 4,321 | 4,321 | met |
| stall run (`bench_stall_run_cycles`) | under 50,000 cycles, bit-exact | 43,512, bit-exact | 43,512 | met |
| cells | 31,000 planned, 62,000 ceiling | 30,715 after synthesis | 30,633 | met |
| outline | 1.6:1, long edges north and south | 1,962.24 x 1,226.40 um, frozen | same | met |
| static IR drop | 3% per rail | 0.302% VDD, 0.153% VSS | 0.148% VDD, 0.119% VSS | met |
| slew and capacitance | Liberty limits | 0 pins over | 0 pins over | met |
| clock slew | 150 ps | 68.0 ps at typical | 96.7 ps | met |
| port-register skew | 0.5 ns | 0.207 ns at slow | 0.378 ns | met |
| DRC | no marker | 0 markers | 0 markers | met |
| LVS | clean | clean | clean | met |
| power (typical corner, workload), goal | at most 50 mW | 43.05 mW (estimate) | 41.28 mW (estimate) | met |
| spare cells | 1 to 2% of the cells, every cell within 150 um of a cluster | 726 cells in 66 clusters, 1.79%, worst 141.1 um | none | met |
| decaps | in the free sites before detailed routing | 14,317 decap_8 and 4,808 decap_4, 594 pF, 63.3% of the free sites | none | met |
| revision field | ID bits 3:0 from tie cells, each abutting a partner | 4 of 4, ID 0x5CE1 | constant ID | met |
| release run | plain fresh clone of one commit, SIGNOFF PASS | SIGNOFF PASS, 5d0d922, 3 h 38 min | SIGNOFF PASS, ECO fix pulled in (see Status) | met |

## Status

Release 1.3 readies the base layers for a metal-only ECO. Its RTL takes
ID bits 3:0, the revision, from four tie cells, each abutting an unused cell
of the other value (proved equal to the old ring unit by `make
ring-revision-equiv`). Placement adds 66 clusters of 11 spare cells within
150 um of every cell, and the ECO gives the spare flip-flops that the tree
builder hung on branch nets a leaf buffer each. Routing places decaps in the
free sites, and each ECO round takes them out and puts them back. The stall
distribution sees through the global placer's buffers, which in 1.2 hid a
1.26 mm net from it, and placement runs at a density of 0.65, at which the
global route has no overflow.

Release 1.3 is signed off by run 021, a plain fresh clone of 5d0d922 beside
the locked files: `SIGNOFF PASS sce: 30 passed; not applicable: frozen,
levels, faults, record`, with `lock` and `rebuilt` passing and every own
check passing. Its global route has no overflow and its detailed route no
violation, and every database of the run equals that of the candidate
build, run 020 (`runs/020-eco-base-candidate.rst`), whose record traces the
clock-slew fix of the spare flip-flops and the margins. `runs/signoff.csv`
is recorded from run 021, and `signoff run signoff/sce.toml --release` on
the same build gives `SIGNOFF PASS sce: 31 passed; not applicable: frozen,
levels, faults`, with `record` passing. Release 1.3 is tagged `v1.3` at the
commit that records it. Under Verilator 5.032 the bench fails on a
simulator fault, now traced (see Tools).

The previous release, 1.2, is signed off by run 017: `SIGNOFF PASS sce: 30 passed; not
applicable: frozen, levels, faults, record`, with every own check passing
(commit d1fd55f's flow and models). Clock gating by load enable (37 gates in
place of 14, see the specification's Clock gating section) takes the
workload's power from 62.62 to 41.28 mW, under the 50 mW goal, with the
bench bit-exact and unchanged. `signoff/pending` is empty.

`signoff run signoff/sce.toml --release` on the same build gives `SIGNOFF
PASS sce: 31 passed; not applicable: frozen, levels, faults`. Release 1.2 is
tagged `v1.2` at the commit that records it.

Release 1.2's release run is not the plain fresh clone of one commit that
a release asks for: the ECO fix was pulled into the clone before its ECO
stage, and a plain fresh clone of f26a58c was started and stopped in its
ECO for lack of time. The stages before the ECO gave the same database in
three fresh clones, which is the ground for taking run 017 as the release
build.

Before it, the signed-off release is 1.1 (commit d702dea, run 011, SIGNOFF
PASS, 62.62 mW); release 1.0 (88ed98d, run 010) was not signed off.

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
| `make ring-revision-equiv` | formal equivalence of the ring unit with its ID from a constant or from the revision tie cells, and a broken copy that must fail (`sby`, `yices`) |
| `make spare-reach` | the spare-cluster reach line of `checks/floorplan_targets`, seen to fail on a copy of the final database without cluster `spare_0` |
| `make spare-clock` | the spare flip-flops' leaf-clock line of `checks/floorplan_targets`, seen to fail on a copy of the final database with `spare_30_flop` on a branch net |
| `make nba-order` | the nonblocking-assignment order that Verilator 5.032 gets wrong, under each Verilator in `VERILATORS` (default: the one on `PATH`) |
| `make decap-capacitance` | capacitance of sg13g2_decap_4 and sg13g2_decap_8 from the kit's netlist and typical models (ngspice) |
| `make dma-head-equiv` | formal equivalence of the DMA unit with its drain buffer head selected by the read pointer or by the one-hot select (`sby`, `yices`) |
| `make picture`, `make picture-gates` | the two pictures in `runs/` from the routed database |

The thread count is pinned for repeatable runs: the release was built with
`make signoff THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4 VIEW_THREADS=4
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`. The thread counts are part of each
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
