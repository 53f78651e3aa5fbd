Runs
====

Each run that decided something has a record in this folder. Timing is the
slow corner for setup and the fast corner for hold, in the flow's own view
unless the record says sign-off.

``signoff.csv`` is generated: the sign-off command writes it with
``--record`` (``make signoff``), and it holds the figures of run 026, the
sign-off of release 1.1's chip with the core ring's lines 5 um apart
(commit b0b9ab4).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area
   * - :doc:`001_trial_placement`
     - 30a8c0f
     - detailed placement, ideal clocks
     - +1.264
     - 0
     - not run
     - not run
     - not run
     - 51.9% of the core
   * - :doc:`002_first_bench`
     - 5837b67
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`003_equivalence`
     - 6557e2d
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`004_placed_equivalence`
     - 76ec938
     - detailed placement with scan
     - +0.647
     - 0
     - not run
     - not run
     - not run
     - 52.8% (53.7% with scan)
   * - :doc:`005_early_signoff`
     - 76ec938
     - detailed placement, early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`006_first_routed_chip`
     - 9ce1916
     - sealed, filled GDS
     - -0.314
     - -1.885
     - -0.005
     - 0
     - 0 router markers, decks not run
     - 732,974 um2, 53.2%
   * - :doc:`007_window_count`
     - 3bc3ade
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,277 cells at 32 windows
   * - :doc:`008_extraction_and_timing_eco`
     - 9391303
     - sealed, filled GDS, sign-off timing
     - +0.829 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 router markers
     - 3,860 um die
   * - :doc:`009_crossings_and_freeze`
     - 084bc72
     - sealed, filled GDS, sign-off without DRC and LVS
     - +0.905
     - 0
     - +0.085
     - 0
     - 0 router markers, decks not finished
     - 737,334 um2, 52.0%
   * - :doc:`010_power_and_ir`
     - d687d58
     - power and IR of every bench run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`011_density_fill`
     - f281faa
     - refilled GDS, sign-off DRC
     - n/a
     - n/a
     - n/a
     - n/a
     - 17 (NW.b)
     - n/a
   * - :doc:`012_bist_gate_and_full_signoff`
     - e696a3e
     - sealed, filled GDS, whole sign-off recorded: SIGNOFF PASS
     - +0.932 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 1 track on 1 gcell edge over the adjusted capacity, with free tracks
     - 0 router markers, 0 sign-off DRC markers
     - 744,134 um2, 52.1%
   * - :doc:`013_forty_windows`
     - 2350f13
     - routed at 40 windows on the 3,880 um die, sign-off timing and layout checks
     - +0.909 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 2 tracks on 2 gcell edges of Metal3
     - 0 router markers, sign-off DRC not run
     - 801,676 um2, 51.9%
   * - :doc:`014_closing_signoff`
     - 1a5db4f
     - make signoff from a clean clone, sealed and filled: SIGNOFF PASS, own checks pass
     - +0.909 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 2 tracks on 2 gcell edges of Metal3
     - 0 router markers, 0 sign-off DRC markers
     - 801,693 um2, 51.9%
   * - :doc:`015_release`
     - 34a7c35
     - release 1.0: make signoff from a clean clone, sealed and filled: SIGNOFF PASS, own checks pass; then signoff run --release
     - +0.909 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 2 tracks on 2 gcell edges of Metal3
     - 0 router markers, 0 sign-off DRC markers
     - 801,693 um2, 51.9%
   * - :doc:`016_idle_power`
     - 34a7c35
     - release 1.0 rebuilt to routing, power of the idle, workload and virus runs broken down by unit and clock segment
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`017_idle_gate_trial`
     - 34a7c35
     - clock tree to the final layout with the idle gate on the release 1.0 placement, two variants
     - +0.639 (variant 2)
     - 0
     - +0.089 (variant 2)
     - not read
     - 0 router markers
     - as release 1.0
   * - :doc:`018_idle_gates`
     - 1f2458a
     - release 1.1 RTL with idle gates, routed, power of four runs
     - +0.661
     - 0
     - +0.086
     - none
     - 0 router markers
     - 28,554 cells at synthesis
   * - :doc:`019_release_1_1_signoff`
     - 5572050
     - release 1.1: make signoff from a clean clone, sealed and filled: SIGNOFF PASS, own checks pass
     - +0.577 (sign-off)
     - 0
     - +0.077 (sign-off)
     - none
     - 0 router markers, 0 sign-off DRC markers
     - 800,472 um2, 52.4%
   * - :doc:`020_test_mode_net`
     - 17f5391
     - three builds to GDS: the test_mode pad net with spacing, then with a buffer near the pad
     - +0.645 (build C)
     - 0
     - +0.090 (build C)
     - 1 track on 1 gcell edge
     - 0 router markers
     - 801,551 um2 (flow report)
   * - :doc:`021_antenna_at_bank_4`
     - 17f5391
     - make signoff from a clean clone, stopped after the antenna check failed at bank 4
     - +0.645
     - 0
     - +0.090
     - 1 track on 1 gcell edge
     - 0 router markers; sign-off antenna 1 net over
     - 801,551 um2 (flow report)
   * - :doc:`022_release_1_1_rebuild`
     - 0973e1c
     - make signoff from a clean clone: sign-off killed for memory after 27 checks passed; own checks; release run beside it
     - +0.645
     - 0
     - +0.090
     - 1 track on 1 gcell edge
     - 0 router markers; sign-off antenna and LVS pass, DRC running at the record's writing
     - 801,551 um2 (flow report)
   * - :doc:`023_release_1_1_signoff`
     - 4f47a79
     - make signoff from a clean clone, alone: SIGNOFF PASS and the own checks; release run after it
     - +0.559 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 1 track on 1 gcell edge
     - sign-off DRC and LVS pass
     - 801,589 um2 (sign-off)
   * - :doc:`024_release_run_verdict`
     - 4f47a79
     - the release run on run 023's build, to its verdict: SIGNOFF FAIL on mutants alone; the mutants' proof with a longer limit
     - +0.559 (sign-off)
     - 0
     - +0.076 (sign-off)
     - n/a (run 023's build)
     - sign-off DRC and LVS pass
     - 801,589 um2 (sign-off)
   * - :doc:`025_window_close_up_signoff`
     - 65952af
     - make signoff from a clean clone, alone: SIGNOFF PASS and the own checks, after the window table's close-up; release run after it: SIGNOFF FAIL on mutants alone
     - +0.582 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 1 track on 1 gcell edge
     - 0 router markers; sign-off DRC and LVS pass
     - 829,016 um2 (sign-off)
   * - :doc:`026_ring_spacing_signoff`
     - b0b9ab4
     - make signoff from a clean clone, alone: SIGNOFF PASS and the own checks, with the core ring's lines 5 um apart and the window bench's two new tests
     - +0.590 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 1 track on 1 gcell edge
     - 0 router markers; sign-off DRC and LVS pass; no TM2.bR place (own check)
     - 829,596 um2 (sign-off)
   * - :doc:`027_handoff_views`
     - 2a887e8
     - make handoff and make hop-timing in a clean clone: the hand-off views of run 026's layout (routed DEF equal byte for byte)
     - n/a (run 026's layout)
     - n/a
     - hop +0.256
     - n/a (run 026's layout)
     - no TM2.bR place in the views' GDS (own check)
     - n/a (run 026's layout)
   * - :doc:`ir_record`
     - 646683f
     - IR hot spots of runs 010, 012 and 013
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
