.. ---------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ---------------------------------------------------------------------------

=====================
Lumpsucker-DM runs
=====================

1 Run table
===========

Each run that decided something is listed below with the stage that it
reached. Setup slack is at SS and hold slack at FF, with the committed
constraints. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - first_synthesis, LANES = 4
     - 1dc61ac
     - lsdm_part
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,946
     - 37,896
   * - first_synthesis, LANES = 3
     - 1dc61ac, LANES = 3
     - lsdm_part
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,320
     - 28,989
   * - first_placement
     - a49a71b
     - lsdm_part
     - detailed placement
     - +9.2
     - 0
     - \-
     - 0
     - \-
     - 6,302
     - 30,852
   * - first_placement
     - 98f8b4e
     - lsdm_top
     - detailed placement
     - -88.9
     - -2,059.5
     - \-
     - 0
     - \-
     - 2,586
     - 12,950
   * - first_placement
     - a49a71b
     - lsdm_top
     - detailed placement
     - +32.7
     - 0
     - \-
     - 0
     - \-
     - 2,588
     - 12,838
   * - first_route
     - a49a71b
     - lsdm_part
     - final (GDS, views)
     - +26.4
     - 0
     - +8.5
     - 0
     - 0
     - 6,812
     - 35,482
   * - first_route
     - 4a70f06
     - lsdm_top
     - global route, stopped
     - +14.7
     - 0
     - +10.0
     - 3 edges
     - \-
     - 3,624
     - 23,784
   * - part_signoff
     - e2333ce
     - lsdm_part
     - whole sign-off, SIGNOFF PASS
     - +34.6
     - 0
     - +7.9
     - \-
     - 0
     - 6,812
     - 28,708 synthesized
   * - top_route
     - 45551cb
     - lsdm_top
     - final (GDS)
     - +100.3
     - 0
     - +13.4
     - 0
     - 0
     - 3,199
     - 18,702
   * - top_route, ten words
     - f20df5b
     - lsdm_part
     - final (GDS, views)
     - +28.0
     - 0
     - +10.1
     - 0
     - 0
     - 7,327
     - 39,054
   * - top_route, ten words
     - f20df5b
     - lsdm_top
     - final (GDS)
     - +38.5
     - 0
     - +12.1
     - 0
     - 0
     - 3,148
     - 18,093
   * - signoff_runs, run 1
     - 07a266b
     - lsdm_part
     - whole sign-off, SIGNOFF PASS
     - +37.9
     - 0
     - +9.9
     - \-
     - 0
     - 7,327
     - 30,341 synthesized
   * - signoff_runs, run 2
     - 07a266b
     - lsdm_top
     - whole sign-off, ir failed (2.89%, 3.19%)
     - +93.2
     - 0
     - +13.9
     - 0
     - 0
     - 3,194
     - 18,350
   * - signoff_runs, run 3
     - 1ea85ab
     - lsdm_top
     - whole sign-off, SIGNOFF PASS
     - +69.6
     - 0
     - +13.2
     - 0
     - 0
     - 3,197
     - 18,922
   * - make_signoff, partition
     - 978aa14
     - lsdm_part
     - make signoff from a clean checkout, SIGNOFF PASS
     - +37.9
     - 0
     - +9.9
     - \-
     - 0
     - 7,327
     - 30,341 synthesized
   * - make_signoff, top
     - 978aa14
     - lsdm_top
     - make signoff from a clean checkout, SIGNOFF PASS
     - +69.6
     - 0
     - +13.2
     - 0
     - 0
     - 3,197
     - 18,922
   * - views, partition
     - 3070f1b
     - lsdm_part
     - hand-off views read back, project constraints on the final netlist
     - +30.86
     - 0
     - +10.08
     - \-
     - \-
     - \-
     - \-
   * - views, top
     - 3070f1b
     - lsdm_top
     - hand-off views read back, project constraints on the final netlist
     - +29.95
     - 0
     - +15.29
     - \-
     - \-
     - \-
     - \-
   * - clock_tree, partition
     - 3f2f9d4
     - lsdm_part
     - routed, stage report
     - +28.2
     - 0
     - +10.1
     - 0
     - 0
     - 7,251
     - 39,139
   * - clock_tree, top
     - 3f2f9d4
     - lsdm_top
     - routed, stage report
     - +20.9
     - 0
     - +12.6
     - 0
     - 0
     - 3,168
     - 18,517
   * - release, partition
     - dcbecf5
     - lsdm_part
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +36.8
     - 0
     - +9.8
     - \-
     - 0
     - 7,251
     - 30,341 synthesized
   * - release, top
     - dcbecf5
     - lsdm_top
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +25.0
     - 0
     - +12.5
     - 0
     - 0
     - 3,168
     - 18,517
   * - eco_parity, ECO'd top
     - ca79258
     - lsdm_top_eco
     - ECO routed, sign-off without DRC
     - +24.0
     - 0
     - +12.5
     - 0
     - \-
     - 3,182
     - 18,626
   * - release_1_1 first attempt, partition
     - c5fc18c
     - lsdm_part
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +36.8
     - 0
     - +9.8
     - \-
     - 0
     - 7,251
     - 30,341 synthesized
   * - release_1_1 first attempt, top
     - c5fc18c
     - lsdm_top
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +25.0
     - 0
     - +12.5
     - 0
     - 0
     - 3,168
     - 18,517
   * - release_1_1, partition
     - a053d76
     - lsdm_part
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +36.8
     - 0
     - +9.8
     - \-
     - 0
     - 7,251
     - 30,341 synthesized
   * - release_1_1, top
     - a053d76
     - lsdm_top
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +25.0
     - 0
     - +12.5
     - 0
     - 0
     - 3,168
     - 18,517
   * - release_1_1, ECO'd top
     - a053d76
     - lsdm_top_eco
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +24.0
     - 0
     - +12.5
     - 0
     - 0
     - 3,182
     - 18,626
   * - first_synthesis_l4, partition
     - 6a341a1
     - lsdm_part_l4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,369
     - 39,834
   * - first_synthesis_l4, top
     - 6a341a1
     - lsdm_top_l4
     - synthesis, with the routed partition's view
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,093
     - 10,974
   * - first_placement_l4, partition
     - 6a341a1
     - lsdm_part_l4
     - detailed placement
     - -13.0
     - -24.8
     - \-
     - 0
     - \-
     - 8,755
     - 42,864
   * - first_placement_l4, top
     - 6a341a1
     - lsdm_top_l4
     - detailed placement
     - +54.7
     - 0
     - \-
     - 0
     - \-
     - 2,859
     - 15,849
   * - first_pass_l4, partition
     - 6a341a1
     - lsdm_part_l4
     - routed, GDS, SIGNOFF PASS with 27 checks (run 2)
     - +39.8
     - 0
     - +9.7
     - 0
     - 0
     - 9,697
     - 52,871
   * - first_pass_l4, top, run 3
     - 6a341a1
     - lsdm_top_l4
     - routed, GDS (layout timing), sign-off stopped after electrical failed on one slew
     - +46.1
     - 0
     - +12.7
     - 0
     - 0
     - 3,148
     - 18,968
   * - first_pass_l4, top, run 4
     - 6e5b760
     - lsdm_top_l4
     - slew stage, routed, GDS, SIGNOFF PASS with 30 checks
     - +58.8
     - 0
     - +12.5
     - 0
     - 0
     - 3,148
     - 18,968
   * - release_2_0, partition
     - cf64968
     - lsdm_part
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +36.8
     - 0
     - +9.8
     - \-
     - 0
     - 7,251
     - 30,341 synthesized
   * - release_2_0, top
     - cf64968
     - lsdm_top
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +25.0
     - 0
     - +12.5
     - 0
     - 0
     - 3,168
     - 18,517
   * - release_2_0, ECO'd top
     - cf64968
     - lsdm_top_eco
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +24.0
     - 0
     - +12.5
     - 0
     - 0
     - 3,182
     - 18,626
   * - release_2_0, partition, four lanes
     - cf64968
     - lsdm_part_l4
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +39.8
     - 0
     - +9.7
     - 0
     - 0
     - 9,697
     - 52,871
   * - release_2_0, top, four lanes
     - cf64968
     - lsdm_top_l4
     - make signoff --release, clean checkout, SIGNOFF PASS
     - +58.8
     - 0
     - +12.5
     - 0
     - 0
     - 3,148
     - 18,968
   * - held_requests, partition, three lanes
     - eaf9622
     - lsdm_part
     - sign-off of each level, SIGNOFF PASS
     - +36.8
     - 0
     - +9.8
     - 0
     - 0
     - 7,251
     - 39,139
   * - held_requests, top, three lanes
     - eaf9622
     - lsdm_top
     - sign-off of each level, SIGNOFF PASS
     - +84.3
     - 0
     - +13.4
     - 0
     - 0
     - 3,270
     - 19,634
   * - held_requests, partition, four lanes
     - eaf9622
     - lsdm_part_l4
     - sign-off of each level, SIGNOFF PASS
     - +39.8
     - 0
     - +9.7
     - 0
     - 0
     - 9,697
     - 52,871
   * - held_requests, top, four lanes
     - eaf9622
     - lsdm_top_l4
     - sign-off of each level, SIGNOFF PASS
     - +40.8
     - 0
     - +12.6
     - 0
     - 0
     - 3,267
     - 19,614
   * - cut_request, partition, three lanes
     - e35e691
     - lsdm_part
     - make signoff, clean checkout, SIGNOFF PASS
     - +36.8
     - 0
     - +9.8
     - 0
     - 0
     - 7,251
     - 39,139
   * - cut_request, top, three lanes
     - e35e691
     - lsdm_top
     - make signoff, clean checkout, SIGNOFF PASS
     - +89.1
     - 0
     - +12.5
     - 0
     - 0
     - 3,196
     - 19,023
   * - cut_request, partition, four lanes
     - e35e691
     - lsdm_part_l4
     - make signoff, clean checkout, SIGNOFF PASS
     - +39.8
     - 0
     - +9.7
     - 0
     - 0
     - 9,697
     - 52,871
   * - cut_request, top, four lanes, place density 0.55
     - 3e03f39
     - lsdm_top_l4
     - global route, one gcell edge over capacity, stopped
     - -
     - -
     - -
     - 1
     - -
     - -
     - -
   * - cut_request, top, four lanes
     - e35e691
     - lsdm_top_l4
     - make signoff, clean checkout, SIGNOFF PASS
     - +10.9
     - 0
     - +13.9
     - 0
     - 0
     - 3,291
     - 19,617
   * - random_start, partition, three lanes
     - 60e24b9
     - lsdm_part
     - make signoff, clean checkout, SIGNOFF PASS
     - +36.8
     - 0
     - +9.8
     - 0
     - 0
     - 7,251
     - 39,139
   * - random_start, top, three lanes
     - 60e24b9
     - lsdm_top
     - make signoff, clean checkout, SIGNOFF PASS
     - +89.1
     - 0
     - +12.5
     - 0
     - 0
     - 3,196
     - 19,023
   * - random_start, partition, four lanes
     - 60e24b9
     - lsdm_part_l4
     - make signoff, clean checkout, SIGNOFF PASS
     - +39.8
     - 0
     - +9.7
     - 0
     - 0
     - 9,697
     - 52,871
   * - random_start, top, four lanes
     - 60e24b9
     - lsdm_top_l4
     - make signoff, clean checkout, SIGNOFF PASS
     - +10.9
     - 0
     - +13.9
     - 0
     - 0
     - 3,291
     - 19,617
