# Chukar-BSD

Chukar-BSD is the beamspace channel tracker and 4-layer MMSE detector of one 100 MHz FR2 carrier at
120 kHz spacing. It takes 16 DFT beams per subcarrier, detects four spatial layers over eight selected
beams with a fixed 24-cycle latency, tracks the 16 x 4 channel of each of the 11 six-PRB groups from hard
decisions between DMRS estimates, and rebuilds every group's MMSE filter each symbol. The block is closed
flat on ASAP7 at 800 MHz at the end-of-life grade, with eight SRAM macros.

![Routed layout of full-03; the white crosses are the router's remaining violations](doc/layout.png)

**Status: not signed off.** The first full pass has run: the design is routed, filled and streamed to
GDS, and `signoff run signoff/chukar.toml` has run whole on it in both modes (`func`, `shift`) at every
corner (`full-03`), ending in SIGNOFF FAIL. The function, logic, structure, crossing, placement,
parasitics, corner and power checks pass. The misses are listed in `signoff/pending` with their figures:
setup at SS is 36 ps short after routing and hold 8 to 13 ps short on scan inputs, with no repair after
routing yet; 1,446 pins exceed the data slew limit; the router was stopped after its third iteration with
3,751 violations, which leave shorts for LVS and spacing errors for DRC; two weight memory supply pins
are cut off from the grid, so the drop analysis cannot run; the clock insertion delay is 503 ps against
350; and the design is three times the estimated instance count. The RTL is frozen at commit 82d7971
(`doc/plan.rst`, RTL freeze). The runs record (`runs/`) has the figures and causes.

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
| Core clock at SS after routing, sign-off | 1.25 ns | WNS -36.1 ps, TNS -0.96 ns, 84 endpoints (estimate at the SRAMs) | `full-03`, 03e4040 |
| Hold after routing, sign-off | no miss | -8.1 ps at SS, -12.9 ps at TT, -12.0 ps at FF, on scan inputs | `full-03`, 03e4040 |
| Clock skew over every sink, SRAMs included | at most 80 ps | 75.7 ps at SS, 65.4 ps at FF (routed parasitics) | `full-03`, 03e4040 |
| Clock insertion delay | at most 350 ps | 502.8 ps at SS | `full-03`, 03e4040 |
| Trunk-layer share, wire above the leaves on M6 and M7 | at least 90% | 92.4% | `full-03`, 03e4040 |
| Hold buffers | below 8% of cell area | 7.7% | `full-03`, 03e4040 |
| SLVT share | at most 25% | 7.8% | `full-03`, 03e4040 |
| Utilization | at most 70% | 62.0% | `full-03`, 03e4040 |
| Scan shift through all 12 chains | every chain | 12 of 12 on the final netlist | `full-03`, 03e4040 |
| Detailed route | no violation | 3,751 violations after iteration 2, where the flow stops | `full-03`, 03e4040 |
| Whole sign-off run, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass; macros, grid, routing, ir, drc, lvs, slack, clocks, electrical fail; size open | `full-03`, 03e4040 |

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

Results go under `build/`, which you can link to a scratch disk. Detailed routing peaks at 48 GB on this
design and takes about four hours with 14 threads; on a machine with less memory, give it swap on the
scratch disk, and preload the jemalloc allocator (`LD_PRELOAD`), which gives memory back between the
router's batches (`full-02`, `full-03`).

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, streams, registers and resets
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `runs/`: the record of implementation runs
