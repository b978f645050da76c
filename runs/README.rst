Runs
====

Each row is one run of the flow at the commit given, on the IHP SG13G2 kit at the slow corner for setup. Runs that
decided something have a record in this folder, named by their number. Slack marked *ideal* rests on an ideal clock
(before the clock tree). Slack marked *est.* is on wires estimated from placement or global routes, *ext.* on
extracted wires. Worst hold is at the fast corner, and before the tree it comes before any hold repair. Overflow is
the global router's total in tracks, and the DRC count is the detailed router's own violations. Sign-off's KLayout
decks ran on the routed partition only (run 007, no marker). Cells leave out fill, and utilization is standard-cell
area over the rows. From run 014 the area is sign-off's cell area.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC count
     - area (um2) / utilization
     - cells
   * - 001
     - 2026-12-23
     - ``28911a5``
     - ``che_branch``, 3 taps
     - synthesis
     - 0.433 ideal
     - 0
     - 
     - 
     - 
     - 216,565
     - 11,806
   * - 001
     - 2026-12-23
     - ``28911a5``
     - ``che_branch``, 4 taps
     - synthesis
     - 0.696 ideal
     - 0
     - 
     - 
     - 
     - 232,223
     - 12,883
   * - 001
     - 2026-12-23
     - ``28911a5``
     - ``che_branch``, 5 taps
     - synthesis
     - 0.972 ideal
     - 0
     - 
     - 
     - 
     - 248,972
     - 14,043
   * - 001
     - 2026-12-23
     - ``28911a5``
     - ``che_top``
     - synthesis
     - -1.890 ideal
     - 
     - 
     - 
     - 
     - 
     - 15,057
   * - 002
     - 2026-12-23
     - ``0bc2f16``
     - ``che_branch``
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 291,830 with scan / 51.9%
     - 14,043
   * - 003
     - 2026-12-23
     - ``0bc2f16``
     - ``che_branch``
     - placement
     - 0.551 ideal, est.
     - 0
     - -0.301
     - 
     - 
     - 307,307 / 52.5%
     - 16,185
   * - 003
     - 2026-12-23
     - ``0bc2f16``
     - ``che_top``
     - placement
     - -0.080 ideal, est.
     - -0.094
     - 0.049
     - 
     - 
     - 273,691 / 57.0%
     - 17,862
   * - 003
     - 2026-12-23
     - ``d6d5d17``
     - ``che_top``
     - placement
     - 0.367 ideal, est.
     - 0
     - 
     - 
     - 
     - 
     - 
   * - 004
     - 2026-12-23
     - ``28911a5``
     - ``che_top``, product path
     - placement
     - 0.680 ideal, est. (arrival 8.671)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 004
     - 2026-12-23
     - ``1cec419``
     - ``che_top``, product path held to 5.7 ns
     - placement (scratch)
     - 0.298 ideal, est.
     - 0
     - 
     - 
     - 
     - 
     - 
   * - 005
     - 2026-12-23
     - ``3fe6033``
     - ``che_top``
     - global route
     - 0.367 ideal, est.
     - 0
     - 
     - 35,100 (report)
     - 
     - strip 53 to 69% by quarter
     - 
   * - 005
     - 2026-12-23
     - ``1cec419``
     - ``che_top``
     - global route
     - 0.596 ideal, est.
     - 0
     - 0.049
     - 575
     - 
     - 303,839 / 63.3%
     - 22,108
   * - 005
     - 2026-12-23
     - ``424ecae``
     - ``che_top``
     - global route
     - 0.178 ideal, est.
     - 0
     - 0.072
     - 1,698
     - 
     - 302,791 / 63.1%
     - 21,867
   * - 006
     - 2026-12-23
     - ``918fad6``, channel at 70 um
     - ``che_branch``
     - global route
     - 1.512 est.
     - 0
     - 0.102
     - 3,058
     - 
     - 326,944 / 55.9%
     - 17,291
   * - 007
     - 2026-12-23
     - ``e3997cb``
     - ``che_branch``
     - global route
     - 1.303 est.
     - 0
     - 0.102
     - 0
     - 
     - 322,677 / 55.2%
     - 17,097
   * - 007
     - 2026-12-23
     - ``e3997cb``
     - ``che_branch``
     - GDS, timing sign-off checks
     - 1.309 ext. (sign-off 1.345)
     - 0
     - 0.133 (sign-off 0.135)
     - 0
     - 0
     - 324,533 / 55.5%
     - 17,350
   * - 005
     - 2026-12-23
     - ``d4035e2``
     - ``che_top``
     - global route
     - 0.514 ideal, est.
     - 0
     - 0.073
     - 570
     - 
     - 302,791 / 63.1%
     - 21,867
   * - 005
     - 2026-12-23
     - ``569f039``, routed partition's views
     - ``che_top``
     - global route
     - 0.428 ideal, est.
     - 0
     - 0.075
     - 745
     - 
     - 312,258 / 65.0%
     - 23,066
   * - 005
     - 2026-12-23
     - ``2990c07``, routed partition's views
     - ``che_top``
     - global route
     - 0.810 ideal, est.
     - 0
     - 0.071
     - 0
     - 
     - 298,794 / 62.2%
     - 21,370
   * - 008
     - 2026-12-23
     - ``be9ddfa``
     - ``che_top``
     - placement
     - 0.528 ideal, est.
     - 0
     - 0.070
     - 
     - 
     - 286,015 / 59.6%
     - 19,637
   * - 008
     - 2026-12-23
     - ``be9ddfa``
     - ``che_top``
     - global route
     - 0.499 est.
     - 0
     - 0.077
     - 5
     - 
     - 322,800 / 67.2%
     - 24,033
   * - 008
     - 2026-12-23
     - ``be9ddfa``
     - ``che_top``
     - GDS, timing sign-off checks
     - 0.558 ext. (sign-off 0.218)
     - 0
     - 0.076 (sign-off 0.077)
     - 
     - 0
     - 322,800 / 67.2%
     - 24,033
   * - 009
     - 2026-12-23
     - ``e1695b7``
     - ``che_branch``
     - whole sign-off, SIGNOFF PASS
     - 1.365 sign-off
     - 0
     - 0.141 sign-off
     - 0
     - 0
     - 324,498 / 55.5%
     - 17,345
   * - 010
     - 2026-12-23
     - ``077107d``
     - ``che_branch``
     - whole sign-off, SIGNOFF PASS
     - 1.365 sign-off
     - 0
     - 0.141 sign-off
     - 0
     - 0
     - 324,498 / 55.5%
     - 17,345
   * - 010
     - 2026-12-23
     - ``00f99fc``
     - ``che_top``
     - whole sign-off, SIGNOFF PASS
     - 0.671 sign-off
     - 0
     - 0.077 sign-off
     - 0
     - 0
     - 322,800 / 67.2%
     - 24,033
   * - 011
     - 2026-12-23
     - ``c8f2d3e``
     - ``che_branch``
     - final database
     - 1.565 ext.
     - 0
     - 0.129
     - 0
     - 0
     - 325,253 / 55.6%
     - 17,494
   * - 011
     - 2026-12-23
     - ``c8f2d3e``
     - ``che_top``
     - final database
     - 1.486 ext.
     - 0
     - 0.075
     - 0
     - 0
     - 289,850 / 60.4%
     - 19,654
   * - 012
     - 2026-12-23
     - ``3984748``
     - ``che_branch``
     - whole sign-off, SIGNOFF PASS
     - 1.647 sign-off
     - 0
     - 0.134 sign-off
     - 0
     - 0
     - 325,540
     - 17,521
   * - 012
     - 2026-12-23
     - ``3984748``
     - ``che_top``
     - whole sign-off, SIGNOFF PASS
     - 1.169 sign-off
     - 0
     - 0.058 sign-off
     - 0
     - 0
     - 289,320
     - 19,893
   * - 013
     - 2026-12-23
     - ``cfbd730``
     - ``che_branch``
     - release 1.0, SIGNOFF PASS
     - 1.647 sign-off
     - 0
     - 0.134 sign-off
     - 0
     - 0
     - 325,540
     - 17,521
   * - 013
     - 2026-12-23
     - ``cfbd730``
     - ``che_top``
     - release 1.0, SIGNOFF PASS
     - 1.169 sign-off
     - 0
     - 0.058 sign-off
     - 0
     - 0
     - 289,320
     - 19,893
   * - 014
     - 2026-12-24
     - ``b7ce9a4``
     - ``che_branch``
     - release 1.1, SIGNOFF PASS
     - 1.647 sign-off
     - 0
     - 0.134 sign-off
     - 0
     - 0
     - 325,541
     - 17,521
   * - 014
     - 2026-12-24
     - ``b7ce9a4``
     - ``che_top``, release 1.0 rebuilt
     - whole sign-off, SIGNOFF PASS
     - 1.169 sign-off
     - 0
     - 0.058 sign-off
     - 0
     - 0
     - 289,315
     - 19,893
   * - 014
     - 2026-12-24
     - ``b7ce9a4``
     - ``che_top_eco``
     - release 1.1 (ECO), SIGNOFF PASS
     - 1.021 sign-off
     - 0
     - 0.071 sign-off
     - 0
     - 0
     - 296,391
     - 20,092
   * - 015
     - 2026-12-24
     - ``8ce00ee``
     - ``che_branch`` of release 1.1, one spare cluster added
     - seven sign-off checks, all passed with the clock pins tied
     - 
     - 
     - 
     - 
     - 0
     - 
     - 17,538
   * - 016
     - 2026-12-24
     - ``8ce00ee``
     - ``che_branch``, 20 spare clusters
     - release 1.2, SIGNOFF PASS
     - 1.343 sign-off
     - 0
     - 0.134 sign-off
     - 0
     - 0
     - 330,651
     - 17,799
   * - 016
     - 2026-12-24
     - ``8ce00ee``
     - ``che_top``, 17 spare clusters
     - release 1.2, SIGNOFF PASS
     - 1.530 sign-off
     - 0
     - 0.080 sign-off
     - 0
     - 0
     - 300,579
     - 20,035
   * - 017
     - 2026-12-24
     - ``6a24527``
     - ``che_branch``
     - release 1.2's partition, SIGNOFF PASS
     - 1.343 sign-off
     - 0
     - 0.134 sign-off
     - 0
     - 0
     - 330,651
     - 17,799
   * - 017
     - 2026-12-24
     - ``6a24527``
     - ``che_top``
     - release 1.2 rebuilt, checksums matched, SIGNOFF PASS
     - 1.530 sign-off
     - 0
     - 0.080 sign-off
     - 0
     - 0
     - 300,579
     - 20,035
   * - 017
     - 2026-12-24
     - ``6a24527``
     - ``che_top_eco``
     - release 1.3, metal-only ECO, SIGNOFF PASS
     - 1.530 sign-off
     - 0
     - 0.080 sign-off
     - 0
     - 0
     - 300,579
     - 20,035
   * - 018
     - 2026-12-24
     - ``894bad9``
     - ``che_branch``, merged baseline
     - route, power check alone: 19.820 mW
     - 1.285 ext.
     - 0
     - 0.131
     - 0
     - 0
     - 330,651
     - 17,799
   * - 018
     - 2026-12-24
     - ``894bad9``
     - ``che_top``, merged baseline
     - route, power check alone: 21.774 mW (chip 101.053 mW)
     - 1.287 ext.
     - 0
     - 0.076
     - 0
     - 0
     - 302,598
     - 20,228
   * - 018
     - 2026-12-24
     - working tree
     - ``che_branch``, all gates with the write-data gate
     - global route, overflow over the limit
     - 
     - 
     - 
     - 3
     - 
     - 
     - 
   * - 018
     - 2026-12-24
     - working tree
     - ``che_branch``, routability-driven, 30 um corners
     - route, power check alone: 13.956 mW; mutants 25 of 30 at both levels
     - 1.596 ext.
     - 0
     - 0.131
     - 0
     - 0
     - 
     - 
   * - 018
     - 2026-12-24
     - working tree
     - ``che_branch``, valid on its own line, 30 um corners
     - global route, overflow over the limit
     - 
     - 
     - 
     - 2
     - 
     - 
     - 
   * - 018
     - 2026-12-24
     - ``5eb7964``
     - ``che_branch``, release 1.4
     - release 1.4, SIGNOFF PASS
     - 1.667 sign-off
     - 0
     - 0.136 sign-off
     - 0
     - 0
     - 337,384
     - 18,406
   * - 018
     - 2026-12-24
     - ``5eb7964``
     - ``che_top``, release 1.4
     - release 1.4, SIGNOFF PASS; clock spread 0.338 ns missed
     - 0.905 sign-off
     - 0
     - 0.078 sign-off
     - 5
     - 0
     - 300,913
     - 20,213
   * - 019
     - 2026-12-25
     - ``03851e4``
     - ``che_branch``, release 1.4
     - release 1.4, SIGNOFF PASS, layout equal to run 018's
     - 1.667 sign-off
     - 0
     - 0.136 sign-off
     - 0
     - 0
     - 337,384
     - 18,406
   * - 019
     - 2026-12-25
     - ``03851e4``
     - ``che_top``, release 1.4
     - release 1.4, SIGNOFF PASS, every own check passed; tree balanced again on global routes
     - 0.992 sign-off
     - 0
     - 0.077 sign-off
     - 4
     - 0
     - 299,788
     - 20,155
   * - 020
     - 2026-12-25
     - ``9c829de``
     - ``che_branch``, port budgets
     - SIGNOFF PASS, closed to the budgets that the routed top meets
     - 1.020 sign-off
     - 0
     - 0.137 sign-off
     - 16
     - 0
     - 338,714
     - 18,582
   * - 020
     - 2026-12-25
     - ``9c829de``
     - ``che_top``, port budgets
     - SIGNOFF PASS, every own check passed; partitions' reset apart from the top's reset tree
     - 2.135 sign-off
     - 0
     - 0.077 sign-off
     - 0
     - 0
     - 302,522
     - 20,459
