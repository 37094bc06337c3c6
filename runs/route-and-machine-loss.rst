Detailed route of the rebuild's first top, and a failed global route
=====================================================================

Two top runs ended without a verdict. The rebuild's first top
(cluster-grt-8, on the tile's earlier views and the old grid) was routed in
detail, and the new top (cluster-cts-9, on the tile's functional ECO views
and the new grid) stopped in global route. The build machine was then
replaced, and every database went with it.

Detailed route of cluster-grt-8 (cluster-route-5)
-------------------------------------------------

The router ran its ten passes in 4 hours 57 minutes on eight threads. The
markers after each pass fell steadily, and 26 were left after the last:

===== ======= ======= ======= ===== ===== ===== ===== ===== ===== =====
Pass  0       1       2       3     4     5     6     7     8     9     end
===== ======= ======= ======= ===== ===== ===== ===== ===== ===== =====
DRC   45,678  16,082  15,351  2,606 978   403   257   194   151   74    26
===== ======= ======= ======= ===== ===== ===== ===== ===== ===== =====

The first pass is slow and leaves many markers because of the pin access
at the tiles' south edges, which global routing left to the detailed
router (``flow/spa_cluster/fastroute.tcl``, pin access). The final stage
wrote the GDS, and ``signoff run --only`` was started group by group in a
separate checkout of d79361d. The logic group passed size, structure,
equivalence, RTL and crossings. In the project group, levels and goals
failed, because that checkout held no tile verdict of its own and a run of
only some groups leaves the outline figures unmeasured, so these two say
nothing of the design. The timing, layout, decks and function groups were
still running when the machine was replaced. No figure of this top was
read, and it is not in ``runs/signoff.csv``.

Global route of cluster-cts-9 (cluster-grt-9)
---------------------------------------------

The first route ended without overflow. After the repair of design rules
and setup, hold repair worked through the scan inputs of the top's
registers (worst -50.5 ps, the flow leaves ``scan_en`` free), and the
incremental route that follows it stopped::

    [ERROR GRT-0183] Heap underflow during 3D maze routing.

on a repair net (``net74319``). The stage wrote no database. The same
error had stopped two earlier trial routes in the repair of design rules,
and went away there once pin access was left to the detailed router. This
run already left it so, and its clock nets had no spacing rule.

The fix is in the wrapper of ``global_route`` in
``flow/spa_cluster/fastroute.tcl``: an incremental route that fails is
followed by a full route of every net with the first route's settings. A
full route of the top took about 30 minutes in the trials, against a few
minutes for the incremental one, so the fallback costs time only where the
incremental route fails. The repaired cells and their placement are kept.

A trial top on the rebuilt tile (cluster-trial-grt-4)
-----------------------------------------------------

While the tile was routed, the top was taken from synthesis through global
route in a scratch build on four threads, with the rebuilt tile's
tree-stage views (4_cts, estimated parasitics) for every stage. Its figures
are trial figures, in the flow's view (``scan_en`` free, global route
parasitics). The tree stage read setup -82.3 ps and hold +3.0 ps after its
repair. The global route took 36 minutes and ended its passes at the eighth
with no overflow. Repair then ran to the end, and the incremental route
after hold repair passed, so the fallback was not needed there:

=============================== =========================================
Step                            Result
=============================== =========================================
repair of design rules          85 buffers, 7 cells resized, none left
setup repair                    -11.2 ps, 75 endpoints (neighbour register
                                of destination 1, ``data[7]``)
hold repair                     367 buffers, all to the 15 ps margin
after the stage                 setup -12.2 ps, TNS -0.47 ns
pins over the slew limit        123, worst 561 ps
whole stage                     1 h 14 min
=============================== =========================================

Of the 123 pins, 120 are scan enables of the spine's registers (82 on the
neighbour registers, 21 on the state request registers). The flow repairs
design rules once, ahead of timing repair, and the buffer removal, cloning
and hold buffers of the timing repair came after it. The top's stage now
repairs design rules again after timing repair
(``flow/spa_cluster/fastroute.tcl``). The trial was routed again from the
same tree with that change (cluster-trial-grt-5). Up to hold repair it
repeated the first run exactly. The second repair of design rules then
found three nets over the limit and buffered them, and the stage ended
with none:

========================= ================== ==================
Figure (flow's view)      cluster-trial-grt-4 cluster-trial-grt-5
========================= ================== ==================
setup WNS                 -12.2 ps           -12.6 ps
setup TNS                 -0.469 ns          -0.273 ns
endpoints missing setup   not read           77
endpoints missing hold    0                  0
pins over the slew limit  123                0
pins over the cap limit   0                  0
========================= ================== ==================

The 123 pins of the first run were counted by the stage's report after the
route that follows recovery, so most of them came with that last route and
not with the timing repair. The second repair runs before it, and the
report read none. Both trials read setup on global route parasitics with
the tile's tree-stage views, so the routed top is where these are judged.

A new machine
-------------

The build machine was replaced after these runs, with an empty
``/var/cache``. The tile was rebuilt from a clean checkout of 3ad0d14 with
``make spa_tile-functional_eco`` on eight threads, in about six hours
(tree 40 min, global route 1 h 28 min, detailed route 2 h 46 min).
Its detailed route left 21,943 markers after the first pass, as in
tile-route-3, its timing ECO made the same 64 swaps, and ``signoff run
signoff/spa_tile_eco.toml`` on the result gave SIGNOFF PASS with the
figures of tile-functional-eco-3 (tile-functional-eco-4)::

    SIGNOFF PASS spa_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.003886 hold_slack_ns=0.012686 synth_cells=30524 die_area_um2=8179.4

The build repeats at a fixed thread count. The top was then built again
from that tile on eight threads: placement in 20 minutes and the tree in
35, which read setup -70.0 ps and hold +4.6 ps
in the flow's view after its repair (cluster-cts-10). Its global route, with
both route changes above, was running when this record was written.
