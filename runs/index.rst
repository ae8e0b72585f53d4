Run records
===========

One row per run that decided something. Times are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, and with
ideal clocks before the clock tree. Overflow and DRC count are blank where
the run did not reach global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - partition, TAPS 4
     - d688a4f
     - placement
     - +67
     - 0
     - 
     - 
     - 
     - 143.856 x 89.910 um core
     - `subcarrier_placement.rst`
   * - partition, TAPS 3
     - 95a3d12
     - placement
     - +52.6
     - 0
     - -7.3
     - 
     - 
     - 143.856 x 89.910 um core, 51.3%
     - `subcarrier_placement.rst`
   * - partition, TAPS 3, chains restitched
     - d7af9eb
     - placement
     - +51.8
     - 0
     - -6.4
     - 
     - 
     - 143.856 x 89.910 um core, 51.3%
     - CI log
   * - partition, TAPS 3, trial tree and route
     - 95a3d12 build
     - global route, detailed route failed
     - -6.3
     - 
     - 
     - 0
     - DRT-0255 at the symbol SRAM pins
     - as above
     - `subcarrier_route_trial.rst`
   * - top, abstract of the placed partition
     - ec681f0
     - placement
     - +31
     - 0
     - +10
     - 
     - 
     - 625.174 x 209.82 um die
     - commit message
   * - top, abstract of the placed partition
     - 5f09a3b
     - placement
     - +89.0
     - 0
     - +15.1
     - 
     - 
     - 625.174 x 209.82 um die
     - commit message
   * - top grid alone, bump sources
     - 5f09a3b
     - IR drop
     - 
     - 
     - 
     - 
     - 
     - 1.31% VDD, 1.52% VSS
     - `ir_early_bare_grid.rst`
   * - own checks
     - 14f6e01
     - reset, scan, latency
     - 
     - 
     - 
     - 
     - 
     - 
     - `checks.rst`
   * - partition, first full pass
     - 453d698
     - GDS and sign-off run
     - +7.6
     - 0
     - -1.05
     - 0
     - 0 after routing, DRC passes
     - 141.48 x 88.56 um, 53.0%
     - `subcarrier_route.rst`
   * - top, first full pass
     - f0d11f0
     - GDS and sign-off run
     - +2.1
     - 0
     - -16.9
     - 0
     - 0 after routing, DRC passes
     - 615.67 x 207.12 um
     - `top_route.rst`
   * - flat timing, first full pass
     - f312e3d
     - both routed levels, SPEF
     - -68.4
     - -1139.6
     - -24.5
     - 
     - 
     - 
     - `top_route.rst`
   * - IR drop, first full pass
     - 6f4f8e1
     - both levels and the sum
     - 
     - 
     - 
     - 
     - 
     - sum 5.94%, top 3.72%, partition 0.91%
     - `ir_first_pass.rst`
   * - partition grid trials, own PSM on the first pass
     - 7e72723
     - IR drop, grid rebuilt
     - 
     - 
     - 
     - 
     - 
     - 0.39% VDD, 0.27% VSS (trial C)
     - `subcarrier_grid.rst`
   * - partition second pass, rst_n at 600 ps
     - 3db10b7
     - placement, stopped
     - -168 (reset tree)
     - 
     - 
     - 
     - 
     - 
     - `subcarrier_grid.rst`, specification timing budgets
   * - partition second pass
     - e75e0cb
     - global route
     - +0.2
     - 0
     - +15
     - 0
     - 
     - 141.48 x 88.56 um
     - `subcarrier_grid.rst`
   * - partition ECO on a p2 copy
     - 0222f18
     - detailed route, stopped on DRT-1231
     - +11.6
     - 0
     - +6.6 before the ECO
     - 
     - 
     - 113 hold and 9 slew buffers, 122 cells
     - `eco.rst`
   * - partition views against flat timing
     - 8310ee8
     - first-pass databases
     - 
     - 
     - err_in fast: flat -24.5, view -12.8
     - 
     - 
     - 
     - `views.rst`
   * - workload and idle power
     - 361a118
     - first-pass netlists, gate level
     - 
     - 
     - 
     - 
     - 
     - idle 3.13% of 221.6 mW
     - `power.rst`
   * - top grid and bumps, trials
     - 45e8f78, 1363cd9
     - IR drop on the placed first-pass top
     - 
     - 
     - 
     - 0
     - 
     - top 1.39% VDD, 1.31% VSS; sum 2.74%
     - `ir_grid_plan.rst`, `ir_budget.rst`
   * - top timing fixes, trial 1
     - 878a577
     - global route
     - +0.13; flat -1.4
     - 0
     - flat func fast -10.1
     - 0
     - 
     - 16,191 cells
     - `top_timing.rst`
   * - top timing fixes, trial 2
     - c8e3e88
     - global route
     - +0.16; flat -68.4
     - 0
     - flat fast -1.1
     - 0
     - 
     - 19,546 cells
     - `top_timing.rst`
   * - top timing fixes, trial 3
     - b6627d7
     - global route
     - +0.12; flat -6.2
     - 0
     - flat func fast -1.4
     - 0
     - 
     - 
     - `top_timing.rst`
   * - partition, second pass
     - 2413d26
     - GDS and sign-off run, SIGNOFF PASS
     - +19.8
     - 0
     - +7.1
     - 0
     - 0 after routing, DRC passes
     - 141.48 x 88.56 um, 54.4%
     - `subcarrier_second_pass.rst`
   * - partition ECO on the second pass
     - 0222f18
     - detailed route, stopped (90 violations, out of memory)
     - 
     - 
     - 
     - 
     - 90
     - 
     - `subcarrier_second_pass.rst`
   * - top, second pass
     - b6627d7
     - GDS and sign-off run
     - -0.86
     - -0.86
     - -7.4
     - 0
     - 0 after routing; DRC M4.W.3 1,459
     - 615.67 x 207.12 um
     - `top_second_pass.rst`
   * - flat timing, second pass
     - 821e767
     - both routed levels, SPEF
     - -1.6
     - -4.7
     - -5.4
     - 
     - 
     - 
     - `top_second_pass.rst`
   * - partition, M4 pads on the second pass
     - d4207df
     - GDS and sign-off run
     - +19.8
     - 0
     - +7.1
     - 
     - 0 after routing; kit deck clean of M4.W.3 on the whole GDS
     - 141.48 x 88.56 um outline
     - `subcarrier_m4_pads.rst`
   * - top, third pass
     - 4f6b2e0
     - GDS and sign-off run
     - see record
     - 0
     - see record
     - 0
     - 0 after routing
     - 615.67 x 207.12 um
     - `top_third_pass.rst`
   * - flat timing, third pass
     - 4f6b2e0
     - both routed levels, SPEF
     - -2.5
     - -3.6
     - +4.1
     - 
     - 
     - 
     - `top_third_pass.rst`
   * - partition, clean checkout
     - 627e5ab
     - GDS and sign-off run
     - +3.1
     - 0
     - +5.8
     - 
     - 0 after routing
     - 141.48 x 88.56 um outline
     - `top_fourth_pass.rst`
   * - top, fourth pass
     - 5c2d4a3
     - GDS and sign-off run
     - -16.6
     - -16.6
     - -11.2
     - 0
     - 1 (M6 short)
     - 615.67 x 207.12 um
     - `top_fourth_pass.rst`
   * - flat timing, fourth pass
     - 5e7bada
     - both routed levels, SPEF
     - -16.6
     - -16.6
     - -11.2
     - 
     - 
     - 
     - `top_fourth_pass.rst`
   * - top ECO, first (clock edits, hold, route of changed nets)
     - 4f890c0
     - routed top, sign-off SPEF
     - +9.2 (own check)
     - 0
     - +1.4 (own check)
     - 
     - 89 LVS shorts, 1,121 markers
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - clean-checkout make signoff, top
     - b71b539
     - routed, sign-off
     - +2.1
     - 0
     - +1.8
     - 
     - 0
     - 615.67 x 207.12 um
     - `clean_checkout_b71b539.rst`
   * - clean-checkout make signoff, partition
     - b71b539
     - routed, sign-off
     - +3.07
     - 0
     - +5.53
     - 
     - 0
     - 141.48 x 88.56 um outline
     - `clean_checkout_b71b539.rst`
   * - top ECO on the clean build of b71b539, edits by script (eco_t2)
     - 36bd075
     - routed, ECO's own checks
     - +15.2
     - 
     - -12.6
     - 
     - 0
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - top ECO, second round on eco_t2 (eco_t4), sign-off
     - 16229e4
     - routed, sign-off
     - +15.7
     - 0
     - +5.9
     - 
     - 138 routing, 100 DRC
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - top, port registers' edits at global route (g1), sign-off
     - d27edcb
     - routed, sign-off
     - +17.2 (ECO's check)
     - 
     - -1.9
     - 
     - 0
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - top, port registers' edits at global route, raised margins (g2), ECO's checks
     - de70efc
     - routed, ECO's own checks
     - +13.8
     - 
     - +0.3
     - 
     - 0 (router)
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - top, g2, sign-off and flat timing
     - 0a55fd3
     - routed, sign-off (all but ``record`` pass), flat timing PASS
     - +14.3
     - 
     - +0.3
     - 
     - 0
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - top, g2 with threshold-voltage swaps (g2_swap), sign-off subset
     - 1acabe7
     - routed, slack, routing, LVS, electrical, clocks
     - +14.3
     - 
     - +6.1
     - 
     - 0
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - partition, release run (clean checkout)
     - 0a55fd3
     - routed, SIGNOFF PASS, also ``--release``
     - +5.50
     - 
     - +8.00
     - 
     - 0
     - 141.48 x 88.56 um
     - `release_1_0.rst`
   * - top, release run, ECO swaps (12 cells, no route)
     - 32936f8
     - routed, sign-off (DRC unfinished at writing), flat timing FAIL
     - +20.6 (ECO's check)
     - 
     - +2.1 (ECO's check)
     - 
     - 0
     - 615.67 x 207.12 um
     - `release_1_0.rst`
   * - top, release run's swapped top, flat timing with the top's reference register
     - 4fada7e
     - routed, flat timing PASS (4 sessions), ECO check PASS
     - +11.2 (flat)
     - 0
     - +2.1 (flat)
     - 
     - 0
     - 615.67 x 207.12 um
     - `flat_reference.rst`
   * - partition, second release run (clean checkout)
     - e5cb3bd
     - routed, SIGNOFF PASS, also ``--release``
     - +3.07
     - 
     - +5.53
     - 
     - 0
     - 141.48 x 88.56 um
     - `release_1_0_second_run.rst`
   * - top, second release run (clean checkout; ECO passed it unchanged)
     - e5cb3bd
     - routed, SIGNOFF PASS; flat timing FAIL (-7.2 ps setup, one endpoint)
     - +13.7
     - 0
     - +0.3
     - 
     - 0
     - 615.67 x 207.12 um
     - `release_1_0_second_run.rst`
   * - top, release top with the partition's check tables (OpenSTA session, no rebuild)
     - be0bcf7
     - routed, model against flat: -4.7 ps at ``u_subcarrier4/scan_in[7]`` where flat read -7.2
     - -4.7
     - 
     - 
     - 
     - 
     - 615.67 x 207.12 um
     - `flat_model_edge.rst`
   * - top, trial on the release partition with the new views (rel4t), ECO swaps
     - 65f2111
     - routed, flat timing PASS; sign-off failed clocks (reset synchroniser 81.5 ps, before the sync-port fix)
     - +12.5 (flat)
     - 0
     - +0.9 (flat)
     - 
     - 0
     - 615.67 x 207.12 um
     - `flat_model_edge.rst`
   * - partition, third clean-checkout run
     - be0bcf7
     - routed, SIGNOFF PASS, also ``--release``
     - +3.07
     - 
     - +5.53
     - 
     - 0
     - 141.48 x 88.56 um
     - `third_clean_run.rst`
   * - top, third clean-checkout run (ECO swaps, resumed at the ECO step)
     - 2251e4e
     - routed, SIGNOFF PASS; flat timing PASS
     - +12.7
     - 0
     - +1.2
     - 
     - 0
     - 615.67 x 207.12 um
     - `third_clean_run.rst`
   * - views guard test (FLW-0959, FLW-0960 seen failing on spoiled inputs)
     - c8628a5
     - routed partition of the build folder, slow view
     - 
     - 
     - 
     - 
     - 
     - 
     - `flat_model_edge.rst`
   * - partition, release 1.1 run (fourth clean checkout, no hand step)
     - 79a8d1a
     - routed, SIGNOFF PASS, also ``--release``
     - +3.07
     - 
     - +5.53
     - 
     - 0
     - 141.48 x 88.56 um
     - `release_1_1.rst`
   * - top, release 1.1 run (ECO swaps, no route)
     - 79a8d1a
     - routed, SIGNOFF PASS; flat timing PASS (+18.5, +0.7)
     - +22.9
     - 0
     - +2.5
     - 
     - 0
     - 615.67 x 207.12 um
     - `release_1_1.rst`
   * - partition, clean checkout of 56092a1 on another machine
     - 56092a1
     - routed, SIGNOFF PASS
     - +5.50
     - 
     - +8.00
     - 
     - 
     - 141.48 x 88.56 um
     - `clean_checkout_56092a1.rst`
   * - top, clean checkout of 56092a1 on another machine (failed: ECO setup-swap crash)
     - 56092a1
     - routed; ECO check failed, ``make signoff`` failed
     - -6.12
     - 
     - +7.5
     - 
     - 
     - 615.67 x 207.12 um
     - `clean_checkout_56092a1.rst`
   * - partition, clean checkout of 6129564 (r12a)
     - 6129564
     - routed, SIGNOFF PASS
     - +4.41
     - 
     - +6.50
     - 
     - 
     - 141.48 x 88.56 um
     - `clean_checkout_6129564.rst`
   * - top, r12a, on that partition (ECO in its post-route round at the record)
     - 6129564
     - global route; routed before the ECO
     - +20.0; +18.7
     - 
     - -14.1 (fast, before swaps)
     - 
     - 
     - 615.67 x 207.12 um
     - `clean_checkout_6129564.rst`
   * - top, r12a, after the ECO's post-route round (failed: sign-off routing)
     - 6129564
     - routed; ECO checks pass; sign-off ``routing`` FAIL (72), ``drc`` stopped
     - +13.3
     - 
     - +4.0 (fast)
     - 
     - 72 (sign-off routing)
     - 615.67 x 207.12 um
     - `clean_checkout_6129564.rst`
   * - partition, clean checkout of f94c71a (r13c)
     - f94c71a
     - routed, SIGNOFF PASS (r12a's partition)
     - +4.41
     - 
     - +6.50
     - 
     - 
     - 141.48 x 88.56 um
     - `clean_checkout_f94c71a.rst`
   * - top, r13c, on that partition (ECO swaps running at the record)
     - f94c71a
     - global route; routed before the ECO; after setup swaps
     - +20.0; -11.9; +10.7
     - 
     - -1.8 (fast, before swaps)
     - 
     - 0 (router's report)
     - 615.67 x 207.12 um
     - `clean_checkout_f94c71a.rst`
   * - top trial frt, r12a's repaired top routed again by the flow's detailed route
     - 01b862d (ECO scripts)
     - routed; ECO checks fail on hold (2 endpoints), 22 swaps mend them
     - +14.5
     - 
     - -2.2 (fast)
     - 
     - 1 (M6 short, router's report)
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - top trial frt2, frt with M7 bands inside the partitions' edges
     - f94c71a (bands)
     - detailed route only
     - 
     - 
     - 
     - 
     - 0 (router's report, 4th optimization iteration)
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - top trial frt3, the whole post-route round at f94c71a's ECO scripts on r12a's repaired top
     - f94c71a (ECO scripts)
     - routed; swaps after the round; sign-off: every design check PASS, ``record`` FAIL (area)
     - +14.8
     - 
     - +5.0
     - 
     - 0
     - 615.67 x 207.12 um
     - `top_eco.rst`
   * - top trial exp2, release 1.1's partition, register edit at the tree
     - 6129564
     - global route; routed, passes the ECO's checks unchanged
     - +20.3; +34.9
     - 
     - +0.6 (fast)
     - 
     - 
     - 615.67 x 207.12 um
     - `top_clock.rst`, `clean_checkout_6129564.rst`
   * - r14a, make signoff of the ungated filter branch
     - f7d88b8
     - partition routed, SIGNOFF FAIL (clock slew 69.3 ps at TT); top stopped in its global-route step (port registers to +79.4 ps)
     - +11.5
     - 
     - +10.7
     - 
     - 0
     - 141.48 x 88.56 um partition
     - `filter_branch_layout.rst`
   * - r14c, make signoff with hand steps (fast-forwards, top resumed from its global route)
     - f45716f, top at f6ae507
     - both levels SIGNOFF PASS, partition --release PASS; flat timing PASS
     - partition +12.2; top +25.4; flat +24.0
     - 0
     - partition +9.9; top +7.8; flat +7.8
     - 
     - 0
     - 615.67 x 207.12 um
     - `filter_branch_layout.rst`
   * - r15a, make signoff of 814af24 in a path of r14c's length
     - 814af24; global route again at bc9ddfc
     - partition SIGNOFF PASS (r14c's figures); stopped in the top's detailed route; bc9ddfc's global-route step then gave r14c's figures, routed 0 violations, ECO passed with no swap; top sign-off stopped at the session's end with 25 checks passed, DRC, levels and record not ended
     - partition +12.2; top ECO +25.1
     - 0
     - partition +9.9; top ECO +7.6 (fast)
     - 
     - 0
     - 615.67 x 207.12 um
     - `port_skew_corners.rst`
   * - r15b, make signoff of 814af24 in a path of another length
     - 814af24
     - partition SIGNOFF PASS; top's global-route step moved the decoder word's gate behind 17 buffers (-11.7 ps slow, -90.2 ps fast); stopped in the top's detailed route
     - partition +12.6
     - 0
     - partition +8.3
     - 
     - 
     - 615.67 x 207.12 um
     - `port_skew_corners.rst`
   * - r15c, HEAD's flow from the top's global route on r15b's databases (hand steps)
     - bc9ddfc scripts
     - top SIGNOFF FAIL on record alone (cell area 2583.8 against 2331.2); port skew 29.2/30.9/30.3 ps; flat timing PASS
     - top +14.7; flat +14.1
     - 0
     - top +5.4; flat +5.4
     - 
     - 0
     - 615.67 x 207.12 um, 2583.8 um2 of top cells
     - `port_skew_corners.rst`
   * - r16t-gate, tree step alone on r15b's placed top, gate moves judged at WC and BC
     - 605aee6 without the lead step
     - placed top after the tree: top registers -17.0 to +36.8 ps, 4,833 hold buffers
     - 
     - 
     - 
     - 
     - 
     - 2516.3 um2 of top cells at the tree
     - `port_skew_corners.rst`
   * - r16t, r15b's placed top from the tree on (trial clone, no partition sign-off in it)
     - 605aee6
     - tree: lead +40.0 ps after two rounds, 1,888 hold buffers; routed 0 violations, ECO passed with no swap; top SIGNOFF FAIL on levels and record's power alone (no partition sign-off in the clone), port skew 25.9/31.9/38.2 ps
     - tree +11.8; top +7.4
     - 0
     - tree +6.9; top +5.5
     - 
     - 0
     - 2306.0 um2 of top cells at the tree, 2361.0 routed
     - `port_skew_corners.rst`
   * - r16u, tree step alone on r15a's placed top
     - 605aee6 without the lead step
     - placed top after the tree: r15a's slacks, 1,825 hold buffers, lead 29.8 ps
     - +12.2
     - 
     - +11.1
     - 
     - 
     - 2277.5 um2 of top cells at the tree
     - `port_skew_corners.rst`
   * - r16v, tree step alone on r15b's placed top with a lead of 200 ps
     - 605aee6, lead set in the clone's config
     - tree step failed with FLW-0968 after four rounds (+90.6 ps), as it should
     - 
     - 
     - 
     - 
     - 
     - 
     - `port_skew_corners.rst`
   * - r16a, make signoff of 605aee6 in a path of r15a's length
     - 605aee6
     - both levels SIGNOFF PASS (a third partition layout; top 29 checks, record included); every step of make signoff passed; port skew 36.8/32.5/28.8 ps
     - partition +7.7; top +19.5; flat +18.4
     - 0
     - partition +10.3; top +8.8; flat +8.8
     - 
     - 0
     - 615.67 x 207.12 um, 2311.1 um2 of top cells
     - `port_skew_corners.rst`
   * - r16b, make signoff of 605aee6 in a path of r15b's length
     - 605aee6
     - both levels SIGNOFF PASS (r15b's partition; top 29 checks, record included); every step of make signoff passed; port skew 28.8/32.0/38.3 ps
     - partition +12.6; top +6.2; flat +5.5
     - 0
     - partition +8.3; top +5.0; flat +5.0
     - 
     - 0
     - 615.67 x 207.12 um, 2361.0 um2 of top cells
     - `port_skew_corners.rst`
