# Chukar-BSD

Chukar-BSD is the beamspace channel tracker and 4-layer MMSE detector of one 100 MHz FR2 carrier at
120 kHz spacing. It takes 16 DFT beams per subcarrier, detects four spatial layers over eight selected
beams with a fixed 24-cycle latency, tracks the 16 x 4 channel of each of the 11 six-PRB groups from hard
decisions between DMRS estimates, and rebuilds every group's MMSE filter each symbol. The block is closed
flat on ASAP7 at 800 MHz at the end-of-life grade, with eight SRAM macros.

![Routed layout of full-07 after its ECO: the four 64x256 memories on the north edge face east into channels of their own, and the weight memories on the south edge face west into their lanes' bays (make place-image IMAGE_STAGE=6_final on the ECO database)](doc/layout.png)

**Status: not signed off; release 1.0 not made.** The last whole run, `full-07`, lays out the RTL with
five repairs found at the ports (`runs/function-03.rst`): `make signoff` from a clean checkout of commit
26a3937, moved forward before each stage that read a changed file, with the last hold miss mended by a
committed swap list and the sign-off command run at commit 985b4d2 (`runs/full-07.rst` tells the steps).
Its sign-off ended in SIGNOFF OPEN: 28 checks pass and the one open item is the drop goal below. Setup
is met by +3.7 ps at SS and hold by +0.7 ps at FF, both thin margins; no data pin is over 70 ps (worst
69.4 ps at SS) and no register clock pin over 45 ps at TT (worst 27.3 ps); LVS, DRC, routing, grid,
macros, equivalence, the bench, coverage, mutants and all gate-level runs (each with a detection latency
of 24 cycles) pass. Two targets are missed and listed in `signoff/pending`: the static drop is 1.43% on VSS
and 0.90% on VDD against the block's 1% share of the 3% limit (an estimate with the typical-only SRAM
views), and 20 clock net pins exceed 45 ps at SS (worst 62.8 ps), which `make report-physical` checks,
since sign-off's electrical check cannot bind the SDC's clock-path limit in OpenSTA (a `tool:` row).
The project's other scripts pass (`make report-physical` 10 of 11: trunk-layer share 92.2%, insertion
delay 331.8 ps, skew 58.5 ps, hold buffers 1.9%, SLVT 9.3%, utilization 60.7%; `make scan-shift`: 12 of
12 chains). `full-05` reached SIGNOFF PASS on the frozen RTL on a database built stage by stage, never
from a clean checkout.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Detection latency, every subcarrier of every run | 24 cycles, constant | 24, spread 0 | `function-03`, RTL, 3dbeecd |
| Subcarrier interval, sustained | 8 cycles | 8 | `function-03`, run `workload`, 3dbeecd |
| Group update after its last tracked decision | at most 384 cycles | 318, also after 80 one-subcarrier and 320 one-beat symbols | `function-03`, RTL, 3dbeecd |
| Mutants caught, all and control | 85% and 70% | 90% and 85% | `function-03`, 3dbeecd |
| Bench coverage, lines and branches | 90% | 98.6% and 97.2% | `function-03`, 3dbeecd |
| Instances | about 150,000 (corrected at RTL freeze) | 158,926 after synthesis, 199,246 routed after the ECO (taps and fill left out) | `full-07`, sign-off 985b4d2 |
| Die area | 56,900 to 57,500 um2 | 57,481 um2, fixed | `place-05` |
| Utilization at the floorplan | 52% | 52.1% (56.3% after placement) | `place-05` |
| Core clock at SS, 0.63 V, 100 C, EOL derates | 1.25 ns | WNS -3.1 ps after placement (estimate at the SRAMs) | `place-05` |
| Core clock on the flow's routed wires, before the ECO | 1.25 ns | WNS -83.1 ps, hold -49.9 ps (the ECO's extraction of the one-iteration route, both corners in one session) | `full-07`, 2ac3827 |
| Core clock on the ECO's routed wires | 1.25 ns | WNS -27.7 ps and hold -2.0 ps after its route, +3.7 ps and -2.0 ps after its threshold-voltage step (the step's own extraction) | `full-07`, 2ac3827 |
| Clock insertion delay | at most 350 ps | 331.8 ps at SS, routed (registers from 273.3 ps, SRAM clock pins 281.9 to 296.8 ps) | `full-07`, 985b4d2 |
| Clock skew over every sink, SRAMs included | at most 80 ps | 58.5 ps at SS, 37.0 ps at FF, routed | `full-07`, 985b4d2 |
| Hold buffers | below 8% of cell area | 1.9% (6,567), routed | `full-07`, 985b4d2 |
| SLVT share | at most 25% | 9.3%, routed | `full-07`, 985b4d2 |
| Utilization | at most 70% | 60.7%, routed | `full-07`, 985b4d2 |
| Trunk-layer share, wire above the leaves on M6 and M7 | at least 90% | 92.2%, routed | `full-07`, 985b4d2 |
| Scan shift through all 12 chains | every chain | 12 of 12 on the routed netlist | `full-07`, 985b4d2 |
| Detailed route | no violation | the ECO's route from the guides, the final one: none after iteration 7, no cap, in about 44 min (peak 47.8 GB); the flow's route before it stops after iteration 0 (45,178 violations, 18 min) | `full-07`, 2ac3827 |
| Static IR drop per rail, the block's share | at most 1% (7 mV) of the 3% limit | **missed**: 0.90% VDD, 1.43% VSS (SRAMs at 2 mW, an estimate); within the 3% limit | `full-07`, sign-off 985b4d2 |
| Setup and hold, sign-off, both modes, SS, TT and FF | no miss | every item passes: register setup +3.7 ps at SS (+282.2 ps at TT, +359.7 ps at FF), hold +0.7 ps at FF (+24.5 ps at SS, +7.2 ps at TT), after one register of a scan link was moved to RVT (`flow/eco_hold.swaps`; -1.1 ps before) | `full-07`, sign-off 985b4d2 |
| Routing rules, opens, shorts | none | none | `full-07`, sign-off 985b4d2 |
| LVS (traced: opens and shorts) and memory supplies | no miss | pass | `full-07`, sign-off 985b4d2 |
| DRC | no rule beyond a stock block's | pass | `full-07`, sign-off 985b4d2 |
| Data slew at SS | at most 70 ps | none over, worst 69.4 ps at SS (61.6 ps at TT, 62.1 ps at FF) | `full-07`, sign-off 985b4d2 |
| Clock net slew at SS, every pin (`make report-physical`) | at most 45 ps | **missed**: 20 of 27,565 pins over, worst 62.8 ps at `clkbuf_3_4_0_clock_port_net_split0/A` (full-06: 67.6 ps) | `full-07`, 985b4d2 |
| Register clock pin slew at TT (sign-off) | at most 45 ps | none over, worst 27.3 ps | `full-07`, sign-off 985b4d2 |
| Detection latency on the routed netlist, every gate-level run | 24 cycles | 24 in every run, the new runs `cut`, `short` and `settings` included, on the synthesized and the final netlist | `full-07`, sign-off 985b4d2 |
| Whole sign-off run, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the drop goal (`ir_drop_pct` at most 1) is open; the clock net slew miss is the project's own check | `full-07`, sign-off 985b4d2 |

Every figure names its run in `runs/README.rst`, where the commit of each run is recorded.

## Using the repository

You need the installed tools of this machine: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, and Python 3 with pytest and NumPy.

The test command is

    make test

which runs the port and driver lint, the model tests, the guide connectivity test of the ECO's trunk-layer
step and the violator report parser of its slew step (`make test-flow`), the four-state reset check in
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
| `make eco` | Splits the clock nets with load pins over 40 ps at SS by copying their drivers (up to four passes, the top of each tree left alone) and upsizes a memory's own clock driver over it, repairs slew, setup and hold on the routed database (its own extraction, with via resistances, over placement estimates for the nets it changes), resizes the driver of or buffers each data net still over its slew target on the routed wires (`flow/eco_slew.tcl`), rebuilds the repeaters of the scan_out ports, adds the pclk port buffer, gives every net a guide and the clock nets above the leaves guides on M6 and M7, routes every net again from its guides and runs `make eco-vt` (variant `eco`); `ECO_FIX_PASSES=N` adds N passes of `make eco-fix` (none by default, since each costs a detailed route of the whole die) |
| `make eco-route` | Runs the ECO's detailed route again from its repaired database (every signal wire destroyed, every net routed from its guides), then `make eco-vt` |
| `make eco-fix` | One more ECO pass on the ECO's latest routed database: times every net as routed with its own extraction, splits the clock nets still over the split limits, repairs slew, setup and hold, resizes the driver of or buffers each data net that `repair_design` leaves over its slew target on the routed wires (`flow/eco_slew.tcl`), moves the long M2 to M5 guides of the clock nets above the leaves to M6 and M7, then routes every net from its guides again (`make eco-route ECO_ROUTE_INPUT=6_2_fix_repaired`) and runs `make eco-vt` |
| `make eco-vt` | Extracts the ECO's routed database and moves the cells of each setup path under 5 ps, and the driver of each data pin over 66 ps of slew, from LVT or RVT to SLVT (same footprint, no wire changed), applies the committed hold swaps of `flow/eco_hold.swaps`, then the final report and GDS |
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
the machine: it peaks at 48 GB. In `full-07` the ECO's route took about 44 min and `make signoff` reached
the views in 2 h 7 min, with the flow's route stopped after its first iteration
(`DETAILED_ROUTE_END_ITERATION`); the sign-off command then takes about an hour and the project's scripts
about 15 minutes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `doc/integration.rst`: what the chip's integrator needs to place, power, clock and time the eight copies
- `runs/`: the record of implementation runs
