# Chukar-BSD

Chukar-BSD is the beamspace channel tracker and 4-layer MMSE detector of one 100 MHz FR2 carrier at
120 kHz spacing. It takes 16 DFT beams per subcarrier, detects four spatial layers over eight selected
beams with a fixed 24-cycle latency, tracks the 16 x 4 channel of each of the 11 six-PRB groups from hard
decisions between DMRS estimates, and rebuilds every group's MMSE filter each symbol. The block is closed
flat on ASAP7 at 800 MHz at the end-of-life grade, with eight SRAM macros.

![Placement of place-04](doc/placement.png)

**Status: not signed off.** The RTL, the bench, the constraints and the flow through the clock tree
and global routing are in place, and sign-off's function checks (lock, design, bench, coverage, mutants)
pass. Placed timing at SS is within 2 ps of the clock (`place-04`), and 23.8 ps short of it after the
clock tree, with hold met (`full-02`). Sign-off's logic checks (equivalence, RTL match, structure,
crossings) and the gate-level bench pass on the netlist after global routing (`logic-01`). Detailed
routing has not finished: the router needs more memory than the machine's 47 GB, and with swap it took
over an hour an iteration (`full-02`, stopped in its fourth iteration with 5,300 violations left). So
there is no GDS and no whole `signoff run` yet, and the RTL is not frozen. The design synthesizes to
three times the estimated instance count. The runs record (`runs/`) has the figures and causes.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Detection latency, every subcarrier of every run | 24 cycles, constant | 24, spread 0 | `function-02`, RTL, 82d7971 |
| Subcarrier interval, sustained | 8 cycles | 8 | `function-02`, run `workload`, 82d7971 |
| Group update after its last tracked decision | at most 384 cycles | 318 | `function-02`, RTL, 82d7971 |
| Mutants caught, all and control | 85% and 70% | 90% and 85% | `function-02`, 82d7971 |
| Bench coverage, lines and branches | 90% | 98.7% and 97.2% | sign-off coverage, 720e8c8 |
| Instances | about 49,000 (estimate) | 160,783 after synthesis, 179,818 after placement | `place-04`, 82d7971 |
| Utilization at the floorplan | 52% | 52% (56.4% after placement) | `place-04`, 82d7971 |
| Core clock at SS, 0.63 V, 100 C, EOL derates | 1.25 ns | WNS -1.9 ps after placement (estimate at the SRAMs) | `place-04`, 82d7971 |
| Global route overflow | none | none, 21.4% of resources after placement | `place-04`, 82d7971 |
| Core clock at SS after the clock tree | 1.25 ns | WNS -23.8 ps, hold met (placement parasitics) | `full-02`, 3c23156 |
| Clock skew over every sink, SRAMs included | at most 80 ps | 72.4 ps at SS, 73.0 ps at FF (placement parasitics) | `full-02`, 3c23156 |
| Clock insertion delay | at most 350 ps | 527.3 ps at SS | `full-02`, 3c23156 |
| Hold buffers | below 8% of cell area | 7.7% | `full-02`, 3c23156 |
| SLVT share | at most 25% | 7.8% after the clock tree | `full-02`, 3c23156 |
| Utilization after the clock tree | at most 70% | 62.0% | `full-02`, 3c23156 |
| Scan shift through all 12 chains | every chain | 12 of 12 on the netlist after the clock tree | `full-02`, 3c23156 |
| Sign-off logic checks and gate-level bench | pass | equiv, rtl, structure, crossings, gatesim pass; size open | `logic-01`, after global route |
| Detailed route | no violation | 5,300 violations after iteration 2, stopped | `full-02`, 3c23156 |
| Trunk-layer share, IR drop, DRC, LVS, routed timing | see the specification | not run yet | |

Every figure names its run in `runs/README.rst`, where the commit of each run is recorded.

## Using the repository

You need the installed tools of this machine: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, and Python 3 with pytest and NumPy.

The test command is

    make test

which runs the port and driver lint, the model tests, the four-state reset check in Icarus and all nine runs
of the top-level bench on the RTL. Other targets:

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
| `make eco` | Repairs timing on the routed database and routes the changed nets again (variant `eco`; not run yet) |
| `make signoff` | Builds to GDS, then runs `signoff run signoff/chukar.toml`, `make report-physical` and `make scan-shift` |

Results go under `build/`, which you can link to a scratch disk. Detailed routing held about 75 GB
(memory and swap together) on this design; on a machine with less memory, give it swap on the scratch
disk (`full-02`).

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `runs/`: the record of implementation runs
