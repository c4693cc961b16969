Runs
====

Up to R4, timing is at SS with the functional constraints. From R5 on,
setup is the worst at SS and hold the worst at FF over the functional,
shift and MBIST modes. Slack before the clock stage is with ideal clocks,
on estimated wires up to global routing, and on extracted wires after
detailed routing. Overflow counts gcell edges over their full capacity,
with the edges over the capacity that global routing keeps for itself in
parentheses. DRC is the router's marker count, or sign-off's for a
sign-off run. Area is the placed standard-cell area, or the synthesized
area for a synthesis run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R1
     - ``cpe_slice``
     - synthesis
     - -10 (estimate)
     -
     -
     -
     -
     - 1,690.5
     - ``r01_first_synthesis.rst``
   * - R1
     - ``tinos_cpe``
     - synthesis
     - 22 (estimate)
     -
     -
     -
     -
     - 6,691.4
     - ``r01_first_synthesis.rst``
   * - R2
     - ``cpe_slice``
     - ``6_eco``
     - 58.6
     - 0
     - 11.1
     - 0
     - not routed
     - 2,014.1
     - ``r02_slice_placement.rst``
   * - R2
     - ``cpe_slice``
     - ``7_clock`` (first tree)
     - 27.6
     - 0
     - -25.9
     -
     - not routed
     -
     - ``r02_slice_placement.rst``
   * - R3
     - ``cpe_slice``
     - ``4_global`` and landing checks
     - 23.7
     - 0
     - -7.6
     -
     - not routed
     - 1,978.4
     - ``r03_landing_checks.rst``
   * - R4
     - ``tinos_cpe``
     - ``6_eco``, first outline
     - 108.6
     - 0
     - 11.1
     -
     - not routed
     - 9,212.5
     - ``r04_top_outline.rst``
   * - R4
     - ``tinos_cpe``
     - ``6_eco``
     - 127.1
     - 0
     - 11.0
     - 0
     - not routed
     - 9,210.0
     - ``r04_top_outline.rst``
   * - R5
     - ``cpe_slice``
     - ``5_scan``
     - 172.7
     - 0
     - -9.4
     -
     - not routed
     - 2,258.1
     - ``r05_scan_chains.rst``
   * - R6
     - ``cpe_slice``
     - ``11_eco``, SRAMs on a leaf net
     - 142.7
     - 0
     - 8.0
     - 0 (2)
     - 0
     -
     - ``r06_slice_clock_tree.rst``
   * - R6
     - ``cpe_slice``
     - ``9_route``, own SRAM buffer, repairs in the tree's stage
     - -248.6
     - -40,928.8
     - 5.7
     -
     - not routed
     - 2,601.5
     - ``r06_slice_clock_tree.rst``
   * - R6
     - ``cpe_slice``
     - ``11_eco``, repairs in ``9_hold``
     - 125.5
     - 0
     - 4.7
     - 0 (1)
     - 0
     - 2,579.6
     - ``r06_slice_clock_tree.rst``
   * - R7
     - ``tinos_cpe``
     - ``10_route``, east macros off the grid
     -
     -
     -
     - 0 (250)
     - 282
     -
     - ``r07_top_routing.rst``
   * - R7
     - ``tinos_cpe``
     - ``10_route``, east macros on the grid
     -
     -
     -
     - 0 (13)
     - 1,003
     -
     - ``r07_top_routing.rst``
   * - R7
     - ``tinos_cpe``
     - ``11_eco``, east macros 16 nm off the grid
     - 41.1
     - 0
     - 9.2
     - 0 (3)
     - 0
     -
     - ``r07_top_routing.rst``
   * - R8
     - ``cpe_slice``
     - sign-off
     - 117.0
     - 0
     - 7.6
     - 0
     - 0
     - 2,503.6
     - ``r08_slice_signoff.rst``
   * - R9
     - ``tinos_cpe``
     - ``10_route``, buffering against crosstalk
     - -48.4
     - -1,495.2
     - 10.0
     -
     - not routed
     -
     - ``r09_top_supply_and_repair.rst``
   * - R9
     - ``tinos_cpe``
     - ``11_eco``, without that buffering
     - 127.5
     - 0
     - 9.0
     - 0
     - 0
     -
     - ``r09_top_supply_and_repair.rst``
   * - R10
     - ``cpe_slice``
     - ``11_eco``
     - 140.7
     - 0
     - 3.0
     - 0 (0)
     - 0
     - 2,480.4
     - ``r10_final_build.rst``
   * - R10
     - ``tinos_cpe``
     - ``11_eco``
     - 79.7
     - 0
     - 8.5
     - 0 (9)
     - 0
     - 9,004.8
     - ``r10_final_build.rst``
   * - R11
     - ``cpe_slice``
     - sign-off, SIGNOFF PASS
     - 146.8
     - 0
     - 1.1
     - 0
     - 0
     - 2,480.4
     - ``r11_signoff_runs.rst``
   * - R11
     - ``tinos_cpe``
     - sign-off, FAIL (gatesim, crossings, power, ir, drc, lvs)
     - 92.2
     - 0
     - 8.9
     - 0
     - 286,060 (misplaced slices)
     - 9,004.8
     - ``r11_signoff_runs.rst``
   * - R12
     - ``cpe_slice``
     - sign-off after ECO, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r12_second_signoff.rst``
   * - R12
     - ``tinos_cpe``
     - sign-off after ECO, FAIL
     - 106.5
     - 0
     - 8.5
     - 0 (13)
     - 63,065 (grid vias)
     - 9,178.3
     - ``r12_second_signoff.rst``
   * - R13
     - ``tinos_cpe``
     - sign-off, FAIL on pending rows only
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r13_third_signoff.rst``
   * - R14
     - ``cpe_slice``
     - sign-off of the R12 layout, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r14_assertions_and_ci.rst``
   * - R14
     - ``tinos_cpe``
     - sign-off of the R13 layout, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r14_assertions_and_ci.rst``
   * - R15
     - ``cpe_slice``
     - sign-off with the mutant checks, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r15_mutant_checks.rst``
   * - R15
     - ``tinos_cpe``
     - sign-off with the mutant checks, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r15_mutant_checks.rst``
   * - R16
     - ``cpe_slice``
     - rebuild with the flow library, sign-off PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r16_flow_library.rst``
   * - R16
     - ``tinos_cpe``
     - rebuild with the flow library, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r16_flow_library.rst``
   * - R17
     - ``cpe_slice``
     - sign-off with the live-bound check, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r16_flow_library.rst``
   * - R17
     - ``tinos_cpe``
     - sign-off with the live-bound check, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r16_flow_library.rst``
   * - R18
     - ``cpe_slice``
     - sign-off with the model's W_eff check, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r16_flow_library.rst``
   * - R18
     - ``tinos_cpe``
     - sign-off with the model's W_eff check, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r16_flow_library.rst``
   * - R19
     - ``cpe_slice``
     - sign-off with the mutant proofs in CI, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r16_flow_library.rst``
   * - R19
     - ``tinos_cpe``
     - sign-off with the mutant proofs in CI, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r16_flow_library.rst``
   * - R20
     - ``cpe_slice``
     - release build from a clean clone, sign-off PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r20_release_and_proofs.rst``
   * - R20
     - ``tinos_cpe``
     - release build from a clean clone, sign-off OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r20_release_and_proofs.rst``
   * - R21
     - ``cpe_slice``
     - sign-off with every survivor proved, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r20_release_and_proofs.rst``
   * - R21
     - ``tinos_cpe``
     - sign-off with every survivor proved, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r20_release_and_proofs.rst``
   * - R22
     - ``cpe_slice``
     - sign-off with the faults listed at the top, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r20_release_and_proofs.rst``
   * - R22
     - ``tinos_cpe``
     - sign-off with three faults, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r20_release_and_proofs.rst``
   * - R23
     - ``cpe_slice``
     - sign-off at the last commit, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r20_release_and_proofs.rst``
   * - R23
     - ``tinos_cpe``
     - sign-off at the last commit, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r20_release_and_proofs.rst``
   * - R24
     - ``tinos_cpe``
     - power and IR alone (OPEN on the two 'tool:' rows), 20 more DRC draws
     -
     -
     -
     -
     - 0
     - 8,992.4
     - ``r24_power_retry_and_drc_draws.rst``
   * - R24
     - ``cpe_slice``
     - 6 more DRC draws
     -
     -
     -
     -
     - 0
     - 2,503.5
     - ``r24_power_retry_and_drc_draws.rst``
   * - R25
     - ``cpe_slice``
     - sign-off at the last commit, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r24_power_retry_and_drc_draws.rst``
   * - R25
     - ``tinos_cpe``
     - sign-off at the last commit, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r24_power_retry_and_drc_draws.rst``
   * - R26
     - ``cpe_slice``
     - sign-off after the bench's floor history phase, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r26_floor_history_and_signoff.rst``
   * - R26
     - ``tinos_cpe``
     - sign-off after the bench's floor history phase, OPEN on the two 'tool:' rows
     - 113.1
     - 0
     - 7.6
     - 0 (7)
     - 0
     - 8,992.4
     - ``r26_floor_history_and_signoff.rst``
   * - R27
     - ``tinos_cpe``
     - power and IR alone on the R26 layout, FAIL on IR; with the slice
       feed bands, power, IR, slack and electrical alone, PASS
     - 120.1
     - 0
     - 8.7
     - not read
     - not run
     - not read
     - ``r27_slice_feed_bands.rst``
   * - R27
     - ``cpe_slice``
     - sign-off on the unchanged layout, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r27_slice_feed_bands.rst``
   * - R28
     - ``cpe_slice``
     - release 1.0 from a clean clone, sign-off with the release bars, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r28_release_1_0.rst``
   * - R28
     - ``tinos_cpe``
     - release 1.0 from a clean clone, sign-off with the release bars, PASS
     - 130.4
     - 0
     - 8.6
     - 0 (7)
     - 0
     - 8,896.0
     - ``r28_release_1_0.rst``
   * - R29
     - ``cpe_slice``
     - releases 1.0 and 1.1 from a clean clone, sign-off with the release
       bars, PASS
     - 147.0
     - 0
     - 9.7
     - 0 (0)
     - 0
     - 2,503.5
     - ``r29_release_1_1_eco.rst``
   * - R29
     - ``tinos_cpe``
     - release 1.0's top rebuilt byte for byte in the same run, sign-off
       with the release bars, PASS
     - 130.4
     - 0
     - 8.6
     - 0 (7)
     - 0
     - 8,896.0
     - ``r29_release_1_1_eco.rst``
   * - R29
     - ``tinos_cpe_eco``
     - release 1.1, the ECO on release 1.0's routed top, sign-off with the
       release bars, PASS
     - 130.0
     - 0
     - 8.6
     - incremental only (the routes it read ran 3 tracks over)
     - 0
     - 8,907.7
     - ``r29_release_1_1_eco.rst``
   * - R30
     - ``tinos_cpe_1g``
     - first build of the 1 GHz grade, routed; every project check but the
       top's floorplan check passed
     - 8.4
     - 0
     - 12.4
     -
     - 0
     - 9,369.6
     - ``r30_release_1_2_grade_1g.rst``
   * - R30
     - ``tinos_cpe_1g``
     - second build, SRAM repair derate and one M8 band: stopped at global
       route on hold in shift
     - 11.2 (global route)
     - 0
     - -21.9 (global route)
     -
     -
     -
     - ``r30_release_1_2_grade_1g.rst``
   * - R30
     - ``cpe_slice_1g``
     - release 1.2's slice, sign-off with the release bars, PASS
     - 95.6
     - 0
     - 6.0
     - 0 (1)
     - 0
     - 2,526.1
     - ``r30_release_1_2_grade_1g.rst``
   * - R30
     - ``tinos_cpe_1g``
     - release 1.2's top, release 1.1's pins, sign-off with the release
       bars, PASS
     - 69.8
     - 0
     - 5.2
     - 0 (4)
     - 0
     - 9,141.2
     - ``r30_release_1_2_grade_1g.rst``
   * - R31
     - ``cpe_slice_1g_spares``
     - release 1.3's slice, 20 spare groups, sign-off with the release
       bars, PASS
     - 82.4
     - 0
     - 11.6
     - 0 (3)
     - 0
     - 2,617.9
     - ``r31_release_1_3_spares.rst``
   * - R31
     - ``tinos_cpe_1g_spares``
     - release 1.3's top, 51 spare groups, release 1.2's pins, sign-off
       with the release bars, PASS
     - 59.5
     - 0
     - 6.5
     - 0 (6)
     - 0
     - 9,247.2
     - ``r31_release_1_3_spares.rst``
   * - R32
     - ``cpe_slice_1g_spares``
     - first build with the mends: pins placed anew, LEF unlike release
       1.3's, stopped before sign-off and built again
     - 94.1 (ECO stage)
     - 0
     - 8.5 (ECO stage)
     -
     -
     -
     - ``r32_release_1_4_mends.rst``
   * - R32
     - ``tinos_cpe_1g_spares``
     - first build, on that slice, stopped with it
     - 27.6 (ECO stage)
     - 0
     - 9.4 (ECO stage)
     -
     -
     -
     - ``r32_release_1_4_mends.rst``
   * - R32
     - ``tinos_cpe_1g_spares``
     - the first reservation mend on release 1.3's pins, sign-off with
       --record, PASS; set aside when the review showed the mend starves a
       legal request
     - 46.4
     - 0
     - 8.1
     - 0 (6)
     - 0
     - 9,799.9
     - ``r32_release_1_4_mends.rst``
   * - R32
     - ``cpe_slice_1g_spares``
     - release 1.4's slice, the mends, release 1.3's pins, sign-off with
       the release bars, PASS
     - 102.1
     - 0
     - 1.8
     - 0 (6)
     - 0
     - 2,581.1
     - ``r32_release_1_4_mends.rst``
   * - R32
     - ``tinos_cpe_1g_spares``
     - release 1.4's top, the mends, release 1.3's pins, sign-off with the
       release bars, PASS
     - 49.9
     - 0
     - 8.2
     - 0 (49)
     - 0
     - 9,778.0
     - ``r32_release_1_4_mends.rst``
   * - R33
     - ``cpe_slice_1g_spares``
     - first build of the mended admission unit without the hold limit;
       the whole run with --record stopped at the lock check, the bench
       having been edited, and the bench edit was taken out
     - 92.6 (ECO stage)
     - 0
     - 7.4 (ECO stage)
     -
     -
     -
     - ``r33_release_1_5_admission.rst``
   * - R33
     - ``tinos_cpe_1g_spares``
     - the working build's top, laid out on the first slice's views since
       its stages after the floorplan did not hash them; sign-off with
       --record, PASS; set aside for the release run's clean build
     - 42.9
     - 0
     - 8.0
     - 0 (17)
     - 0
     - 9,834.2
     - ``r33_release_1_5_admission.rst``
   * - R33
     - ``cpe_slice_1g_spares``
     - release 1.5's slice, the admission unit mended, release 1.3's pins,
       sign-off with the release bars, PASS
     - 87.2
     - 0
     - 9.0
     - 0 (1)
     - 0
     - 2,813.3
     - ``r33_release_1_5_admission.rst``
   * - R33
     - ``tinos_cpe_1g_spares``
     - release 1.5's top, on that slice, sign-off with the release bars,
       PASS
     - 56.8
     - 0
     - 8.7
     - 0 (40)
     - 0
     - 9,799.2
     - ``r33_release_1_5_admission.rst``
   * - R34
     - ``tinos_cpe_1g_spares``
     - first build of the mended pool with release 1.5's flow; flat timing
       failed hold at FF (-0.1 ps) and sign-off's slack group failed hold
       (-5.1 ps) at input ports that the flow read at +7.3 ps
     - 78.9 (ECO stage)
     - 0
     - -5.1 (sign-off)
     - 0 (9)
     -
     - 9,770.5
     - ``r34_release_1_6_reservation.rst``
   * - R34
     - ``tinos_cpe_1g_spares``
     - the ECO stage with its port reference on the routed wires, 2,925
       hold buffers; stopped at the IR budget, ``VSS`` 1.504% of the top's
       1.5%
     - 78.8 (ECO stage)
     - 0
     - 11.0 (ECO stage)
     - 0 (9)
     - 0
     - 9,986.7
     - ``r34_release_1_6_reservation.rst``
   * - R34
     - ``cpe_slice_1g_spares``
     - release 1.6's slice, byte for byte release 1.5's, sign-off with the
       release bars, PASS
     - 87.2
     - 0
     - 9.0
     - 0 (1)
     - 0
     - 2,813.3
     - ``r34_release_1_6_reservation.rst``
   * - R34
     - ``tinos_cpe_1g_spares``
     - release 1.6's top, the reservation's take mended, SLVT given back to
       LVT with 60 ps of setup kept, sign-off with the release bars, PASS
     - 50.5
     - 0
     - 10.6
     - 0 (9)
     - 0
     - 9,986.7
     - ``r34_release_1_6_reservation.rst``
