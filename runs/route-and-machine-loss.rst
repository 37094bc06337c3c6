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

A new machine
-------------

The build machine was replaced after these runs, with an empty
``/var/cache``. The tile was rebuilt from a clean checkout of 3ad0d14 with
``make spa_tile-functional_eco`` on eight threads. Its detailed route left
21,943 markers after the first pass, as in tile-route-3, so the build
repeats at a fixed thread count.
