Host register guide and the top's global route
===============================================

The rebuild of both levels went on from its stamps. The tile's route stage
had been stopped in detailed routing with its global route saved, and its
input digest was the one taken when it started, so its detailed route,
fill and copy steps were run again from that database (``5_1_grt.odb``)
and the stage was then stamped. The top was tried in scratch builds while
the tile routed. Every top figure below rests on the tile's tree-stage
views, so it is an estimate for the top that the routed tile's views will
give.

Tile
----

The resumed detailed route ended with no violation after its seventh pass
(21,943 after the first, as in the stopped run, whose passes it repeated
exactly at eight threads). Global routing had left an overflow of 2 on M5.
The flow's final report read setup -9.0 ps, and the ECO's 64 threshold swaps
took it to +10.2 ps (tile-eco-2). ``signoff run signoff/spa_tile.toml -j 3
--record`` on it gave SIGNOFF PASS in every group, with the same figures as
tile-eco-1 (setup +3.9 ps, hold +12.7 ps, 30,401 cells after synthesis,
12.31 mW), so ``runs/signoff.csv`` did not change.

The tile's abstract from the routed database is not the tree stage's. Its
obstructions reach 0.037 um from the block's edges, where the tree stage's
stopped 1.08 um short on the east and west, because routing runs to the
edge. The outline and pins are the same. The top's synthesis takes the
abstract as an input, so the build ran the top's synthesis, floorplan and
placement again with the routed tile's views (cluster-place-14).

Host register
-------------

In the tree of cluster-trial-cts-3 the worst path ran from tile 0's
``spill_out_valid`` to the host register::

    column[0].u_tile/spill_out_valid               1089.2
    u_spill/_2365_/Y (AND3x4, request decode)      1451.5
    u_spill/u_host/_0909_/Y (CKINVDCx16)            1639.5
    u_spill/u_host/_0913_/Y (AND4x2, grant)         1798.7
    u_spill/u_host/_1027_/Y (OR4x2, select)         1985.9
    u_spill/u_host/data[53]/D                       2110.1   slack -180.1

About 350 ps of it is wire buffers inside the host register, between the
request decode, the grant and the AND-OR select. The placer had put the
64 data flops in the 8 um band under tile 4, next to the output FIFO that
reads them, and the select stayed in the spine. The path from the host
register to the FIFO kept 778 ps. The host register is now guided into the
spine's empty upper part, right above the neighbour registers (commit
10f240e). The guide tried in the previous record stood beside the neighbour
registers, in the band where the destination selects sit, and cost them
more than the host gained.

Placement with the tile's tree-stage views, ``flow/spa_cluster/timing.tcl``
at SS with ideal clocks. The trial placement and the stamped one
(cluster-place-13) gave the same database:

============================= ===================== =====================
Failing endpoints             cluster-place-12      cluster-place-13
============================= ===================== =====================
WNS / TNS                     -101.4 ps / -17.7 ns  -59.6 ps / -13.4 ns
host register                 59                    0
destination registers         98                    203
neighbour registers           516                   427
east / west outputs           22 / 41               0 / 16
all                           737                   649
============================= ===================== =====================

With the routed tile's views the same floorplan placed at -42.8 ps and -9.7
ns (cluster-place-14): destination registers 312, neighbour registers 88,
east and west outputs 72 and 34, host 0.

Global route
------------

The trial routes ran the flow's global route stage alone on a tree-stage
database in a scratch build, with repair on, as the top's route stage
will.

The first, on cluster-trial-cts-3 with the committed settings, left one
gcell over after ten passes, at the same spot as the trials of the last
record (470.8, 217.2 um, the foot of the neighbour registers' region,
capacity 17 and usage 18). There were five cells within 3 um of it, so the
demand is wires passing, not pins. The router then sat in its 3D stage.
A stack read with gdb showed where the time goes::

    est::MakeWireParasitics::estimateParasitics
    grt::FastRouteCore::updateSlacks
    grt::FastRouteCore::mazeRouteMSMDOrder3D
    grt::FastRouteCore::run

The resistance-aware mode updates every net's slack inside that stage. The
run was stopped after 12 minutes there.

Two trials on the same database then kept more tracks on M4 to M7 (layer
adjustment 0.15 against the platform's 0.25, M2 and M3 unchanged), one with
the resistance-aware layer assignment and one without:

================================ ====================== ======================
Trial (cluster-trial-cts-3)      adjustments only       adjustments and
                                                        resistance-aware
================================ ====================== ======================
passes to no overflow            9                      9
global route time                6 minutes              30 minutes
M7 usage                         0.59%                  1.14%
setup at repair start (flow)     -417.7 ps, 2,954       -247.1 ps, 1,181
                                 endpoints              endpoints
setup after repair (flow)        stopped at -338.7 ps   +0.5 ps
hold after repair (flow)         not reached            +15.0 ps (926 buffers)
================================ ====================== ======================

Without the resistance-aware assignment the long spill nets stay on M2 and
M4 (46 and 20 ohm/um, against 12 on M6 and M7), and repair stalled. The
top keeps that assignment, and the adjustments are committed (commit
3020ada). The whole stage took 70 minutes on three threads.

The committed settings were then run on the trial tree below
(cluster-trial-grt-4). Global routing again ended its passes at the ninth
with no overflow, in 30 minutes, but the repair of design rules that
follows stopped at once::

    [ERROR GRT-0183] Net net74103: heap underflow during 3D maze routing.

The net was one that the repair had just made. The same steps run by hand
in a session of their own on that database (the flow's pin access step left
out) did not fail, with or without the resistance-aware layers, and
net74103 there joined two new buffers in the spine at y = 223.8 um. The
fault is the router's, and it did not repeat outside the flow.

The build's own route stage then met it on cluster-cts-8, after 41 minutes
of global routing (one gcell over after ten passes, at the same foot of the
neighbour registers' region, cleared by the 3D stage)::

    [ERROR GRT-0183] Net net73757: heap underflow during 3D maze routing.

The flow runs a pin access step before global routing, which the hand runs
had left out. On the cluster-cts-8 database, pin access with plain layer
assignment passed the repair too (125 buffers). The fault came only with
both, and not on every database (cluster-trial-grt-3 had both). The stage
now leaves pin access to the detailed router, which computes its own
(commit 8534438). Run again, global routing ended with no overflow in 36
minutes (eight passes), the repair of design rules passed (102 buffers on 66
nets), and the timing repair began at -144.0 ps in the flow's view (a
scan-enable path) and ended at -5.7 ps and -19.6 ps of TNS over 4 endpoints
(cluster-grt-8). Hold repair then began at -83.1 ps on 1,492 endpoints, the
worst from the ``scan_en`` port, which the flow leaves free and each
sign-off mode holds constant, and ended at -7.8 ps. After the incremental
routes the stage's own report read setup -4.1 ps (TNS -47.3 ps, 26
endpoints), hold -7.7 ps (TNS -39.7 ps, 11 endpoints) and 4 pins over the
slew limit, all in the flow's view on global route parasitics. Detailed
routing started from that database, and had not ended when this record was
written.

Trial tree
----------

The top's tree on cluster-place-13 (cluster-trial-cts-4, the same flow as
trial-cts-3) read -118.4 ps in the flow and, in the sign-off view on
placement parasitics, -111.6 ps setup and +20.3 ps hold at SS, with 1,081
failing endpoints: the neighbour registers from the east and west input
pins (578), the destination registers (293), the east and west outputs
(148) and the state SRAMs' write data (50).

Top tree with the routed tile's views
-------------------------------------

The build's own tree (cluster-cts-8, on cluster-place-14) read -110.1 ps
setup and -85.0 ps hold in the flow, where ``scan_en`` is free and its
paths to the scan-enable pins are timed; hold repair stopped at its buffer
cap (RSZ-0060) twice. In the sign-off view on placement parasitics
(``scan_en`` held by each mode's SDC) the same database reads:

=================================== ============ ============
sign-off view, cluster-cts-8        SS           FF
=================================== ============ ============
func setup WNS / TNS                -122.7 ps /  not run
                                    -79.4 ns
func hold                           +6.8 ps      -0.7 ps (2 endpoints)
shift hold                          +28.0 ps     +7.9 ps
=================================== ============ ============

The failing setup endpoints are the spill network's again: neighbour
registers 584, destination registers 435, east and west outputs 129.
