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

The routed, sealed and filled 1.1 chip of run 026 (commit b0b9ab4), 3,880 um
square, with the window table's close-up after a host flush, the `test_mode`
pad buffer, the bank 4 diode and the core ring's two lines 5 um apart.

**Status: release 1.1's chip with the core ring's two lines 5 um apart is
signed off whole: `make signoff` as one call from a clean clone of commit
b0b9ab4 gives SIGNOFF PASS, and the own checks pass on the same build (run
026).** The ring's TopMetal2 lines now keep the kit's 5 um beside a line
wider than 5 um over a run of more than 50 um (TM2.bR); the own check
`check-wide-space` measures that space in the GDS, since the sign-off's DRC
passed the 3 um ring of run 025. The RTL is that of 87940e5, with the window
table's close-up after a host flush. The window bench (`tb/window_tb.sv`)
tests the close-up, a register write held behind a window that waits for
room in the staged set, and the ring's room after an image window's frame.
The idle run draws 0.734 mW against the release's 1.0 mW. `signoff run
--release` gave SIGNOFF FAIL on mutants alone (23 of 30 at the pins, bar 26)
on run 025's build, with the same RTL and draw; every other check passed,
DRC, LVS and the record among them. It was not run on run 026's build.
The hand-off views (`make handoff`) are built on this layout (run 027).
Release 1.1 is not declared. The open items are in `tb/pending` and under
"Open" below. Release 1.0 (commit 34a7c35) stays signed off and buildable.

## Release 1.1: idle power

The label idles over 99% of its life with the board oscillator running, so
the idle run's power sets its battery life. Release 1.1 puts an idle gate at
the root of the core_clk tree, beside the clock pad, and one at the root of
the host_clk tree, ahead of every register but a small always-on set, plus a
gate of its own at the head of the north outputs' early branch. The gates open
in the same cycle as a unit would see work on a free clock, so function and
throughput are unchanged; the specification's Idle gates section
(`doc/specification.rst`) gives the always-on set, the opening rule, the
drain time and the paths between always-on and gated registers.

Figures of release 1.1 come from run 026, `make signoff` from a clean clone
of commit b0b9ab4 (RTL of 87940e5, core ring's lines 5 um apart), and from
run 025, the same RTL with the 3 um ring (commit 65952af); release 1.0's
from run 015. Run 023 (4f47a79, before the close-up) is in `runs/`.

| Target | Limit | Release 1.0 (run 015) | 1.1 with the close-up, 65952af (run 025) | 1.1 with the 5 um ring, b0b9ab4 (run 026) |
|---|---|---|---|---|
| Idle run, standard-cell power (typical corner, own power script) | at most 1.0 mW (release 1.1) | 4.54 mW | 0.731 mW | 0.734 mW |
| Idle share of the workload's standard-cell power | at most 15% | 13.6% | 2.1% | 2.1% |
| core_clk insertion delay from the pad (own check) | at most 3.5 ns | 3.044 ns | 3.188 ns | 3.065 ns |
| Frame time of the workload (`frame_cycles`) | at most 15,250 cycles | 15,250 | 15,250 | 15,250 |
| Memory BIST on all 11 macros (`bist_cycles`) | at most 50,000 cycles | 46,087 | 46,087 | 46,087 |
| Setup and hold, func, shift and bist, every corner | closed | +0.909 / +0.072 ns | +0.582 / +0.052 ns, 54 of 54 items | +0.590 / +0.057 ns, 54 of 54 items |
| Static IR at 1.25 times the virus power | at most 24 mV per rail | 2.704 / 2.634 mV | 2.825 / 2.651 mV | 2.848 / 2.698 mV |
| Static IR at 1.25 times the BIST power | at most 24 mV per rail | 2.046 / 1.871 mV | 2.151 / 1.845 mV | 2.151 / 1.845 mV |
| Power virus the highest-power run (core supply) | highest | 51.16 mW, next images 47.53 | 52.17 mW, next images 48.37 | 52.32 mW, next images 48.54 |
| Scan shift through every chain | every bit | 8,412 of 8,412 | 8,420 of 8,420 | 8,420 of 8,420 |
| Control outputs after reset from all-X | none unknown | 0 of 288,000 | 0 of 288,000 | 0 of 288,000 |
| Utilization of the core | 52% planned | 51.9% | 52.2% | 52.2% |
| Die | 3,855 to 3,900 um square | 3,880 um | 3,880 um | 3,880 um |
| Mutants, all and control (bars 26 of 30, 14 of 20) | pin-level bench at a release | 26 of 30, 18 of 20 | 23 of 30, 16 of 20 (missed) | 23 of 30, 16 of 20 (missed) |
| Mutants with the extra benches | | 30 of 30, 19 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Coverage, lines and branches | at least 90% | 99.6%, 99.0% | 99.6%, 98.8% | 99.6%, 98.8% |
| DRC and LVS of the GDS | clean | pass | pass, sign-off DRC and LVS (26 of 26) | pass, sign-off DRC and LVS (26 of 26) |
| TopMetal2 space beside wide lines, kit rule TM2.bR (own check `check-wide-space`) | none under 5 um | not measured | 2 places, 3.00 um (ring, measured on a rebuild of 8c2f746) | none |
| Whole sign-off | SIGNOFF PASS | PASS | PASS, one `make signoff` call | PASS, one `make signoff` call |
| `signoff run --release` | SIGNOFF PASS | PASS | FAIL on mutants alone (23 of 30 at the pins), run 025 | not run |

How to rebuild either release:

    git checkout 34a7c35 && make signoff      # release 1.0
    git checkout 4f47a79 && make signoff      # release 1.1's chip before the close-up (run 023)
    git checkout 65952af && make signoff      # release 1.1's chip with the close-up (run 025)
    git checkout b0b9ab4 && make signoff      # the same RTL with the core ring's lines 5 um apart (run 026)

## Release 1.0

Release 1.0 is commit **34a7c35**. Its record is run 015
([runs/015_release.rst](runs/015_release.rst)), and the release note is
[doc/release.rst](doc/release.rst).

Both verdicts, on one build:

| Run | Verdict | Notes |
|---|---|---|
| `make signoff`, one call from a clean clone of 34a7c35 (171 minutes, exit status 0) | `SIGNOFF PASS onitsha_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and the own checks passed | the record check wrote 19 figures to `runs/signoff.csv` (the same values as run 014) |
| `signoff run signoff/onitsha_tcon.toml --release` on that build (113 minutes) | `SIGNOFF PASS onitsha_tcon: 30 passed; not applicable: frozen, rebuilt, levels, faults` | the record check compared 21 items with `runs/signoff.csv` and passed; the extra bench does not count, so mutants are 26 of 30 (bar 85%) and 18 of 20 (bar 70%), coverage 99.6% and 99.0%; the sign-off notes that at a release of over 10,000 cells the kit's extra DRC rules are not run |

The sign-off's other notes are the same in both runs, and are listed below
the targets table.

The targets table below is taken from run 015. Every result comes back from
committed files on a machine with the tools that "Building and testing"
names:

    git clone <this repository> onitsha-tcon && cd onitsha-tcon
    git checkout 34a7c35
    make signoff                  # chip from the sources, whole sign-off, own checks
    signoff run signoff/onitsha_tcon.toml --release --out <folder of its own>
    make handoff                  # views for chip integration
    make hop-timing ir-record     # lockup-latch hop timing and IR hot spots

`make signoff` writes the sign-off's figures to `runs/signoff.csv`, and a
clean rebuild gives the same routed DEF, since the flow's thread counts are
pinned.

## RTL freeze and outline

Release 1.1's RTL was frozen at commit 1f2458a: the idle gates of the
specification, with the change that the second review asked for (the gates
open for BIST work, not for `test_mode`). It has changed once since, at
**87940e5**, for the window table's close-up after a host flush; the reason
is the window bench's failing test. The outline and pads are those of
release 1.0. What follows is the freeze of release 1.0.

The RTL was frozen again at commit 6007640, once four findings on the
32-window chip of run 012 had been fixed at their causes (DR-16 to DR-19 in
`doc/design_review.rst`): `WINDOW_COUNT` is 40, the newest select works in
groups of eight slots, BIST opens only the output-register gates of the
macros under test, and the shift constraints time the lockup-latch hop. From
there an RTL change needs a reason from a report, a review finding or a
failing test. The die outline is frozen with it at a 3,880 x 3,880 um
square. The routed chip of the frozen RTL takes 0.804 mm2 of standard cells
(scan flops, clock trees, repair buffers, ties and diodes, without fillers)
and the macros 4.384 mm2, so 52% utilization needs a 9.977 mm2 core, a square
of 3,159 um. The pad ring (70 um seal-ring offset, 70 um bond pad, 180 um I/O
cell) and the 40 um core ring space take 360 um on each side, which gives
3,879 um, rounded up to 3,880 um. The core is 3,159.84 x 3,160.08 um at
(360.00, 359.10) um, and the routed chip fills 51.9% of it.

## Targets and results of release 1.0

Figures come from run 015 unless a row says otherwise: `make signoff` from a
clean clone of commit 34a7c35 ("sign-off" for the `signoff run` inside it,
"own checks" for `make own-checks` on the same build). Its layout is the same
as run 014's, and so are its layout, timing, power and IR figures. The runs are in
[runs/](runs/index.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame time of the workload (`frame_cycles`) | at most 15,250 cycles | 15,250 | sign-off bench |
| Memory BIST on all 11 macros (`bist_cycles`) | at most 50,000 cycles | 46,087, also on both netlists | sign-off bench and gatesim |
| Bench runs | 12 runs, under 40 s together | missed: 12 runs in 59 s (sign-off's Verilator build; 45 s in run 014) | sign-off bench |
| Coverage, lines and branches | at least 90% each | 99.6% and 99.0% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | pin-level bench: 26 of 30, 18 of 20; with the probe bench: 30 of 30, 19 of 20 | sign-off |
| Standard cells at synthesis | about 30,000 (at most 60,000) | 28,464 with 40 windows (28,505 as sign-off counts them) | synthesis, sign-off size |
| Die | 3,855 to 3,900 um square (locked goal) | 3,880 um square | sign-off goals |
| Utilization of the core | 52% planned | 51.9% routed | 51.9% |
| Netlists equal to the RTL | proved | synthesized and routed netlists equivalent (equiv, rtl; 6 of 26,895 points by random cycles) | sign-off |
| Setup and hold, func, shift and bist, slow, typical and fast | closed | closed, 54 of 54 items; +0.909 ns setup, +0.072 ns hold | sign-off |
| Scan chain 0 hop through its lockup latch, shift | timed at every corner | setup +23.53 ns, hold +0.157 ns (worst over corners) | `make hop-timing` |
| Slew, capacitance, fanout | within limits | pass, 28 of 28 | sign-off |
| Clock-domain crossings | every crossing synchronized | pass, 8 of 8 | sign-off |
| core_clk insertion delay from the pad | at most 3.5 ns | 3.044 ns | own checks |
| Scan shift through every chain, routed netlist | every bit | 8,412 of 8,412 | own checks |
| Control outputs after reset from all-X | none unknown | 0 of 288,000 samples | own checks |
| Power virus the highest-power run | highest | 51.16 mW from the core supply; next `images` 47.53, `bist` 47.24 | own checks |
| Idle standard-cell power against the workload's | at most 15% | 13.6% | own checks |
| Static IR at 1.25 times the virus power | at most 2% (24 mV) per rail | 2.704 mV VDD, 2.634 mV VSS | own checks (sign-off ir at 1.0 times: 2.163 / 2.107 mV) |
| Static IR at 1.25 times the BIST power | at most 24 mV per rail | 2.046 mV VDD, 1.871 mV VSS | own checks |
| Routing, antennas, grid, macros, placement | clean | pass | sign-off |
| DRC of the GDS | clean | pass, 0 markers counted, 863 rules and density | sign-off |
| LVS of the GDS | clean | pass, 221,285 instances, 40,962 nets and 45 ports, no open or short | sign-off |

Sign-off's notes on what it left out: the SRAMs, I/O cells, bond pads and
I/O fillers are black boxes in DRC and LVS; 801 Pad.fR markers where
each bond pad meets its I/O cell are not counted; the rtl check holds scan_en
at 0, leaves the scan outputs out, and settles 6 of its 26,895 compare points
by 20,000 random cycles rather than a proof. The lock check ran inside the
run and passed.

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL; synthesis, floorplan and placement with the floorplan and
scan checks and a check that each of them fails on a bad input; the
placed-design check (legal placement, fixed macros, every supply pin on a
supply net); the equivalence proof of the placed netlist against the RTL; and
the early sign-off of the placed DEF. The probe bench, the idle gates' bench
and the window bench run inside the coverage and mutants checks as extra
benches. It passed in 13 minutes at commit f40bec6, from a clean clone with
an empty HOME, alone, and at b0b9ab4 beside the layout steps of run 026's
sign-off; the commits after b0b9ab4 change only the README, the notes in
`doc/`, run records, the recorded figures and the layout picture.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `final` | the flow up to each stage |
| `make gds` | the merged GDS with seal ring and density fill, and its picture |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist, scan chain order and SDC by mode |
| `make hop-timing` | setup and hold of scan chain 0's lockup-latch hop at each corner |
| `make ir-record` | IR hot spots of the virus and BIST runs, with a map of each rail |
| `make idle-breakdown` | standard-cell power of the idle run by unit and clock segment, and the registers clocked in it |
| `make signoff` | a clean rebuild, the whole sign-off with its figures recorded in `runs/signoff.csv`, and the own checks |
| `make own-checks` | scan, reset, utilization, insertion delay, TopMetal2 space beside wide lines, power and IR checks of the routed chip |
| `make check-scan` | the scan chains of the routed chip |
| `make check-wide-space` | the kit's TM2.bR space (5 um beside a TopMetal2 line wider than 5 um over more than 50 um) in the sealed, filled GDS |
| `make fault-bench FAULT=... TEST=...` | one window bench test on a copy of the RTL with a named fault written in (`tb/mutants/apply_mutant.py`); passes when the test catches it |

Results go to `build/`. The project needs the sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout and Verilator, and the team's synthesis, layout, simulation
and equivalence tools, which [tools/](tools/README.rst) names with their
versions and the step that each runs.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration and hand-off notes, design review table |
| `rtl/` | the chip's RTL, one module per file |
| `model/` | reference model |
| `tb/` | the self-checking chip testbench and its runs, the probe bench's probes (`tb/chip_probes.sv`), the idle gates' and window benches, unit benches, the mutants' source edits and the pending list |
| `constraints/` | SDC for the modes func, shift and bist |
| `flow/` | flow settings and layout scripts |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records, IR record with its maps, `signoff.csv` |
| `tools/` | everything that names the team's tools |

## Closed

Release 1.1:

- Idle power of release 1.0 broken down by unit and clock segment (run 016),
  and a trial tree with the idle gate on the release 1.0 placement (run 017).
- Idle gates in the specification and the interface, reviewed by a reviewer
  who had no part in them (DR-21 to DR-30 in `doc/design_review.rst`), and in
  the RTL, frozen at 1f2458a.
- The locked bench passes unchanged. The idle gates' own bench
  (`tb/idle_tb.sv`) and the probe bench, which follows the new gates, run in
  the sign-off as extra benches.
- The 1.1 chip signed off by `make signoff` from a clean clone (run 019):
  idle run 0.719 mW, insertion 2.767 ns, every other target met, the IR
  record's row for the idle gates and root buffer, and the router's noise
  warning on `test_mode` read and recorded.
- The router's noise warning on the `test_mode` pad net is cured at its
  cause: a `buf_8` on the free site nearest the pad (above bank 4) and three
  times the spacing on the pad's wire; no net is flagged after routing (runs
  020 and 022).
- The antenna miss at bank 4's BIST address pin that the first rebuild with
  that buffer showed at sign-off (run 021) is cured by a diode that the
  routed ECO puts beside the listed pin; the antenna check passes (run 022).
- The utilization own check takes the floorplan's core, not the extent of
  the cut rows, which had read run 022's layout as 55.5% (b957ddf); inside
  `make signoff` it reads 51.9% (run 023).
- Release 1.1's layout signed off whole: `make signoff` as one call from a
  clean clone of 4f47a79, with no other sign-off beside it, gives SIGNOFF
  PASS (29 checks, DRC, LVS and lock included) and the own checks pass on
  the same build (run 023).
- Hand-off views of run 026's layout (`make handoff` and `make hop-timing`
  in a clean clone of 2a887e8, which has b0b9ab4's RTL, constraints and
  layout scripts): the routed DEF equals run 026's byte for byte and
  `check-wide-space` passes on the GDS among the views (run 027). The
  hand-off notes (`doc/handoff.rst`) describe that layout: pads, scan
  chains, hop timing, scan shift, power and IR; the release note of 1.1
  (`doc/release_1_1.rst`) gives its figures.
- The rise of core_clk insertion from 2.767 ns (run 019) to 2.978 ns is read
  from the tree (`make clock-gate-arrivals`, run 023): every gate group ends
  0.04 to 0.21 ns later, because the tree builder made a tree one level
  deeper on the placement that the pad buffer changed; the gate and root are
  unchanged, and 0.52 ns remain to the limit.
- DR-29 has a test: the idle gates' bench holds the host reset for 30,000
  cycles while the chip idles and checks that the core gate runs through
  it, that `host_ready` comes back and that both gates close again.
- A host reset that drops staged image windows no longer leaves their slots
  counted until the next frame: the fill windows that stay close up
  (87940e5), so new windows fill the staged set up to 40 for the next frame,
  and a keep window sent after the reset masks a kept fill in that frame.
  The window bench (`tb/window_tb.sv`) tests both at the pins and fails on
  the RTL before the mend. The unit bench of `pixel_pipeline`, whose free
  clock is now connected, tests the close-up, its 80-cycle bound and its
  clock. The chip was laid out anew with the same flow scripts, no ECO, and
  signed off whole (run 025); insertion rose to 3.188 ns, under the 3.5 ns
  limit, with the whole tree later on the new placement.
- The interface specification, hand-off notes and integration notes state
  the behaviour at the pins exactly where it was loose or wrong: the ring
  room behind `host_ready`, `host_clk`'s rate and stopping, ignored header
  bits, how many windows take part and wait, band writes of the same band,
  when the tables turn invalid, the queue's remaining tail, the first frame
  after a reset and the frames made due by the last 14 pairs, and the
  enables' last cycle. The BIST procedures stop both clocks around each
  change of `test_mode`, as the interface asks.
- The frame that follows one made due only by its last 14 pairs starts as
  the leftmost due pair sets it, nine cycles after the last pair at the
  earliest (15,259 to 15,264 cycles): the interface and the specification now
  say so, where they had named the rightmost pair and a decision at the last
  pair's flag. The RTL is unchanged.
- The core ring's two TopMetal2 lines keep the kit's TM2.bR space: 14 um
  wide and 5 um apart (b0b9ab4), where 15 um lines 3 um apart broke it at
  (1939.92, 338.60) and (1939.92, 3539.68). The own check `check-wide-space`
  finds those two places on a rebuild of the old ring and none on run 026's
  GDS, and fails on its small bad layouts; the sign-off's DRC passed run
  025's 3 um ring as it passes run 026's.
  The chip was laid out anew and signed off whole (run 026).
- Two one-line faults at the pins have tests in the window bench, with no
  RTL change: queued_register catches the parser's register address loading
  in every cycle but at a register header (a register write held in the
  ring behind a waiting window is lost), and image_room catches the active
  set's image flag kept at retire (the ring's room never comes back after
  an image window's last frame, and a host reset's flush never ends). `make
  fault-bench` shows each caught (run 026); `doc/mutants.rst` lists both.

Release 1.0:

- Specification, interface, integration notes and the design review table
  (DR-1 to DR-20), each finding with the test or run that covers it.
- Reference model, full RTL at full size with 40 windows, 11 SRAMs, clock
  gates and synchronizers behind wrappers, 61 pads; RTL frozen at 6007640
  with the 3,880 um outline.
- Self-checking chip testbench, 12 runs, with both figures and the power
  windows printed. The virus offers a byte at every `host_clk` edge under 40
  overlapping windows, and the capacity case overflows the 40 slots.
- BIST clocks only the output registers of the macros under test: the BIST
  run fell from 69.8 to 47.2 mW from the core supply, and the virus
  run is now the highest (DR-6, DR-17).
- Shift constraints with both clocks on one tester waveform, and the
  lockup-latch hop timed for setup and hold at every corner (`make
  hop-timing`).
- Constraints by mode, flow to a sealed, filled GDS with scan chains, clock
  trees with the early branch of the north outputs, a timing ECO after
  routing, and CI as above.
- The whole sign-off of the sealed, filled 40-window chip as one `make
  signoff` call from a clean clone: SIGNOFF PASS (runs 014 and 015), DRC,
  LVS and lock included, with the figures recorded.
- Release 1.0 at commit 34a7c35: `make signoff` and `signoff run --release`
  on the same build (run 015).
- A window that arrives during the table scan after a load waits in the
  parser. The interface specification now says so, and the `loads` run
  tests it with a host reset during the scan. The scheduler's scan-start
  mutant fails that test (DR-20).
- Probe bench: the same bench with probes in the clock-gate cells and the
  macros checks every clock gate against its unit's work, the macros of each
  BIST step and the ring's write addresses. The sign-off runs it as an extra
  bench, which does not count at a release. Each survivor of the pin-level
  bench is in `doc/mutants.rst`, with the probe check that catches it and
  why the pins show no difference.
- Own checks of the routed chip: scan shift, reset from all-X, utilization,
  insertion delay, power of every run and IR at 1.25 times the power, each
  seen to fail on bad inputs (`make own-checks`).
- IR record of every strap, via and clock-buffer change from run 010 on, with
  a hot-spot map of each rail (`runs/ir_record.rst`, `make ir-record`). The
  reading of the closed chip's map is there too. At every virus hot spot the
  neighbourhood adds only 0.15 to 0.18 mV to the grid's plateau, and no spot
  lies over a macro, so no driver, strap or via change was made.
- Hand-off views (`make handoff`) of the run 015 build: GDS, LEF, Liberty
  and SPEF at the slow, typical and fast corners, netlist, scan chain order
  and SDC of each mode, and the hand-off notes (`doc/handoff.rst`). The kit
  has one set of extraction rules, so the three SPEF files hold the same
  extraction.

## Open

Release 1.1:

- At a release only the pin-level bench counts for mutants. On the draw of
  the mended RTL it catches 23 of 30 (bar 26) and 16 of 20 in the control
  logic (runs 025 and 026). Four survivors change only clock-gate enables and a drain
  count, argued power-only, and the probe bench catches them; two are stuck
  bits of the close-up, which the window bench catches; the close-up's term
  in the match gate's enable survives every bench of the sign-off and is
  argued to stay within the interface's 80-cycle wait (the unit bench
  catches it). The locked bench cannot change in this job, so `signoff run
  --release` fails on mutants alone on run 025's build, as it did on the
  builds before the mend (runs 019, 022 and 024).
  On the draw before the mend an equivalence attempt for each survivor
  (`make mutant-equiv`, run 023) and the sign-off's own proof with a
  30-minute limit (run 024) decided none; neither has been run on this
  draw. `doc/mutants.rst` gives each survivor and its argument.
- The close-up's phase inverted (control mutant 107) survives every bench;
  it ends with the same windows in the same order within the same bound.
- The repair's noise estimate flags the `core_rst_n` pad's net after global
  routing in run 026 (0.64 of the supply; 0.63 in run 025) and no net after
  detailed routing; it was read, not changed.
- The pin-level bench, locked in this job, passes with either of the two
  one-line faults above (its 12 runs, once each in the simulator, run 026).
  Only the window bench catches them, and it does not count at a release.
- The kit's TM2.bR is measured by the own check alone: the sign-off's DRC
  passed the 3 um ring of run 025, and the kit's deck run by hand on its
  topmetal2 table in deep mode reported no marker on a rebuild of that
  ring (run 026).
- A held host reset keeps the core gate open (DR-29): the interface tells the
  board to release it before the label idles, and the idle gates' bench now
  tests that behaviour; the power cost stays.

Release 1.0 items that stay open:

- Six mutants survive the pin-level bench, which alone counts at a release.
  Three are in the match stages' clock-gate enable; the others are the ring
  clear's reset term, the BIST bank issue in the tables step and a
  synchronizer without reset. The probe bench catches all but the
  synchronizer. `doc/mutants.rst` as of commit e2c3102 argues from the code,
  without a proof, why none shows at the pins; the page now covers the
  current draw.
- The `images` run draws more standard-cell power than the virus (36.1
  against 33.7 mW, run 015). The virus leads through its macros, and IR is
  analysed on the virus and BIST runs only.
- Six compare points of the rtl check rest on random cycles rather than a
  proof (sign-off note, run 015).
- The bench's 12 runs take 45 to 59 s together in the sign-off's build, over
  the 40 s that the sign-off asks for. The larger virus and capacity cases
  add most of it.
- A noise warning of the router on the `test_mode` net ahead of set and
  reset pins was not examined (run 008).
