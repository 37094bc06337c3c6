Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the
setup uncertainty. Placement rows use ideal clocks and estimated parasitics
in the sign-off view (``scan_en`` at 0). Rows from the clock tree on are the
flow's own figures, with propagated clocks, ``scan_en`` left free, and the
parasitics of their stage. Area is standard-cell area. "Commit" is the
commit whose files made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - tile-place-1
     - spa_tile
     - place
     - -479 core
     - -214.3
     - not read
     - not run
     - not run
     - 4,062 (synthesis)
     - RTL of b0673e1
   * - tile-place-2
     - spa_tile
     - place
     - -6.1 core
     - -0.046
     - not read
     - not run
     - not run
     - 4,407
     - 4f513fd
   * - cluster-place-1
     - spa_cluster
     - place
     - -371 core
     - -160.6
     - 13.9
     - not run
     - not run
     - not read
     - 4f513fd
   * - cluster-place-4
     - spa_cluster
     - place
     - -330 core, +558 link
     - -149.8
     - 10.3
     - not run
     - not run
     - 128,446
     - 4f513fd
   * - tile-place-3
     - spa_tile
     - place
     - -6.0 core
     - -0.026
     - not read
     - not run
     - not run
     - 3,845
     - 8b9016f
   * - tile-cts-1
     - spa_tile
     - clock tree
     - +0.13 core (propagated)
     - 0
     - +15.0 (margin met)
     - not run
     - not run
     - 4,227 before repair
     - 23f404b
   * - tile-route-1
     - spa_tile
     - detailed route, stopped in pass 3
     - +0.02 core at global route
     - 0
     - +15.0 at global route
     - 0
     - 6,786 after pass 2
     - not read
     - 23f404b
   * - tile-route-2
     - spa_tile
     - routed and final database, no GDS
     - -18.2 core at global route
     - -0.018
     - +15.1 at global route
     - 2 (left to detailed routing)
     - 0 after pass 7 (21,943 after pass 0)
     - not read
     - bda018d
   * - cluster-place-5
     - spa_cluster
     - place
     - -26.1 core, +545.9 link
     - -0.97
     - 10.3
     - not run
     - not run
     - 119,740 with macros
     - 74b47c5
   * - cluster-cts-1
     - spa_cluster
     - clock tree, tile views from its clock tree
     - -194 core (propagated)
     - -86.4
     - -63.7
     - not run
     - not run
     - not read
     - 74b47c5
   * - tile-eco-1
     - spa_tile
     - ECO on the routed tile, GDS, sign-off
     - +3.9 core (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 4,266
     - 826a7b2
   * - cluster-place-6
     - spa_cluster
     - place, channel cells moved, soft blockages
     - -25.9 core (flow)
     - -3.38
     - not read
     - not run
     - not run
     - not read
     - 99ed141
   * - cluster-cts-2
     - spa_cluster
     - clock tree with the tile trunk
     - -167 core (propagated)
     - -83.4
     - -63.4
     - not run
     - not run
     - not read
     - 99ed141
   * - cluster-route-2
     - spa_cluster
     - global route, stopped at GRT-0116
     - not read
     - not read
     - not read
     - 15,809
     - not run
     - not read
     - cfd90d5
   * - cluster-place-7
     - spa_cluster
     - place, channel rows taken out
     - -35.6 core (flow)
     - -4.61
     - not read
     - not run
     - not run
     - not read
     - 826a7b2
   * - cluster-cts-3
     - spa_cluster
     - clock tree with the tile trunk
     - -204 core (propagated)
     - -130.1
     - -83.1
     - not run
     - not run
     - not read
     - 826a7b2
   * - cluster-route-3
     - spa_cluster
     - global route, two detailed passes by hand, the second stopped at 60%
     - not read
     - not read
     - not read
     - 4,604
     - 73,501 after pass 0
     - not read
     - 1777577
   * - cluster-place-8
     - spa_cluster
     - place, state arbiter guided around the banks, timing-driven buffers kept (stopped, not kept)
     - -2,378 core (flow, repair's start)
     - -8,556 (flow)
     - not read
     - not run
     - not run
     - not read
     - uncommitted trial on 1480d3e's parent
   * - cluster-place-9
     - spa_cluster
     - place, as cluster-place-8 with timing-driven buffers virtual (stopped, not kept)
     - -548 core (before repair)
     - -435.6
     - not read
     - not run
     - not run
     - not read
     - uncommitted trial on 1480d3e's parent
   * - cluster-place-10
     - spa_cluster
     - place, channel rows taken out at the floorplan
     - -24.0 core
     - -3.20
     - +10.1
     - not run
     - not run
     - not read
     - 1480d3e
   * - cluster-cts-4
     - spa_cluster
     - clock tree with the tile trunk
     - -211 core (flow)
     - -98.7 (flow)
     - -47.9 (flow)
     - not run
     - not run
     - not read
     - 1480d3e
   * - cluster-route-4
     - spa_cluster
     - global and detailed route (ten passes), fill, final report, GDS
     - see routed-top.rst
     - see routed-top.rst
     - see routed-top.rst
     - 0
     - 0 after pass 9 (40,482 after pass 0)
     - 10,642 with taps
     - 1480d3e
   * - cluster-place-11
     - spa_cluster
     - place, port buffers beside their pins
     - -3.5 core
     - -0.04
     - not read
     - not run
     - not run
     - not read
     - 325911e
   * - cluster-cts-5
     - spa_cluster
     - clock tree, gated branches balanced (SRAMs and leaves not yet)
     - -180.3 core (sign-off view); -188.6 (flow)
     - -85.4 (sign-off view); -101.2 (flow)
     - -152.1 (both views)
     - not run
     - not run
     - not read
     - uncommitted step to 325911e
   * - cluster-cts-6
     - spa_cluster
     - clock tree, SRAMs and ungated leaves balanced too
     - -191.2 core (sign-off view); -186.0 (flow)
     - -110.4 (sign-off view); -108.4 (flow)
     - -4.2 (sign-off view); -7.2 (flow)
     - not run
     - not run
     - not read
     - uncommitted step to 325911e
   * - cluster-cts-7
     - spa_cluster
     - clock tree, design rules repaired after the tree's repair
     - -190.8 core (sign-off view); -185.6 (flow)
     - -91.6 (sign-off view)
     - -25.6 (both views)
     - not run
     - not run
     - not read
     - 325911e
   * - cluster-grt-7
     - spa_cluster
     - global route of cluster-cts-7, no repair (stopped there)
     - -87.8 (flow)
     - -14.3 (flow)
     - not read
     - 0
     - not run
     - not read
     - 325911e
   * - cluster-trial-cts-1
     - spa_cluster
     - clock tree, trial build from the tile's placed and tree-stage views
     - -175.2 core (sign-off view); -180.8 (flow)
     - -119.3 (sign-off view)
     - -86.6 (flow)
     - not run
     - not run
     - not read
     - 6a027ab
   * - cluster-trial-cts-2
     - spa_cluster
     - clock tree, the same placement, SRAM clock buffers and clock slew repair
     - -155.9 core (sign-off view and flow)
     - -89.8 (sign-off view)
     - +15.0 (flow)
     - not run
     - not run
     - not read
     - 9bb654d
   * - cluster-place-12
     - spa_cluster
     - place, from the tile's tree-stage views, in the rebuild
     - -101.4 core (flow, ideal clocks)
     - -19.7 (flow)
     - not read
     - not run
     - not run
     - not read
     - 9b3a29e
   * - cluster-trial-cts-3
     - spa_cluster
     - clock tree on a copy of cluster-place-12, every new clock step
     - -180.1 core (flow)
     - not read
     - +9.6 (flow)
     - not run
     - not run
     - not read
     - 9b3a29e
   * - cluster-place-13
     - spa_cluster
     - place, host register guided above the neighbour registers, tile tree-stage views
     - -59.6 core (timing.tcl, ideal clocks)
     - -13.4
     - not read
     - not run
     - not run
     - not read
     - 10f240e
   * - cluster-trial-grt-1
     - spa_cluster
     - global route of cluster-trial-cts-3, committed settings, stopped in the 3D stage
     - not read
     - not read
     - not read
     - 1 gcell after ten passes
     - not run
     - not read
     - e2d7ccb
   * - cluster-trial-grt-2
     - spa_cluster
     - as grt-1, M4 to M7 adjusted to 0.15, no resistance-aware layers, stopped in repair
     - -338.7 core (flow, in repair)
     - not read
     - not read
     - 0 after nine passes
     - not run
     - not read
     - trial of 3020ada without resistance-aware layers
   * - cluster-trial-grt-3
     - spa_cluster
     - as grt-2 with resistance-aware layers, with repair
     - +0.5 core (flow)
     - 0
     - +15.0 (flow)
     - 0 after nine passes
     - not run
     - not read
     - 3020ada
   * - cluster-trial-cts-4
     - spa_cluster
     - clock tree on a copy of cluster-place-13
     - -118.4 core (flow); -111.6 (sign-off view, placement parasitics)
     - -61.4 (sign-off view)
     - +0.1 (flow); +20.3 (sign-off view, SS)
     - not run
     - not run
     - not read
     - 10f240e

   * - cluster-trial-grt-4
     - spa_cluster
     - global route of cluster-trial-cts-4, committed settings, stopped in repair (GRT-0183)
     - not read
     - not read
     - not read
     - 0 after nine passes
     - not run
     - not read
     - fbe42ae
   * - tile-route-3
     - spa_tile
     - route in the rebuild, detailed route resumed from the saved global route
     - -9.0 core (flow, final report)
     - -0.041 (flow)
     - not read
     - 2 (left to detailed routing)
     - 0 after pass 7 (21,943 after pass 0)
     - not read
     - 374bf59
   * - tile-eco-2
     - spa_tile
     - ECO on tile-route-3 (64 threshold swaps), GDS, sign-off
     - +3.9 core (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 4,266
     - 374bf59
   * - cluster-place-14
     - spa_cluster
     - place, the routed tile's views
     - -42.8 core (timing.tcl, ideal clocks)
     - -9.7
     - not read
     - not run
     - not run
     - not read
     - 10f240e
   * - cluster-cts-8
     - spa_cluster
     - clock tree of the rebuild, the routed tile's views
     - -110.1 core (flow); -122.7 (sign-off view, placement parasitics)
     - -79.4 (sign-off view)
     - -85.0 (flow, scan enable paths); +6.8 SS and -0.7 FF (sign-off view)
     - not run
     - not run
     - not read
     - 10f240e
   * - cluster-grt-8
     - spa_cluster
     - global route of cluster-cts-8 with repair, pin access left to detailed routing
     - -4.1 core (flow)
     - -0.047 (flow)
     - -7.7 (flow)
     - 0 after eight passes
     - detailed route running
     - not read
     - 8534438
   * - tile-functional-eco-1
     - spa_tile
     - functional ECO on tile-eco-2 (one AND2 ahead of state_req_write, three nets routed), sign-off
     - +3.9 core (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - routing: 1 corner spacing on M4
     - 4,266
     - 840146d
   * - tile-functional-eco-2
     - spa_tile
     - as -1, changed nets on M2 and M3 only, sign-off
     - +3.9 core (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - routing and drc: stubs on the reserved inputs
     - 4,266
     - 840146d, with the M2 and M3 layers of dfc6f95
   * - tile-functional-eco-3
     - spa_tile
     - as -2, nets without a wire held too, sign-off: SIGNOFF PASS
     - +3.9 core (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 4,266
     - dfc6f95
   * - cluster-place-15
     - spa_cluster
     - place, the tile's functional ECO views, SRAM and tile halos of the new grid
     - -6.7 core (sign-off view)
     - -0.200
     - not read
     - not run
     - not run
     - not read
     - eb21dbe
   * - cluster-trial-cts-5
     - spa_cluster
     - clock tree on a copy of cluster-place-14: builder delay buffers out, BUFx16f tile trunk
     - -78.6 core (sign-off view, placement parasitics)
     - -29.9 (sign-off view)
     - +17.9 SS, +1.8 FF (sign-off view)
     - not run
     - not run
     - not read
     - scratch hooks on 8534438
   * - cluster-trial-cts-6
     - spa_cluster
     - as -5, root buffer at the port, tile pads rounded down
     - -93.9 core (sign-off view)
     - -22.5 (sign-off view)
     - +13.5 SS, -1.1 FF (sign-off view)
     - not run
     - not run
     - not read
     - scratch hooks on 8534438
   * - cluster-trial-cts-7
     - spa_cluster
     - as -6, gate CLK pins in the slew repair, ICGx4 LVT gates
     - -83.3 core (sign-off view)
     - -22.7 (sign-off view)
     - +12.4 SS, +2.0 FF (sign-off view)
     - not run
     - not run
     - not read
     - scratch hooks on 8534438
   * - cluster-trial-cts-8
     - spa_cluster
     - as -7, tiles balanced to the mean
     - -99.4 core (sign-off view)
     - -25.3 (sign-off view)
     - +12.2 SS, +0.5 FF (sign-off view)
     - not run
     - not run
     - not read
     - scratch hooks on 8534438
   * - cluster-cts-9
     - spa_cluster
     - clock tree of cluster-place-15 with trial 7's hooks and the slew copy fed from the driver's output
     - -70.0 core (sign-off view, placement parasitics)
     - -26.4 (sign-off view)
     - +21.5 SS, +4.6 FF (sign-off view)
     - not run
     - not run
     - not read
     - 6c850c5
   * - cluster-route-5
     - spa_cluster
     - detailed route of cluster-grt-8, ten passes in 4 h 57 min, GDS; the verdict was cut off by the loss of the machine
     - not read
     - not read
     - not read
     - 0 (cluster-grt-8)
     - 26 markers after pass 9 (45,678 after pass 0)
     - not read
     - d79361d
   * - cluster-grt-9
     - spa_cluster
     - global route of cluster-cts-9 with repair; stopped after hold repair (GRT-0183), no database
     - not read
     - not read
     - -50.5 (flow, scan inputs, during repair)
     - 0 (first route)
     - not run
     - not read
     - 3ad0d14
   * - cluster-trial-grt-4
     - spa_cluster
     - synthesis to global route with repair in a scratch build, the rebuilt tile's tree-stage views, four threads
     - -12.2 core (flow)
     - -0.469 (flow)
     - +15 margin met (flow)
     - 0
     - not run
     - 124,215 (design area, flow)
     - 8ab8f24
   * - cluster-trial-grt-5
     - spa_cluster
     - as -4 from the same tree, design rules repaired again after timing repair
     - -12.6 core (flow)
     - -0.273 (flow)
     - 0 endpoints under the margin (flow)
     - 0
     - not run
     - not read
     - bee6ffc
   * - tile-functional-eco-4
     - spa_tile
     - the whole tile from a clean checkout on a new machine, through its timing and functional ECOs, sign-off: SIGNOFF PASS
     - +3.9 core (sign-off)
     - 0
     - +12.7 (sign-off)
     - 2 (left to detailed routing, as tile-route-3)
     - 0 (sign-off drc)
     - 4,266
     - 3ad0d14 (tile files unchanged to bee6ffc)
   * - cluster-cts-10
     - spa_cluster
     - synthesis to clock tree on the new machine, the views of tile-functional-eco-4
     - -70.0 core (flow, after the tree's repair)
     - not read
     - +4.6 (flow)
     - not run
     - not run
     - not read
     - bee6ffc
   * - tile-functional-eco-5
     - spa_tile
     - the whole tile again from a clean checkout on a new machine, 3 h 6 min; both verdicts SIGNOFF PASS
     - +3.9 core (sign-off)
     - 0
     - +12.7 (sign-off)
     - 2 (left to detailed routing, as tile-route-3)
     - 0 (sign-off drc)
     - 4,266
     - ff6ef51 (tile files of 3ad0d14)
   * - cluster-trial-route-1
     - spa_cluster
     - scratch top on the tile's tree-stage views: tree, global route without repair, two detailed routing passes on four threads
     - -82.3 core (flow, tree stage)
     - not read
     - +3.0 (flow, tree stage)
     - 0
     - 42,966 after pass 0, 16,180 after pass 1
     - not read
     - ff6ef51
   * - cluster-place-16
     - spa_cluster
     - synthesis to placement again on the routed tile's abstract
     - -6.7 core (flow's place report)
     - -0.201
     - not read
     - not run
     - not run
     - not read
     - ff6ef51
   * - cluster-cts-11
     - spa_cluster
     - clock tree on the views of tile-functional-eco-5
     - -70.0 core (flow, after the tree's repair)
     - not read
     - +4.6 (flow)
     - not run
     - not run
     - not read
     - ff6ef51
   * - cluster-grt-10
     - spa_cluster
     - global route with repair; stopped inside hold repair (GRT-0183 on net74319), no database
     - not read
     - not read
     - -50.5 (flow, scan inputs, during repair)
     - 0 (first route)
     - not run
     - not read
     - ff6ef51 with the route stage split
   * - cluster-grt-11
     - spa_cluster
     - as -10 with the failed repair caught and every net routed again; that route stopped (GRT-0187)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - as -10
   * - cluster-grt-12
     - spa_cluster
     - global route of cluster-cts-11 repairing setup only, 25 min
     - -10.1 core (flow, one endpoint)
     - -0.010 (flow)
     - -84.5 (flow, 296 endpoints, left to the ECO)
     - 0
     - not run
     - 11,231 (standard cells, flow)
     - ad12714
   * - cluster-trial-route-2
     - spa_cluster
     - scratch top, destination guides 30 um tall, final views, four threads
     - -32.6 core (place), -174.7 (tree stage, flow)
     - -2.56 (place)
     - +2.1 (flow, tree stage)
     - 0
     - see the record
     - not read
     - ff6ef51 with the guide change
   * - cluster-route-6
     - spa_cluster
     - detailed route of cluster-grt-12, ten passes in 1 h 26 min on 12 threads
     - not read
     - not read
     - not read
     - 0 (cluster-grt-12)
     - 5 after pass 9 (43,831 after pass 0), on M3 beside the grid
     - not read
     - 36c8876
   * - cluster-route-6 sign-off
     - spa_cluster
     - ``signoff run`` timing, power and IR groups on the route's final files, before the ECO
     - -178.3 core (sign-off)
     - -3.899 (sign-off)
     - -131.8 SS, -116.4 FF (sign-off)
     - 0 (cluster-grt-12)
     - 5 (route)
     - not read
     - 36c8876
   * - cluster-eco-1
     - spa_cluster
     - ECO without the clock step: 100 faster cells, 1,778 delay cells; its route stopped at 432 markers after nine passes
     - -105.1 (flow, after the swaps)
     - not read
     - -83.1 (flow, estimate before the route)
     - not run
     - 432 (ECO route, pass 9)
     - not read
     - aaf04b0
   * - cluster-eco-2
     - spa_cluster
     - clock ECO to the latest tile (681.4 ps), routed; 102 faster cells, 668 delay cells; stopped for cluster-eco-3
     - -144.8 (flow, after the swaps)
     - not read
     - -54.4 (flow, estimate before the route)
     - not run
     - 1 (clock route)
     - not read
     - d1134d2 with the target of the latest tile
   * - cluster-eco-3
     - spa_cluster
     - ECO of d1134d2: clock step to the register mean (692.6 ps), 101 faster cells, 16 slew buffers, 603 delay cells, routed with 55 markers left; judged by ``signoff run`` in groups
     - -71.5 core (sign-off)
     - -14.53 (sign-off)
     - -35.5 FF, SS passes (sign-off)
     - 0 (cluster-grt-12)
     - 55 (ECO route)
     - 10,103 (sign-off)
     - d1134d2
   * - cluster-eco-skew-1
     - spa_cluster
     - scratch clock step with 40 ps useful skew at the neighbour registers on a copy of the routed top, routed; flow's view before the faster cells
     - -158.0 (flow)
     - -32.08 (flow; -48.08 without the skew)
     - -74.8 (flow)
     - not run
     - 6 (clock route)
     - not read
     - ab09a7a with the skew
   * - cluster-grt-13
     - spa_cluster
     - global route of the top built again from its floorplan with the 0.5 um north halo
     - -10.7 (flow)
     - -0.040 (flow)
     - -88.8 (flow, hold left to the ECO)
     - 0
     - not run
     - not read
     - ba346bc
   * - cluster-route-7
     - spa_cluster
     - detailed route of cluster-grt-13, ten passes on 12 threads
     - not read
     - not read
     - not read
     - 0 (cluster-grt-13)
     - 42 after pass 9 (43,994 after pass 0)
     - not read
     - ba346bc
   * - cluster-eco-4
     - spa_cluster
     - ECO of 427b2a9 and 69b9f49: clock step with 40 ps skew at the neighbour registers and 5 clock-slew buffers, 424 faster cells, 42 slew splits, 1,362 delay cells, every signal net routed again with the clock nets held; judged by ``signoff run`` in groups
     - -95.8 core (sign-off)
     - -3.217 (sign-off)
     - -13.2 FF, SS and TT pass (sign-off)
     - 0 (cluster-grt-13)
     - 52 after pass 14 (47,046 after pass 0)
     - not read
     - 69b9f49
   * - tile-functional-eco-6
     - spa_tile
     - whole tile rebuilt on a new machine, through its functional ECO;
       ``signoff run`` SIGNOFF PASS
     - +3.9 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 after pass 7 (21,943 after pass 0)
     - 4,265.6
     - 2836e9b (tile files unchanged since)
   * - cluster-trial-place-1
     - spa_cluster
     - place (tile's placed views, scratch build)
     - -139.6 core (flow's view, ideal tile clocks)
     - -27.1
     - not read
     - not run
     - not run
     - not read
     - 2551227
   * - cluster-trial-grt-6
     - spa_cluster
     - global route (tile's tree-stage views), stopped in the repair of
       design rules (GRT-0183)
     - -169.1 core after the tree
     - not read
     - -69.1 after the tree, buffer cap reached
     - 0
     - not run
     - not read
     - 2551227 with f479a0d's margin
   * - cluster-trial-grt-8
     - spa_cluster
     - global route, the same, with a full route after the stopped repair
       (GRT-0171)
     - as cluster-trial-grt-6
     - not read
     - as cluster-trial-grt-6
     - 0
     - not run
     - not read
     - 2551227 with f479a0d's margin
   * - cluster-cts-12
     - spa_cluster
     - tree, rebuilt from synthesis on the tile's final views
     - -62.7 core
     - not read
     - +2.5
     - not run
     - not run
     - not read
     - e392787
   * - cluster-grt-14
     - spa_cluster
     - global route, neighbour input margin of 60 ps in the setup repair
     - -2.3 core
     - -0.011
     - -92.3 (left to the ECO)
     - 0
     - not run
     - not read
     - e392787
   * - cluster-route-8
     - spa_cluster
     - detailed route of cluster-grt-14, ten passes on 12 threads
     - not read
     - not read
     - not read
     - 0
     - 40 after pass 9 (45,526 after pass 0)
     - not read
     - e392787
   * - cluster-eco-5
     - spa_cluster
     - ECO of 5da3126 on cluster-route-8: extraction in a session of its own, clock step with 474 delay buffers and 7 clock pins given buffers by group, 109 faster cells, 49 slew splits, 1,436 delay cells, every signal net routed again with the clock nets held (3 h 1 min on 12 threads); judged by ``signoff run`` in groups
     - -158.6 core (sign-off)
     - -22.33 (sign-off)
     - -18.3 FF, SS and TT pass (sign-off)
     - 0 (cluster-grt-14)
     - 44 after pass 15 (51,024 after pass 0)
     - 11,475 (make metrics, taps included)
     - 5da3126
   * - cluster-eco-6
     - spa_cluster
     - ECO of 6569c09 on cluster-route-8: useful skew at the tiles' pins and the destination registers' gates with 707 SLVT cells on their paths, 2,741 and 18 delay cells walked back along their paths, 97 slew buffers; last route stopped after eight of fifteen passes on 14 threads
     - -64.1 core (flow, after the hold step)
     - not read
     - +10.0 (flow, after the hold step)
     - 0 (cluster-grt-14)
     - 1,729 after pass 7 (52,835 after pass 0), stopped
     - not read
     - 6569c09
   * - cluster-eco-7
     - spa_cluster
     - ECO of b17b206 on cluster-route-8: useful skew bounded by the setup margin (tiles -2 to +1 buffers, destination gates 0 to +4), 707 SLVT cells on their paths, 2,624 and 15 delay cells (964 in the spine), 97 slew buffers, every signal net routed again with the clock nets held (3 h 36 min on 14 threads); judged by ``signoff run`` in groups
     - -75.6 core (sign-off)
     - -2.977 (sign-off)
     - -10.2 FF, SS and TT pass (sign-off)
     - 0 (cluster-grt-14)
     - 120 after pass 15 (53,701 after pass 0), 113 at one spot of the spine
     - 11,571 (make metrics, taps included)
     - b17b206

Records:

- ``trial-place.rst``: both levels at full size through global placement,
  the sizes tried, and the one path that misses.
- ``first-pass.rst``: twelve state entries, the neighbour registers, the
  clock trees and hold repair, and the first routing attempts.
- ``first-signoff.rst``: the tile's first verdict, its ECO and sign-off, and
  the top's channels, tile clock trunk and route.
- ``routed-top.rst``: the channels cleared at the floorplan, the guides tried
  and dropped, the first routed top and its sign-off verdict.
- ``top-verdict-and-clock.rst``: sign-off's whole verdict on the routed top,
  the clock arrivals read on it, and the top placed and its tree built again
  with port buffers at the pins and the clock branches balanced.
- ``rebuild-and-clock-network.rst``: the rebuild on a new machine, the
  neighbour registers without a clock gate, and the clock network repairs
  tried on a trial build of the top.
- ``host-guide-and-global-route.rst``: the host register guided into the
  spine's upper part, and the global route's passes, layer adjustments and
  resistance-aware layers tried on trial builds of the top.
- ``tile-functional-eco.rst``: the reset of ``state_req_write`` as a patch
  and a scripted functional ECO on the routed tile, routed with every other
  net held.
- ``clock-insertion-and-grid.rst``: why the top's clock insertion was about
  800 ps, the tree changes tried, and the grid halos that left the rails
  under the tiles and beside the SRAMs without via stacks.
- ``route-and-machine-loss.rst``: the detailed route of the rebuild's first
  top, the global route of the new top that stopped in the router, and the
  rebuild on a new machine.
- ``top-eco-and-first-passes.rst``: the second rebuild on a new machine,
  where a trial top's detailed routing markers lie, the top's ECO stage and
  its test on a copy of the tile, and the route stage split in two.
- ``routed-top-clock-eco.rst``: sign-off's timing and IR groups on the
  routed top, the clock arrivals on its routed wires, the ECO's clock step
  that balances the branches again, and the causes of the spill network's
  setup miss and of the VSS drop above the tiles.
- ``top-rebuild-signal-reroute.rst``: the top built again with the grid
  halo, and an ECO whose last route takes every signal net again, with its
  slew, clock slew, hold and GDS changes and sign-off's groups on it.
- ``link-reset-fix-rebuild.rst``: the host link's fix for short core resets
  and power-up, its tests, the checks on the new RTL, and trial global
  routes of the top on the tile's tree-stage views.
- ``rebuilt-top-eco.rst``: the ECO of the top rebuilt on the host link fix,
  the routed wires that extraction rewrote, and sign-off's groups on it.
- ``top-eco-useful-skew.rst``: where cluster-eco-5 missed, the ECO's useful
  skew at the tiles and destination registers and its hold cells on short
  paths, the hold step's cell cost, the run whose route was stopped, and
  cluster-eco-7, whose moves are bounded by the setup margin.
