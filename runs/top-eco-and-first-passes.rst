Top ECO stage, split route stage and a trial top's first routing passes
========================================================================

The build machine was replaced again before this work, with an empty
``/var/cache``, so both levels were built once more from a clean checkout.
While they built, we gave the top an ECO stage of its own, split its route
stage in two, and routed a trial top through two detailed routing passes to
find where the router's markers come from.

Tile rebuilt (tile-functional-eco-5)
------------------------------------

``make spa_tile-functional_eco NUM_CORES=8`` from a clean checkout of
ff6ef51 (the tile's stage inputs are those of 3ad0d14) took 3 h 6 min, with
the top's trial runs beside it on four more threads:

================================= ==========
Stage                             Time
================================= ==========
synthesis to clock tree           31 min
global route with repair          46 min
detailed route                    1 h 38 min
final report, GDS, both ECOs      11 min
================================= ==========

The earlier rebuild took about six hours with more runs beside it. The
detailed route repeated its passes exactly (21,943 markers after the first,
then 5,599, 4,993, 382, 54, 8, 8 and 0), and the timing ECO made the same
64 swaps. Both verdicts passed with the figures of tile-functional-eco-4::

    SIGNOFF PASS spa_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.003886 hold_slack_ns=0.012686 die_area_um2=8179.4
    SIGNOFF PASS spa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.003871 hold_slack_ns=0.012686

Top on the rebuilt tile (cluster-place-16, cluster-cts-11)
-----------------------------------------------------------

The top had been placed early on the tile's tree-stage views, in the hope
that the routed tile's abstract would be the same. It is not: the routed
tile's obstructions on M1 to M6 reach 0.037 um from its east and west edges,
the tree-stage tile's only 1.08 um, so synthesis, floorplan and placement
ran again once the tile was done. Placement read -6.73 ps and -0.20 ns
(cluster-place-16), and the tree stage setup -69.98 ps and hold +4.57 ps in
the flow's view (cluster-cts-11), the figures of cluster-place-15 and
cluster-cts-10. The tree stage's hold repair stopped at its buffer limit
(RSZ-0060) after 2,676 buffers, nearly all on scan inputs, and the
leftovers step took the last 990.

Global route stopped in hold repair (cluster-grt-10)
----------------------------------------------------

The global route stage stopped 33 minutes in, inside hold repair, on the
same repair net as cluster-grt-9::

    [INFO RSZ-0046] Found 661 endpoints with hold violations.
    [ERROR GRT-0183] Net net74319: heap underflow during 3D maze routing.
    Error: global_route.tcl, 121 GRT-0183

So the router fails while the repair reroutes its own nets, not only in the
incremental route that follows the repair, which the last fix covered. A
first fix caught the error, kept the cells that the repair had added and
routed every net again with the first route's settings. That full route
stopped after nine of its passes, on another fault of the same 3D maze
stage (cluster-grt-11)::

    Timing repair stopped (GRT-0183), its cells kept, routing every net again
    [ERROR GRT-0187] In 3D maze routing, type 1 node shift, cnt_n1A1 is 1.

The top's global route stage now repairs setup only, followed by design
rules (``flow/spa_cluster/fastroute.tcl``). The tree stage repairs hold with
a 15 ps margin, and the 661 endpoints that the flow's view put under that
margin on global route parasitics (most of them scan inputs, with
``scan_en`` free) are left to the top's ECO, which judges hold on
extracted parasitics in each mode.

That stage (cluster-grt-12) ran through in 25 minutes, with no overflow.
In the flow's view on global route parasitics:

================================ ======================================
Figure (flow's view)             cluster-grt-12
================================ ======================================
setup WNS, TNS                   -10.1 ps, -0.010 ns (one endpoint,
                                 ``link_out_ready`` to the output FIFO's
                                 read pointer)
hold WNS, TNS                    -84.5 ps, -5.44 ns, 296 endpoints
                                 (worst a link status flop, ``scan_en``
                                 free)
pins over slew, cap, fanout      0, 0, 0
================================ ======================================

Its detailed route was started on 12 threads (cluster-route-6). The
first pass took 23 minutes, against 59 on four threads for the trial, and
left 43,831 markers (45,678 on cluster-route-5); the second took 23 minutes
as well and left 15,203. Two detailed routes of the top side by side do not
fit the machine: each holds 20 to 24 GB, and the trial's was stopped.
The whole route took 1 h 26 min on 12 threads, against 4 h 57 min on eight
for cluster-route-5, and ended with five markers after its ten passes:

===== ====== ====== ====== ===== === === == = = = ===
Pass  0      1      2      3     4   5   6  7 8 9 end
===== ====== ====== ====== ===== === === == = = = ===
DRC   43,831 15,203 15,032 1,815 537 168 47 6 5 5 5
===== ====== ====== ====== ===== === === == = = = ===

All five are on M3, a signal wire beside a VDD or VSS shape, each 15 nm
off at x ending in .825 to .840 um: four in the destination band (net
names under ``u_spill``) and one on an instruction wire of column 3 in the
band under the tiles. The ECO stage now also routes again every
signal net that the route's marker report names (four here, read from
this report by the stage's code outside the stage), with every other net
held. The final stage was started on this route. Its own
analysis of the grid, an estimate with the flow's power and not
sign-off's, read a worst VDD drop of 7.88 mV (1.25%); the stop came before
its timing reports, the ECO and any verdict.

Where the top's markers are (cluster-trial-route-1)
---------------------------------------------------

The record of cluster-route-5 put the slow first pass down to pin access at
the tiles' south edges. A trial top on the tile's tree-stage views was
routed to find out: tree on four threads (setup -82.3 ps, hold +3.0 ps, as in
cluster-trial-grt-4), global route without the repairs (20 min, no
overflow), and two detailed routing passes on four threads, 59 and 68
minutes. The router found access points for every one of the 5,399 macro
pins, all planar (``#macroNoAp = 0``). The markers fell from 42,966 to
16,180:

============== ====== ====== ====== ====== ====== ======
After pass 1   M2     M3     M4     M5     V3     V4
============== ====== ====== ====== ====== ====== ======
eolKeepOut     4,002  1,418  2,086  310    .      .
Short          1,404  650    789    91     11     11
EOL            991    437    418    52     .      .
Metal spacing  328    1,215  426    41     .      .
Cut spacing    .      .      .      .      487    361
============== ====== ====== ====== ====== ====== ======

Of the 16,180, 11,863 lie in the 36 um above the tiles' north edges (y 196.6
to 232 um), 3,144 in the 8 um band between the SRAM pairs and the tiles'
south edges, where each tile's 512 instruction wires cross, and 1,173
elsewhere. The worst bins are at the spine centre, over tiles 3 to 5, where
the destination and response registers of each tile sit in a guide 20 um
tall and every spill and state bus passes through:

================= ======= ===== ============= =========================
Bin (50 x 25 um)  Markers Cells Cell area     Main unit
================= ======= ===== ============= =========================
x 500, y 200      2,189   3,045 535 um2, 43%  ``u_spill`` (2,477 cells)
x 400, y 200      2,006   2,821 455 um2, 36%  ``u_spill`` (2,061)
x 350, y 200      1,367   2,317 461 um2, 37%  ``u_spill``, ``u_state``
================= ======= ===== ============= =========================

So most of the cost is in the spine's bus band, where dense selects meet
the long buses, and less at the macro pins. A second trial gave the
destination guides 30 um instead of 20, on the final views
(cluster-trial-route-2). The spread selects cost timing at once: placement
read -32.6 ps and -2.56 ns against -6.7 ps and -0.20 ns, and the tree stage
-174.7 ps against -70.0 ps, so the real top keeps the 20 um guides.

ECO stage of the top
--------------------

The top's last misses are to be repaired on the routed database, in a
variant of its own (``make spa_cluster-eco``, ``flow/spa_cluster/eco.mk``),
which is now the top's last stage and what sign-off and the hand-off read:

- faster cells of the same size for setup and slew
  (``flow/common/eco.tcl``, the tile's);
- delay cells in front of each capturing pin under the hold margin, in
  each mode with its own case analysis, on extracted parasitics, where the
  pin's setup slack pays for the cell (``flow/common/eco_hold.tcl``);
- only the new cells move, and only the nets on them are routed again,
  with every other net held (``scripts/eco_hold_routes.py``,
  ``flow/common/eco_route.tcl``).

The steps were run on a copy of the routed tile, with a hold margin of 30
ps to force work (the tile's own hold slack is +12.7 ps). This is a test of
the mechanics, in the flow's view, not a result of the tile:

============================= ============ ============
Flow's view, func, SS and FF  Before       After
============================= ============ ============
delay cells                   .            669
worst hold                    +12.69 ps    +27.20 ps
endpoints under 30 ps hold    669          6
worst setup                   -51.38 ps    -64.25 ps
markers of the ECO route      .            1,067, then 1 after 12 passes
============================= ============ ============

Two weaknesses showed. Setup lost 13 ps at its worst endpoint, although each
pin's own setup slack paid for its cell: the nets that feed the new cells
are routed again whole, and other sinks on them then see other wires. And
the ECO route ended with one short on M2 in the dense state file. Neither
is acceptable on a signed-off level, so the stage's figures are to be read
at sign-off, and the ECO route's markers go to the DRC group like any
other. The flow's view reads setup 55 ps worse than sign-off on the tile
(-51.38 against +3.9 ps), as it did in the tile's own ECO.

Route stage split, and its threads
----------------------------------

Global and detailed routing of the top are now stages of their own
(``grt`` and ``route``), so that a detailed route that a stop ends starts
again from the saved global route instead of repeating it. The detailed
route runs on 12 threads (``SPA_CLUSTER_ROUTE_CORES``), since it runs with
the machine to itself once the tile is built, and its stamp records the
count so that it repeats exactly. The top's ten passes took five hours on
eight threads (cluster-route-5).
