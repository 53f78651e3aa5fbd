# onitsha-tcon

onitsha-tcon is the timing controller of a 2.13-inch six-color e-paper shelf
label. It takes pixel updates from a host over an 8-bit link, keeps 32 bits
of state for each of the panel's 30,500 pixels in eight SRAM banks, runs every
changing pixel through a 64-frame waveform under a DC-balance limit, and
streams the drive levels to the panel's source and gate drivers. It is one
flat IHP SG13G2 chip (`onitsha_tcon`) with 11 SRAM macros and 61 pads,
clocked at 85 MHz.

![Routed chip: eight state banks in two paired columns, the waveform tables
and lanes in the center column, the target ring above the south pads](doc/layout.png)

The routed, sealed and filled chip of commit 9ce1916 (run 006), 3.82 mm
square.

**Status: not signed off.** The chip has been routed, sealed and filled, but
the full sign-off has not passed; what is open is listed below. The RTL is
not frozen yet.

## Targets and results

Figures come from the commit and run named in each row. The runs are in
[runs/](runs/index.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Frame time of the workload (`frame_cycles`) | at most 15,250 cycles | 15,250 | 76ec938, CI sign-off bench |
| Memory BIST on all 11 macros (`bist_cycles`) | at most 50,000 cycles | 46,087 (RTL) | 76ec938, CI sign-off bench |
| Bench runs | 12 runs, under 40 s together | 12 runs, 16 checks pass, 47 s | 76ec938, CI sign-off bench |
| Coverage, lines and branches | at least 90% each | 99.6%, 99.0% | 76ec938, CI sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | 76ec938, CI sign-off mutants |
| Standard cells at synthesis | about 30,000 (at most 60,000) | 26,277 with 32 windows | 3bc3ade, run 007 |
| Placed utilization with macros | 52% planned | 52.8% (53.7% with scan flops) | 76ec938, run 004 |
| Placed setup, slow corner, ideal clocks | WNS no worse than about -0.6 ns | +0.647 ns | 76ec938, run 004 |
| Placed netlist equal to the RTL | proved | equivalent | 76ec938, run 004 |
| Early sign-off on the placed chip | pass | pass | 76ec938, run 005 |
| Routed setup, slow corner | closed | -0.314 ns (north outputs) | 9ce1916, run 006 |
| Routed hold, fast corner | closed | -0.005 ns | 9ce1916, run 006 |
| core_clk insertion delay from the pad | at most 3.5 ns | 3.195 to 3.468 ns | 9ce1916, run 006 |
| Router violations, antennas | none | 0, 0 | 9ce1916, run 006 |
| Static IR at 1.25 times the virus power | at most 2% (24 mV) per rail | not measured yet | |
| Idle standard-cell power against the workload's | at most 15% | not measured yet | |
| DRC and LVS of the GDS | clean | not run yet | |

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL; synthesis, floorplan and placement with the floorplan and
scan checks and a check that each of them fails on a bad input; the
placed-design check (legal placement, fixed macros, every supply pin on a
supply net); the equivalence proof of the placed netlist against the RTL; and
the early sign-off of the placed DEF. It takes about 16 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `final` | the flow up to each stage |
| `make gds` | the merged GDS with seal ring and density fill, and its picture |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist and SDC by mode |
| `make signoff` | a clean rebuild and the full sign-off |
| `make check-scan` | the scan chains of the routed chip |

Results go to `build/`. The project needs the sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout and Verilator, and the team's synthesis, layout, simulation
and equivalence tools, which [tools/](tools/README.rst) names with their
versions and the step that each runs.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | the chip's RTL, one module per file |
| `model/` | reference model |
| `tb/` | the self-checking chip testbench and its runs |
| `constraints/` | SDC for the modes func, shift and bist |
| `flow/` | flow settings and layout scripts |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |

## Closed

- Specification, interface, integration notes and the design review table
  (DR-1 to DR-15), with a test or run named for each finding.
- Reference model and full RTL at full size, 11 SRAMs behind wrappers, clock
  gates and synchronizers behind wrappers, 61 pads.
- Self-checking chip testbench, 12 runs, passing with both figures printed.
- Constraints by mode, the flow through placement on the designed floorplan,
  scan chains stitched by location, and CI as above.
- A first routed, sealed and filled GDS with no router or antenna violation.

## Open

- Setup at the slow corner on the north outputs (-0.314 ns): the early clock
  branch comes out 0.3 ns longer once extracted.
- Hold at the fast corner (-0.005 ns).
- Full sign-off in every mode, DRC, LVS, power and IR: not run yet.
- The project's own checks on the routed chip: scan shift simulation,
  four-state reset simulation, power of every bench run, idle power ratio, IR
  at 1.25 times the virus power, insertion delay and utilization.
- The bench took 47 s for its 12 runs, over the 40 s target.
- Surviving mutants (8), listed in the CI sign-off report.
- Window count: 40 windows would now come nearer the 30,000-cell estimate
  (run 007); 32 is kept for now.
- RTL freeze and the die outline.
