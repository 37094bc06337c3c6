Link reset fix and rebuild on a new machine
===========================================

The build machine was replaced with an empty ``build/``, so no database of
either level was left. Two faults of the host link's reset and flush path
were fixed in the RTL at 2551227, and the top is built again from synthesis.
The tile, which does not contain the link, is built again from unchanged
files.

The tile rebuilt
----------------

``make spa_tile-functional_eco`` on eight threads took 3 hours 20 minutes
(tree 25 min, global route 56 min, detailed route 1 h 37 min). The detailed
route repeated tile-route-3 pass for pass, from 21,943 markers after the
first pass to none, and the timing ECO made the same 64 swaps.
Sign-off judged it whole (tile-functional-eco-6)::

    SIGNOFF PASS spa_tile_eco: 29 passed; not applicable: macros, antenna,
    rebuilt, levels, faults

with setup +3.9 ps, hold +12.7 ps and 12.311 mW, the figures of
tile-functional-eco-5, and the record check within 2% of them.

Short core reset
----------------

The link side sees the ``core_rst_n`` pin through a two-stage synchronizer,
so it saw the pin high again two ``link_clk`` edges after it rose. The core
side reached its flush request only through the four-stage synchronizer, the
reset pipeline and the request's own synchronizer back into the link domain.
Until the request arrived, ``link_running_next`` and ``core_running_seen``
still showed both sides running, and the framer's ready register stayed 1.
A pulse of one to two core cycles therefore opened ``link_in_ready`` for one
link cycle before the flush, and the beat taken was flushed.

The link side of ``spa_link_flush`` now keeps the port closed after either
reset until it has seen the core side leave the running state
(``core_stop_wait``). From then on the handshake keeps it closed until the
flush is complete. The bench's new ``core_pulse`` test sends 40 pulses of
1.3 to 2.9 ns at four delays after a ``link_clk`` fall, each with a
STATUS_READ or a two-beat ENTRY_WRITE waiting as the host's next beat::

    BENCH FAIL at 4649.970 ns: link_in_ready high while the core domain is
    still in reset, STATUS_READ, pulse of 1.3 ns from 0.1 ns after a
    link_clk fall

That was the RTL of 2836e9b, where 34 of the 40 pulses failed. All 40 pass
now, and a wider sweep (1.3 to 4.1 ns at 16 delays, 928 pulses) passed too.

Power-up
--------

The handshake's state registers have no reset, so that a reset of one
domain never cuts a handshake in progress. A core side that powered up in
DONE or CLEAR went to RUN as soon as its reset ended, without a handshake,
and a link side that powered up in RUN or STOP kept its power-up write
pointer, because it clears its pointers only when it sees a request. The
decoder then read a word that nobody sent and acted on it, and leaving RUN
counted the output FIFO's power-up fill as lost packets.

DONE now goes back to REQUEST while the core reset is held, once the
acknowledge has fallen, so that every core reset, power-up included, ends
with a handshake in which the link side clears its pointers. Waiting for the
fall keeps a stale acknowledge out. The decoder acts on a beat only while
the core side runs.

The bench starts every flop at 0, from which the old handshake is harmless,
and it may not reach inside the design. ``make spa_cluster-powerup`` runs the
bench's new ``powerup`` test from set start states through a wrapper that
writes the handshake states and the FIFO pointers at time 0::

    core000_link001_bist_core_first fail: ... status 0000000000000604 2591
    cycles after power-up, expected 0000000000000200, differs in bist_done
    core000_link001_length_link_first fail: pc 35 after RUN 511 from
    power-up, expected 255
    powerup FAIL: 16 of 91 runs

That was the RTL of 2836e9b. On 2551227 the check reads
``powerup PASS: 91 of 91 runs``, and ``make spa_cluster-powerup-bad``, which
runs it on the link files of 2836e9b, passes because the check fails there.

Checks on the new RTL
---------------------

=================================== =========================== ==========================
Check                               2836e9b                     2551227
=================================== =========================== ==========================
bench (sign-off, 12 runs)           ``core_reset,core_pulse``   16 of 16 items
                                    fails
power-up check                      16 of 91 runs fail          91 of 91 pass
coverage, lines / branches          99.2% / 98.6% (bda018d)     99.26% / 98.69%
mutants, all / control              30 of 30, 20 of 20          30 of 30, 20 of 20
four-state check (RTL)              passes                      passes
=================================== =========================== ==========================

The top was synthesized and placed from the new RTL in a scratch build,
with the tile's placed views (cluster-trial-place-1, 36,320 cells after
synthesis). Sign-off's size, structure, equiv, crossings and rtl checks
passed on its placed database, and gatesim passed 24 of 24 on its
synthesized and placed netlists with the two new tests in the bench. The
final netlist has not been built yet.

Trial global routes
-------------------

While the tile was routed, the trial top was taken through its tree and
global route with the tile's tree-stage views. Those views carry a longer
clock latency than the routed tile's, and the tree stage's hold repair
reached the buffer cap (RSZ-0060, 2,673 buffers, then 1,291 scan inputs
for the leftover pass). A second route without the margin below
(cluster-trial-grt-7) was stopped by hand once the first had failed, since
both repeat the same steps up to the failure. In cluster-trial-grt-6, with
the margin, and cluster-trial-grt-8, the repair of design rules after the
route stopped on a net that it had just made::

    [ERROR GRT-0183] Net net74126: heap underflow during 3D maze routing.

In cluster-trial-grt-8 the stopped repair was followed by a full route, as
the stage already does for a failed incremental route, and that route
stopped at once (GRT-0171, invalid index for position), so the fallback was
taken out again. The top's own global routes on the final tile views
(cluster-grt-12 and cluster-grt-13) did not meet this error, and the
rebuilt top's global route is where it is judged.

Neighbour input margin at global route
--------------------------------------

From the flow's view at global route on cluster-grt-13 (-10.7 ps) to
sign-off after the ECO on cluster-eco-4 (-95.8 ps), the paths from the
neighbour spill inputs lost about 85 ps. The stage's setup repair now sees
those inputs 60 ps later than their budget, and reads the SDC again after it
(f479a0d). On the trial's tree database the worst neighbour path read
-146.6 ps, -206.6 ps with the margin and -146.6 ps again after the SDC was
read. The trial routes stopped before the repair, so the margin's effect on
the stage is not yet known.

The rebuilt top
---------------

Once the tile was signed off, ``make spa_cluster-eco`` built the top from
synthesis on the tile's final views, with the RTL of 2551227 and the flow of
f479a0d (commit e392787). Placement (cluster-place-17) and the tree
(cluster-cts-12) took about 40 minutes together. The tree stage balanced
the gate branches to 610.5 ps and put the tile pins at 363.5 to 374.1 ps for
a tile insertion of 333.1 ps. Its hold repair reached the buffer cap, as on
earlier tops (RSZ-0060 after 2,670 cells), and the leftover pass cleared
the 966 scan inputs it left. The stage ended at -62.7 ps of setup and
+2.5 ps of hold in the flow's view.

The global route (cluster-grt-14) took 38 minutes, 18 of them routing, and
ended without overflow. It did not meet GRT-0183. The setup repair with
the neighbour input margin ended at -42.5 ps with the margin in place, the
worst endpoint on a neighbour register (``destination[4].u_neighbour``),
so those paths stand at about +17.5 ps without it. With the budget set back
the stage read:

=============================== =============== ===============
Figure (flow's view)            cluster-grt-13  cluster-grt-14
=============================== =============== ===============
setup WNS                       -10.7 ps        -2.3 ps
setup endpoints missing         not read        8
setup TNS                       not read        -0.011 ns
hold WNS (left to the ECO)      -88.8 ps        -92.3 ps
overflow                        0               0
wire length                     not read        2.07 m
=============================== =============== ===============

Sign-off's size, structure, crossings, equiv and rtl checks passed on the
global-routed database, and gatesim passed 24 of 24 on it and on the
synthesized netlist, each run from three random starts and from all ones
(a scratch copy of the configuration with ``files.odb`` on
``5_1_grt.odb``).

Whether the margin carries through detailed routing and the ECO is judged
on the routed top. Its detailed route (cluster-route-8) took 1 hour 33
minutes on 12 threads and converged as cluster-route-7 had::

    Number of violations = 45526, 15711, 15060, 2849, 1324, 696, 497, 365,
    292, 119, 40

The 40 markers are 19 end-of-line keep-out, 9 spacing, 8 shorts, 3
end-of-line spacing and one cut spacing (42 on cluster-route-7). The ECO's
last route takes all of them up. The final stage's report, in the flow's view on
extracted parasitics and before the ECO's clock step, read setup
-156.7 ps at 508 endpoints (TNS -14.6 ns), the worst at the clock gate of
``u_state/request[4]``, hold -138.9 ps at ``u_sequencer/start_q`` from
``sched_start``, and 308 pins over the slew limit. The ECO stage had
started its clock step when this work ended, and was stopped with it.

Not run
-------

- The rebuilt top's ECO, and sign-off on the routed top, have not run.
- The ECO's clock-slew grouping (f479a0d) was checked on a made-up set of
  pins only.
- DRC and LVS were not run.
