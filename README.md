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

The routed, sealed and filled chip of commit e696a3e (run 012), 3,860 um
square.

**Status: SIGNOFF PASS.** The whole sign-off (`signoff run`, as `make
signoff` calls it) of the routed, sealed and filled chip built at commit
e696a3e passed all 28 checks that apply, DRC and LVS included, in the modes
func, shift and bist at the slow, typical and fast corners (run 012; its
figures are in `runs/signoff.csv`). One target of the project's own checks
is missed: the BIST run, not the power virus, draws the most power. It stands
in `signoff/pending`. The RTL is frozen (see below).

## RTL freeze and outline

The RTL was frozen at commit be53ce4 (then the last RTL change, the reset
synchronizer's test-mode multiplexer). From there an RTL change needs a
reason from a report, a review finding or a failing test. One has been made
since: commit d18826b puts the memory BIST controller behind a clock gate of
its own, for the idle-power miss of run 010 (15.1% against 15%); run 012
measured 13.0% after it. The die outline is frozen
with it at a 3,860 x 3,860 um square. The routed chip's standard cells take
0.733 mm2 (scan flops, clock trees, repair buffers, ties and diodes, without
fillers) and the macros 4.384 mm2, so 52% utilization needs a 9.840 mm2 core,
a square of 3,137 um. The pad ring (70 um seal-ring offset, 70 um bond pad,
180 um I/O cell) and the 40 um core ring space take 360 um on each side, which
gives 3,857 um, rounded up to 3,860 um. The core is 3,139.68 x 3,137.40 um at
(360.00, 359.10) um, and the routed chip of run 012 fills 52.1% of it.

## Targets and results

Figures come from the commit and run named in each row. The runs are in
[runs/](runs/index.rst). "Sign-off" is the whole run of `signoff` on the
chip built at commit e696a3e, with the configuration and bench of commit
1ce34bf (run 012, `SIGNOFF PASS`); "own checks" are `make own-checks` on the
same build; "CI" is `make ci` at commit 1ce34bf.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Frame time of the workload (`frame_cycles`) | at most 15,250 cycles | 15,250 | 1ce34bf, sign-off bench |
| Memory BIST on all 11 macros (`bist_cycles`) | at most 50,000 cycles | 46,087, also on both netlists | 1ce34bf, sign-off bench and gatesim |
| Bench runs | 12 runs, under 40 s together | 12 runs, 25.7 s one after another (the sign-off build of the bench, timed after the run) | 1ce34bf, sign-off |
| Coverage, lines and branches | at least 90% each | pass, 3 of 3 items | 1ce34bf, sign-off and CI |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | 1ce34bf, sign-off and CI |
| Standard cells at synthesis | about 30,000 (at most 60,000) | 26,318 with 32 windows (26,359 as sign-off counts them) | e696a3e, run 012 |
| Utilization of the core | 52% planned | 52.1% routed | e696a3e, run 012 |
| Netlists equal to the RTL | proved | placed netlist (CI) and routed netlist (sign-off equiv and rtl) equivalent | 1ce34bf, e696a3e |
| Setup and hold, func, shift and bist, slow, typical and fast | closed | closed, 54 of 54 items; +0.932 ns setup, +0.079 ns hold | e696a3e, sign-off |
| Slew, capacitance, fanout | within limits | pass, 28 of 28 | e696a3e, sign-off |
| Clock-domain crossings | every crossing synchronized | pass, 8 of 8 | e696a3e, sign-off |
| core_clk insertion delay from the pad | at most 3.5 ns | 2.610 ns | e696a3e, own checks |
| Scan shift through every chain, routed netlist | every bit | 7,768 of 7,768 | e696a3e, own checks |
| Control outputs after reset from all-X | none unknown | 0 of 288,000 samples | e696a3e, own checks |
| Static IR at 1.25 times the virus power | at most 2% (24 mV) per rail | 2.61 mV VDD, 2.44 mV VSS | e696a3e, own checks |
| Static IR at 1.25 times the BIST power | at most 24 mV per rail | 3.14 mV VDD, 2.93 mV VSS | e696a3e, own checks |
| Virus run the highest in power | highest | missed: BIST 69.8 mW, virus 49.5 mW (core supply) | e696a3e, own checks |
| Idle standard-cell power against the workload's | at most 15% | 13.0% | e696a3e, own checks |
| Routing, antennas, grid, macros, placement | clean | pass | e696a3e, sign-off |
| DRC of the GDS | clean | pass, 0 markers counted | e696a3e, sign-off |
| LVS of the GDS | clean | pass, 207,253 instances and 38,134 nets, no open or short | e696a3e, sign-off |

Sign-off's notes on what it left out: the SRAMs, I/O cells, bond pads and
I/O fillers are black boxes in DRC and LVS; 801 Pad.fR markers where each
bond pad meets its I/O cell are not counted; the rtl check holds scan_en at
0, leaves the scan outputs out, and settles 6 of its 24,972 compare points
by 20,000 random cycles rather than a proof. The lock check is not
applicable in a clone outside the project's checkout, so it was run on its
own at commit 1ce34bf in the checkout, where it passed.

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL; synthesis, floorplan and placement with the floorplan and
scan checks and a check that each of them fails on a bad input; the
placed-design check (legal placement, fixed macros, every supply pin on a
supply net); the equivalence proof of the placed netlist against the RTL; and
the early sign-off of the placed DEF. It passed in 11 minutes at commit
1ce34bf, from a clean clone with an empty HOME.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `final` | the flow up to each stage |
| `make gds` | the merged GDS with seal ring and density fill, and its picture |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist and SDC by mode |
| `make signoff` | a clean rebuild, the whole sign-off with its figures recorded in `runs/signoff.csv`, and the own checks |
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
- Self-checking chip testbench, 12 runs, with both figures and the power
  windows printed.
- Constraints by mode, flow to a sealed, filled GDS with scan chains, clock
  trees with the early branch of the north outputs, a timing ECO after
  routing, and CI as above.
- The whole sign-off of the sealed, filled chip: SIGNOFF PASS (run 012),
  DRC and LVS included, with the figures recorded.
- Hand-off views (`make handoff`) of the run 012 build: GDS, LEF, Liberty
  and SPEF at the slow, typical and fast corners, netlist and SDC of each
  mode. The kit has one set of extraction rules, so the three SPEF files
  hold the same extraction.
- Own checks of the routed chip: scan shift, reset from all-X, utilization,
  insertion delay, power of every run and IR at 1.25 times the power, each
  seen to fail on bad inputs (`make own-checks`). Idle power is 13.0% of the
  workload's since the BIST controller's clock gate (run 012).

## Open

- The BIST run draws more power than the virus run (69.8 against 49.5 mW
  from the core supply, run 012). BIST runs March C- on four banks at once,
  which the 50,000-cycle limit needs, and no functional run reaches more
  than one bank read and one bank write a cycle. IR under the BIST activity
  was analysed too and passes (3.14 mV at 1.25 times its power).
- Seven surviving mutants that no bench written from the specification
  catches (power-only enables, the ring clear's reset term, the BIST bank
  issue in the tables step, a synchronizer's reset, the scan start
  condition): listed in the sign-off and CI reports.
- Six compare points of the rtl check rest on random cycles rather than a
  proof (sign-off note, run 012).
- Window count: 40 windows would come nearer the 30,000-cell estimate (run
  007); 32 was kept, as the product's function list gives it.
