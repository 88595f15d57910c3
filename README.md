# Chukar-BSD

Chukar-BSD is the beamspace channel tracker and 4-layer MMSE detector of one 100 MHz FR2 carrier at
120 kHz spacing. It takes 16 DFT beams per subcarrier, detects four spatial layers over eight selected
beams with a fixed 24-cycle latency, tracks the 16 x 4 channel of each of the 11 six-PRB groups from hard
decisions between DMRS estimates, and rebuilds every group's MMSE filter each symbol. The block is closed
flat on ASAP7 at 800 MHz at the end-of-life grade, with eight SRAM macros.

![Routed layout of full-08 after its second ECO pass: the four 64x256 memories on the north edge face east into channels of their own, and the weight memories on the south edge face west into their lanes' bays (make place-image IMAGE_STAGE=6_final on the ECO database)](doc/layout.png)

**Status: not signed off; release 1.0 not made.** The RTL is that of `runs/function-04.rst`, which mends
a group's offset 63 at the reseed chain's end (bench run `dmrs_close` and the engine's unit bench hold
it). Bench run `cut` now also cuts a DMRS block inside the reseed chain of the block before, at three
points of the chain, which the monitor's hold on a block's first beat must abandon (`runs/function-05.rst`);
these segments have run on the RTL only, not on any netlist. The RTL's layout, `full-09`
(`runs/full-09.rst`), ran from a clean checkout of commit 62b24a2 through the flow and the first ECO, whose result needs the second ECO pass (156 pins over 66 ps of slew after
its threshold-voltage step). That pass routed with no violation, and its threshold-voltage step gave
setup +5.1 ps, hold +1.3 ps and no pin over 66 ps in its own extraction, and hold +2.4 ps after the
finder's 6 swaps. The sign-off
command has not run on `full-09`, so no figure of it is signed off, the gate-level runs of the new test
have not run on its netlists. `views/` holds `full-09`'s views (`make views` on the pass's database,
c9f7842).

The layout figures in the table below are still those of `full-08`, which laid out the RTL of
`function-03` (without the chain-end repair) in the same flow: `make signoff` from a clean checkout of
commit 011fc91 to the flow's routed database, the first ECO from it at 6db964b with the threshold-voltage
swaps of its routed result (8a6b21e), and then the second ECO pass that `make eco` now runs
(`flow/eco_fix.tcl`, at c38d492), with its route, its threshold-voltage step, the views (668fbaf), the
sign-off command and the project's scripts (`runs/full-08.rst`). So it is not one uninterrupted `make
signoff` of one commit. Its sign-off at 668fbaf ended in **SIGNOFF FAIL**, on one item: the pending row
of the setup miss that the second pass mended still stood (since removed). Every setup and hold item
passes at SS, TT and FF in both modes (setup +0.4 ps, hold +5.7 ps). One pin exceeds the 70 ps slew
limit at SS, `_226103_/A2` at 71.4 ps, listed in `signoff/pending`. With the row removed, `signoff run
--only slack,electrical` at c34a7b7 on the same database gave slack 36 of 36 and electrical open on its
row (SIGNOFF PARTIAL, as any `--only` run). The static drop is within the block's 1% share of the 3%
limit: 0.78% on VDD and 0.69% on VSS (estimates with the typical-only SRAM views). LVS, DRC, routing,
grid, macros, equivalence, the bench, coverage, mutants, all gate-level runs (each with a detection
latency of 24 cycles) and `rebuilt` pass. The project's own clock net slew check still misses after
three attempts: 17 clock net pins over 45 ps at SS, worst 62.5 ps, all on the top nets below the clock
port; sign-off's electrical check cannot bind the SDC's clock-path limit in OpenSTA (a `tool:` row,
tried again with the installed OpenSTA 3.1.0 in this run's session: unchanged). The project's other
scripts pass (`make report-physical` 10 of 11: trunk-layer share 92.3%, insertion delay 343.2 ps, skew
70.0 ps, hold buffers 2.2%, SLVT 10.1%, utilization 61.3%; `make scan-shift`: 12 of 12 chains). `full-07`
reached SIGNOFF OPEN with the drop goal open; `full-05` reached SIGNOFF PASS on the frozen RTL on a
database built stage by stage, never from a clean checkout.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Detection latency, every subcarrier of every run | 24 cycles, constant | 24, spread 0 | `function-05`, RTL, e2fd6d8 |
| Subcarrier interval, sustained | 8 cycles | 8 | `function-05`, run `workload`, e2fd6d8 |
| Group update after its last tracked decision | at most 384 cycles | 318, also after 80 one-subcarrier and 320 one-beat symbols | `function-05`, RTL, e2fd6d8 |
| Mutants caught, all and control | 85% and 70% | 90% and 90% | `function-05`, e2fd6d8 |
| Bench coverage, lines and branches | 90% | 98.7% and 97.2% | `function-05`, e2fd6d8 |
| Instances | about 150,000 (corrected at RTL freeze) | 158,926 after synthesis, 202,880 routed after the second ECO pass (taps and fill left out) | `full-08`, sign-off 668fbaf |
| Die area | 56,900 to 57,500 um2 | 57,481 um2, fixed | `place-05` |
| Utilization at the floorplan | 52% | 52.1% (56.3% after placement) | `place-05` |
| Core clock at SS, 0.63 V, 100 C, EOL derates | 1.25 ns | WNS -3.1 ps after placement (estimate at the SRAMs) | `place-05` |
| Core clock on the flow's routed wires, before the ECO | 1.25 ns | WNS -67.0 ps, hold -46.1 ps (the ECO's extraction of the one-iteration route, both corners in one session) | `full-08`, 6db964b |
| Core clock on the ECO's routed wires | 1.25 ns | first ECO: WNS -27.4 ps and hold -2.5 ps after its route, -0.4 ps and +2.0 ps after its threshold-voltage step and 28 swaps; second pass: +0.4 ps and +3.0 ps after its route and threshold-voltage step, no swap left to make (each step's own extraction) | `full-08`, 8a6b21e and c38d492 |
| Clock insertion delay | at most 350 ps | 343.2 ps at SS, routed (registers from 273.2 ps) | `full-08` second pass, 668fbaf |
| Clock skew over every sink, SRAMs included | at most 80 ps | 70.0 ps at SS, 45.2 ps at FF, routed | `full-08` second pass, 668fbaf |
| Hold buffers | below 8% of cell area | 2.2% (7,767), routed | `full-08` second pass, 668fbaf |
| SLVT share | at most 25% | 10.1%, routed | `full-08` second pass, 668fbaf |
| Utilization | at most 70% | 61.3%, routed | `full-08` second pass, 668fbaf |
| Trunk-layer share, wire above the leaves on M6 and M7 | at least 90% | 92.3%, routed | `full-08` second pass, 668fbaf |
| Scan shift through all 12 chains | every chain | 12 of 12 on the routed netlist | `full-08` second pass, 668fbaf |
| Detailed route | no violation | the second ECO pass's route from the guides, the final one: none, in 42 min 42 s (peak 47.8 GB); the first ECO's: none after iteration 5, 40 min 21 s; the flow's route before them stops after iteration 0 (17 min) | `full-08`, 6db964b and c38d492 |
| Static IR drop per rail, the block's share | at most 1% (7 mV) of the 3% limit | 0.78% VDD (5.49 mV), 0.69% VSS (4.80 mV) (SRAMs at 2 mW, an estimate); `full-07`: 0.90% and 1.43% | `full-08` second pass, sign-off 668fbaf |
| Setup and hold, sign-off, both modes, SS, TT and FF | no miss | none: setup +0.4 ps at SS in `func`, hold +5.7 ps at FF (before the second pass: setup -0.4 ps on one endpoint) | `full-08` second pass, sign-off 668fbaf |
| Routing rules, opens, shorts | none | none | `full-08` second pass, sign-off 668fbaf |
| LVS (traced: opens and shorts) and memory supplies | no miss | pass | `full-08` second pass, sign-off 668fbaf |
| DRC | no rule beyond a stock block's | pass | `full-08` second pass, sign-off 668fbaf |
| Slew at SS, data and clock pins (sign-off) | at most 70 ps | **missed**: 1 pin over at SS, `_226103_/A2` at 71.4 ps, none at TT and FF (before the second pass: 19 pins, worst 83.7 ps) | `full-08` second pass, sign-off 668fbaf |
| Clock net slew at SS, every pin (`make report-physical`) | at most 45 ps | **missed** after three attempts: 17 of 27,643 pins over, worst 62.5 ps at `clkbuf_3_3_0_clock_port_net_split0_split0/A`, all on the top nets below the clock port (before the second pass: 15 pins, 83.7 ps) | `full-08` second pass, 668fbaf |
| Register clock pin slew at TT (sign-off) | at most 45 ps | none over | `full-08` second pass, sign-off 668fbaf |
| Detection latency on the routed netlist, every gate-level run | 24 cycles | 24 in every run, on the synthesized and the final netlist (24 of 24 items) | `full-08` second pass, sign-off 668fbaf |
| Whole sign-off run, both modes, every corner | SIGNOFF PASS | **SIGNOFF FAIL**: 27 checks pass; slack fails only on the stale pending row of the mended setup miss (now removed; slack 36 of 36 in `--only slack,electrical` at c34a7b7); electrical open on its pending row (one pin at 71.4 ps); the drop goal passes | `full-08` second pass, sign-off 668fbaf |

Every figure names its run in `runs/README.rst`, where the commit of each run is recorded.

## Using the repository

You need the installed tools of this machine: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, and Python 3 with pytest and NumPy.

The test command is

    make test

which runs the port and driver lint, the model tests, the guide connectivity test of the ECO's trunk-layer
step and the violator report parser and pin lookup of its slew step (`make test-flow`), the four-state reset check in
Icarus and every run of the top-level bench on the RTL. Other targets:

| Target | What it does |
|---|---|
| `make cases` | Regenerates the bench stimulus and expected outputs from the reference model |
| `make unit` | Runs the unit benches against their references |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | Runs the flow up to that stage, restarting from the last saved database whose inputs are unchanged |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make report-physical` | Reports clock skew and insertion delay over every sink, trunk-layer share, clock wire by layer, SLVT share, hold-buffer area, utilization and the slew at every clock net pin at SS against 45 ps (`PHYSICAL_STAGE=4_cts` for the clock tree database) |
| `make scan-shift` | Shifts a pattern through every scan chain of the final netlist in Verilator |
| `make scan-shift-bad` | Runs the scan shift check on damaged copies, each of which must fail |
| `make signoff-ci` | Runs sign-off's function checks (lock, design, bench) |
| `make eco` | Splits the clock nets with load pins over 40 ps at SS by copying their drivers (up to four passes, the top of each tree left alone), upsizes a clock gate that drives one slow load to ICGx8DC and a memory's own clock driver over 40 ps to BUFx16f, repairs slew, setup and hold on the routed database (its own extraction, with via resistances, over placement estimates for the nets it changes), resizes the driver of or buffers each data net still over its slew target on the routed wires (`flow/eco_slew.tcl`), rebuilds the repeaters of the scan_out ports, adds the pclk port buffer, gives every net a guide and the clock nets above the leaves guides on M6 and M7, routes every net again from its guides and runs `make eco-vt` (variant `eco`); then runs `make eco-fix` `ECO_FIX_PASSES` times (once unless set; each pass costs a detailed route of the whole die). It redoes only when the flow's routed database, the ECO's scripts or `ECO_FIX_PASSES` change in content (`eco.inputs` in the ECO results); `make eco-run` runs it whatever its inputs |
| `make eco-route` | Runs the ECO's detailed route again from its repaired database (every signal wire destroyed, every net routed from its guides), then `make eco-vt` |
| `make eco-fix` | One more ECO pass on the ECO's latest routed database: times every net as routed with its own extraction, splits the clock nets still over the split limits, moves the driver of a top net with a load pin over 60 ps toward its loads, resizes the driver of or buffers each data net over its slew target on the routed wires (`flow/eco_slew.tcl`), before `repair_design` and again after it, repairs setup and hold, moves the long M2 to M5 guides of the clock nets above the leaves to M6 and M7, then routes every net from its guides again (`make eco-route ECO_ROUTE_INPUT=6_2_fix_repaired`) and runs `make eco-vt` |
| `make eco-vt` | Extracts the ECO's routed database and moves the cells of each setup path under 5 ps, and the driver of each data pin over 66 ps of slew, from LVT or RVT to SLVT (same footprint, no wire changed), then runs `make eco-hold-find` on the result and applies its list, then the final report and GDS |
| `make eco-hold-find` | Chooses threshold-voltage swaps for the last misses of a routed ECO database (`ECO_FIND_INPUT`, `6_1_fill` unless set), in rounds of their own sessions: the launching register of each setup path under 0 ps to SLVT, or else its capturing register, where the hold paths through it keep 15 ps, and one cell of each hold path under 2 ps to its slower variant where its setup keeps 30 ps; the list is `6_hold_find.swaps` in the ECO results, which `make eco-vt` applies |
| `make views` | Writes the hand-off views of the ECO's database (`VIEWS_DATABASE` names another) into `build/chukar/views`: GDS, abstract LEF, netlist, SPEF, a Liberty model for each of SS, TT and FF, and the SDC of each mode |
| `make views-commit` | Copies the abstract LEF and the three Liberty models into `views/`, where sign-off holds them equal to freshly built ones |
| `make timing-reports` | Writes setup and hold of both modes at SS, TT and FF with the end-of-life grade and the routed parasitics into `build/chukar/reports`, one session each, and a summary |
| `make ir-map` | Draws the static drop of each rail from sign-off's result (`build/signoff/chukar/ir`) over the die, with a summary of the worst pins |
| `make place-image IMAGE_STAGE=4_cts` | Draws the layout and the estimated congestion of a saved database |
| `make signoff` | The release run: builds to GDS, runs the ECO, builds the views, then runs `signoff run signoff/chukar.toml --record` with 12 cores (`SIGNOFF_JOBS`) on the ECO's database, `make report-physical`, `make scan-shift`, `make timing-reports` and `make ir-map` |

Results go under `build/`, which you can link to a scratch disk. `make route` and `make eco` run the
router with 14 threads (`ROUTE_THREADS`) and the jemalloc allocator, which gives memory back between
the router's batches, and add swap on the scratch disk where memory and swap together fall short of
64 GB (`scripts/route_setup.sh`, which installs the allocator if it is missing). Run the router alone on
the machine: it peaks at 48 GB (48.9 GB in `full-09`'s flow route). In `full-08` the ECO's routes took
40 and 43 min and `make signoff` reached the flow's final report in 1 h 11 min; in `full-09` the flow
took 1 h 35 min (global route stage 30 min, route 25 min) and the first ECO's route about 58 min, with
the flow's route stopped after its first iteration (`DETAILED_ROUTE_END_ITERATION`); the sign-off
command then takes about an hour and the project's scripts about 15 minutes. A whole `make signoff`
with its one ECO pass therefore takes about 5 h 30 min.

Kept from earlier layouts, outside the build and CI: `runs/full-07-hold.swaps`, the one hold swap of
`full-07`'s routed database, which `make eco-vt` applied as `flow/eco_hold.swaps` at commit 985b4d2, and
`runs/full-08-hold.swaps`, the 28 swaps of `full-08`'s first routed ECO database, which it applied as
`flow/eco_hold.swaps` at commits 8a6b21e to 6c44d89. The flow now applies the finder's list itself.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `doc/integration.rst`: what the chip's integrator needs to place, power, clock and time the eight copies
- `runs/`: the record of implementation runs
