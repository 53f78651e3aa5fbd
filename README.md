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

The routed, sealed and filled chip of commit 084bc72 (run 009), 3,860 um
square.

**Status: not signed off.** The RTL is frozen (see below). The whole
sign-off of the routed, sealed and filled chip passes every check that has
finished (timing in every mode and corner, crossings, equivalence, netlist
simulation, power and IR among them), but LVS has not finished, DRC leaves 17
NWell-notch markers in the cell rows, and two power targets are missed. Open items stand in `signoff/pending`.

## RTL freeze and outline

The RTL is frozen at commit be53ce4 (the last RTL change, the reset
synchronizer's test-mode multiplexer). From here an RTL change needs a reason
from a report, a review finding or a failing test. The die outline is frozen
with it at a 3,860 x 3,860 um square. The routed chip's standard cells take
0.733 mm2 (scan flops, clock trees, repair buffers, ties and diodes, without
fillers) and the macros 4.384 mm2, so 52% utilization needs a 9.840 mm2 core,
a square of 3,137 um. The pad ring (70 um seal-ring offset, 70 um bond pad,
180 um I/O cell) and the 40 um core ring space take 360 um on each side, which
gives 3,857 um, rounded up to 3,860 um. The core is 3,139.68 x 3,137.40 um at
(360.00, 359.10) um, and the routed chip fills 52.0% of it.

## Targets and results

Figures come from the commit and run named in each row. The runs are in
[runs/](runs/index.rst). "Sign-off" is the whole run of `signoff` on the
routed chip of commit 084bc72 with the bench of commit d687d58; "CI" is
`make ci` at commit e2aa139.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Frame time of the workload (`frame_cycles`) | at most 15,250 cycles | 15,250 | d687d58, sign-off bench |
| Memory BIST on all 11 macros (`bist_cycles`) | at most 50,000 cycles | 46,087, also on both netlists | d687d58, sign-off bench and gatesim |
| Bench runs | 12 runs, under 40 s together | 12 runs, 29.3 s | e2aa139, CI |
| Coverage, lines and branches | at least 90% each | 99.6%, 99.0% | e2aa139, CI |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | e2aa139, CI |
| Standard cells at synthesis | about 30,000 (at most 60,000) | 26,283 with 32 windows | be53ce4, runs 007 and 009 |
| Utilization of the core | 52% planned | 52.0% routed | 084bc72, run 009 |
| Netlists equal to the RTL | proved | placed netlist (CI) and routed netlist (sign-off) equivalent | e2aa139, 084bc72 |
| Setup and hold, func, shift and bist, slow, typical and fast | closed | closed, 54 of 54 items; flow view +0.905 ns setup, +0.085 ns hold | 084bc72, sign-off |
| Slew, capacitance, fanout | within limits | pass, 28 of 28 | 084bc72, sign-off |
| Clock-domain crossings | every crossing synchronized | pass, 8 of 8 | 084bc72, sign-off |
| core_clk insertion delay from the pad | at most 3.5 ns | 3.138 ns | 084bc72, run 009 |
| Scan shift through every chain, routed netlist | every bit | 7,764 of 7,764 | 084bc72, run 009 |
| Control outputs after reset from all-X | none unknown | 0 of 288,000 samples | 084bc72, run 009 |
| Static IR at 1.25 times the virus power | at most 2% (24 mV) per rail | 2.74 mV VDD, 2.39 mV VSS | d687d58, run 010 |
| Static IR at 1.25 times the BIST power | at most 24 mV per rail | 3.35 mV VDD, 2.82 mV VSS | d687d58, run 010 |
| Virus run the highest in power | highest | missed: BIST 68.5 mW, virus 49.3 mW | d687d58, run 010 |
| Idle standard-cell power against the workload's | at most 15% | missed: 15.1% | d687d58, run 010 |
| Routing, antennas, grid, macros, placement | clean | pass | 084bc72, sign-off |
| DRC of the GDS | clean | 17 NW.b markers in the cell rows; fill and density clean | f281faa fill on the 084bc72 layout, run 011 |
| LVS of the GDS | clean | not finished | |

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL; synthesis, floorplan and placement with the floorplan and
scan checks and a check that each of them fails on a bad input; the
placed-design check (legal placement, fixed macros, every supply pin on a
supply net); the equivalence proof of the placed netlist against the RTL; and
the early sign-off of the placed DEF. It took 14 minutes at commit e2aa139.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `final` | the flow up to each stage |
| `make gds` | the merged GDS with seal ring and density fill, and its picture |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist and SDC by mode |
| `make signoff` | a clean rebuild, the full sign-off and the own checks |
| `make own-checks` | scan, reset, utilization, insertion delay, power and IR checks of the routed chip |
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
  (DR-1 to DR-15), each finding with the test or run that covers it.
- Reference model, full RTL at full size, 11 SRAMs, clock gates and
  synchronizers behind wrappers, 61 pads; RTL frozen with the outline.
- Self-checking chip testbench, 12 runs in 29 s, with both figures and the
  power windows printed.
- Constraints by mode, flow to a sealed, filled GDS with scan chains, clock
  trees with the early branch of the north outputs, a timing ECO after
  routing, and CI as above.
- Timing, electrical, crossings, equivalence, netlist simulation, power and
  IR pass in the sign-off run.
- Own checks of the routed chip: scan shift, reset from all-X, utilization,
  insertion delay, power of every run and IR at 1.25 times the power, each
  seen to fail on bad inputs (`make own-checks`).

## Open

- DRC: 17 NW.b markers (NWell notches between standard cells) from placement
  remain; the redone density fill passes every fill and density rule (run 011).
- LVS and the recorded sign-off figures (`runs/signoff.csv`): the whole run
  had not finished its DRC and LVS at this landing.
- The BIST run draws more power than the virus run (run 010).
- Idle standard-cell power is 15.1% of the workload's (run 010).
- Seven surviving mutants that no bench written from the specification can
  catch (power-only enables, the ring clear, a synchronizer's reset): listed
  in the CI report.
- Window count: 40 windows would come nearer the 30,000-cell estimate (run
  007); 32 was kept, as the product's function list gives it.
- The hand-off views (`make handoff`) have not been built since their
  extraction was changed.
