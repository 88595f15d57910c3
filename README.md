# Chukar-BSD

Chukar-BSD is the beamspace channel tracker and 4-layer MMSE detector of one 100 MHz FR2 carrier at
120 kHz spacing. It takes 16 DFT beams per subcarrier, detects four spatial layers over eight selected
beams with a fixed 24-cycle latency, tracks the 16 x 4 channel of each of the 11 six-PRB groups from hard
decisions between DMRS estimates, and rebuilds every group's MMSE filter each symbol. The block is closed
flat on ASAP7 at 800 MHz at the end-of-life grade, with eight SRAM macros.

![Routed layout of full-06 after its ECO: the four 64x256 memories on the north edge face east into channels of their own, and the weight memories on the south edge face west into their lanes' bays (make place-image IMAGE_STAGE=6_final on the ECO database)](doc/layout.png)

**Status: not signed off; release 1.0 not made.** The last whole run, `full-06`, is `make signoff` from a
clean checkout (commit 1ee5905, RTL frozen at 82d7971 as in `doc/plan.rst`, RTL freeze), which stopped in
the ECO on a port in its slew step and, after the fix (commit 86a44c2), went on in the same checkout from
the ECO. It takes about 3 h 3 min from synthesis to the last project script, where `full-05`'s stages
took over ten hours: the global route no longer carries the tree's double-spacing rule (72 minutes of
extra iterations in `full-05`) or a repair on its own parasitics, the flow's detailed route stops after
its first iteration, and the ECO on the routed database repairs and routes once. Its sign-off ended in
SIGNOFF FAIL with 27 checks passing and one failing, `rebuilt`: the committed views were still those of
`full-05`, and this run's database differs. Its views are now committed, and a second `make signoff`
from a clean checkout of commit 3e72a40 rebuilt them byte for byte before it was stopped ahead of its
sign-off command; a whole run with SIGNOFF PASS and the release were not made. Everything else passes: slack in both modes at SS, TT and FF
(register setup +5.4 ps at SS, hold +2.6 ps at FF, both thin margins); no data pin over 70 ps (worst
67.6 ps at SS) and no clock pin over 45 ps at TT (worst 28.9 ps); LVS, DRC, routing, grid, macros, the 3%
drop (1.56% VDD, 1.95% VSS, an estimate with the typical-only SRAM views), equivalence, the bench,
coverage, mutants and all 72 gate-level runs, each with a detection latency of 24 cycles. The project's
own scripts pass (`make report-physical`: trunk-layer share 92.6%, insertion delay 325.3 ps, skew 48.4
ps, hold buffers 1.8%, SLVT 10.7%, utilization 60.7%; `make scan-shift`: 12 of 12 chains). The runs
record (`runs/`, `runs/full-06.rst`) has the figures and causes; `full-05` (`runs/full-05.rst`) reached
SIGNOFF PASS on a database built stage by stage, never from a clean checkout.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Detection latency, every subcarrier of every run | 24 cycles, constant | 24, spread 0 | `function-02`, RTL, 82d7971 |
| Subcarrier interval, sustained | 8 cycles | 8 | `function-02`, run `workload`, 82d7971 |
| Group update after its last tracked decision | at most 384 cycles | 318 | `function-02`, RTL, 82d7971 |
| Mutants caught, all and control | 85% and 70% | 90% and 85% | `function-02`, 82d7971 |
| Bench coverage, lines and branches | 90% | 98.7% and 97.2% | sign-off coverage, 720e8c8 |
| Instances | about 150,000 (corrected at RTL freeze) | 160,780 after synthesis, 199,354 routed after the ECO (taps and fill left out) | `full-06`, 86a44c2 |
| Die area | 56,900 to 57,500 um2 | 57,481 um2, fixed | `place-05` |
| Utilization at the floorplan | 52% | 52.1% (56.3% after placement) | `place-05` |
| Core clock at SS, 0.63 V, 100 C, EOL derates | 1.25 ns | WNS -3.1 ps after placement (estimate at the SRAMs) | `place-05` |
| Core clock at SS after the clock tree | 1.25 ns | WNS +2.3 ps, hold met (placement parasitics) | `full-04`, 4e67a74 |
| Core clock at SS on the flow's routed wires, before the ECO | 1.25 ns | WNS -36.0 ps, hold -27.9 ps, 69 pins over 70 ps (the ECO's extraction of the one-iteration route; no repair on global route parasitics) | `full-06`, 86a44c2 |
| Clock insertion delay | at most 350 ps | 325.3 ps at SS, routed (registers from 276.9 ps, SRAM clock pins 302.4 to 319.6 ps) | `full-06`, 86a44c2 |
| Clock skew over every sink, SRAMs included | at most 80 ps | 48.4 ps at SS, 33.6 ps at FF, routed | `full-06`, 86a44c2 |
| Hold buffers | below 8% of cell area | 1.8% (6,037: 666 scan links, 437 SRAM inputs, 4,934 other), routed | `full-06`, 86a44c2 |
| SLVT share | at most 25% | 10.7%, routed | `full-06`, 86a44c2 |
| Utilization | at most 70% | 60.7%, routed | `full-06`, 86a44c2 |
| Trunk-layer share, wire above the leaves on M6 and M7 | at least 90% | 92.6%, routed | `full-06`, 86a44c2 |
| Scan shift through all 12 chains | every chain | 12 of 12 on the routed netlist | `full-06`, 86a44c2 |
| Detailed route | no violation | the ECO's route from the guides, the final one: none after iteration 6, no cap, in 33 min (peak 47.8 GB); the flow's route before it stops after iteration 0 (42,377 violations, 11 min), since the ECO routes every net again | `full-06`, 86a44c2 |
| Static IR drop per rail | at most 3% | 1.56% VDD, 1.95% VSS (SRAMs at 2 mW, an estimate) | `full-06`, sign-off 86a44c2 |
| Setup and hold, sign-off, both modes, SS, TT and FF | no miss | every item passes: register setup +5.4 ps at SS (+323.5 ps at TT, +399.4 ps at FF), hold +2.6 ps at FF (+28.7 ps at SS), `scan_out[7]` 299.7 ps of output slack at SS | `full-06`, sign-off 86a44c2 |
| Routing rules, opens, shorts | none | none | `full-06`, sign-off 86a44c2 |
| LVS (traced: opens and shorts) and memory supplies | no miss | pass | `full-06`, sign-off 86a44c2 |
| DRC | no rule beyond a stock block's | pass | `full-06`, sign-off 86a44c2 |
| Data slew at SS | at most 70 ps | none over, worst 67.6 ps at a clock split buffer's input (63.1 ps at TT, 63.4 ps at FF) | `full-06`, sign-off 86a44c2 |
| Clock slew at TT | at most 45 ps | none over, worst 28.9 ps | `full-06`, sign-off 86a44c2 |
| Detection latency on the routed netlist, all 36 gate-level runs | 24 cycles | 24 in every run (update 318, interval 8) | `full-06`, sign-off 86a44c2 |
| Whole sign-off run, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL from `make signoff` on a clean checkout: 27 checks pass, `rebuilt` fails (the committed views were `full-05`'s; this run's are now committed); `full-05` reached SIGNOFF PASS on a database built stage by stage (sign-off 2c1badf) | `full-06`, sign-off 86a44c2 |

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
| `make report-physical` | Reports clock skew and insertion delay over every sink, trunk-layer share, clock wire by layer, SLVT share, hold-buffer area and utilization (`PHYSICAL_STAGE=4_cts` for the clock tree database) |
| `make scan-shift` | Shifts a pattern through every scan chain of the final netlist in Verilator |
| `make scan-shift-bad` | Runs the scan shift check on damaged copies, each of which must fail |
| `make signoff-ci` | Runs sign-off's function checks (lock, design, bench) |
| `make eco` | Splits the clock nets with slow load pins by copying their drivers, repairs slew, setup and hold on the routed database (its own extraction, with via resistances, over placement estimates for the nets it changes), resizes the driver of or buffers each data net still over its slew target on the routed wires (`flow/eco_slew.tcl`), rebuilds the repeaters of the scan_out ports, adds the pclk port buffer, gives every net a guide and the clock nets above the leaves guides on M6 and M7, routes every net again from its guides and runs `make eco-vt` (variant `eco`); `ECO_FIX_PASSES=N` adds N passes of `make eco-fix` (none by default, since each costs a detailed route of the whole die) |
| `make eco-route` | Runs the ECO's detailed route again from its repaired database (every signal wire destroyed, every net routed from its guides), then `make eco-vt` |
| `make eco-fix` | One more ECO pass on the ECO's latest routed database: times every net as routed with its own extraction, splits the clock nets still over the split limits, repairs slew, setup and hold, resizes the driver of or buffers each data net that `repair_design` leaves over its slew target on the routed wires (`flow/eco_slew.tcl`), moves the long M2 to M5 guides of the clock nets above the leaves to M6 and M7, then routes every net from its guides again (`make eco-route ECO_ROUTE_INPUT=6_2_fix_repaired`) and runs `make eco-vt` |
| `make eco-vt` | Extracts the ECO's routed database and moves the cells of each setup path under 5 ps, and the driver of each data pin over 66 ps of slew, from LVT or RVT to SLVT (same footprint, no wire changed), then the final report and GDS |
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
the machine: it peaks at 48 GB. In `full-06` the ECO's route took 33 min and the whole `make signoff`
about 3 h 3 min, with the flow's route stopped after its first iteration (`DETAILED_ROUTE_END_ITERATION`).

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `doc/integration.rst`: what the chip's integrator needs to place, power, clock and time the eight copies
- `runs/`: the record of implementation runs
