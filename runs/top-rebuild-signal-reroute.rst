Top rebuilt with the grid halo, and an ECO that routes every signal net again
============================================================================

The top was built again from its floorplan with the tile grid's 0.5 um
north halo (5feb145), through the route and final stages, and then through
the reworked ECO stage (cluster-eco-4). The ECO's changes answer the misses
of cluster-eco-3 (``routed-top-clock-eco.rst``): its route markers, the
slew nets that its buffering missed, the clock slew at one leaf, a hold pin
left after three rounds, and five M2 shapes missing from its GDS.

The rebuilt top (cluster-route-7)
---------------------------------

Floorplan, placement, the tree and the global route ran again, because the
grid is an input of the floorplan. Detailed routing took ten passes on 12
threads, from 43,994 markers after the first pass to 42 after the last,
against five on cluster-route-6::

    Number of violations = 43994, 15587, 14312, 2095, 711, 376, 250, 163,
    85, 70, 42

Its global route (cluster-grt-13) read -10.7 ps of setup and -88.8 ps of
hold in the flow's view, with no overflow, as cluster-grt-12 did. The 42
markers are 14 end-of-line keep-out, 11 shorts, 10 spacing, 6 cut spacing
and one cut short, 22 of them on M2 and 12 on M3. The ECO's last route
takes all of them up.

ECO route markers
-----------------

On cluster-eco-3 the last route took only the nets of the new cells (1,253
net ends) and held every other net as special wiring, and it left 55
markers after ten passes, mostly shorts on M2 at the new cells' pins. The
router could not move the held nets, and rounds that freed the marked
nets, or their neighbours too, did not converge on a copy. The top's own
route converges when every net is free, so the last route now does that:
``scripts/eco_reroute_signals.py`` takes every signal net's wire off,
gives it back the guides of the top's global route (the clock route of
the ECO clears them on the nets that it holds), and holds only the clock
nets, which the clock step has just balanced. The global route then routes
only the changed nets, and the detailed route routes every signal net, with
up to fifteen passes on the detailed route's 12 threads.

Slew
----

The resizer found 10 of the 38 nets over 304 ps on cluster-eco-3 with
placement estimates, and on the extracted parasitics (a copy, without the
estimate) it put in 6 buffers for 37 nets, because it reads the Steiner
length of a net, not its routed wire. ``flow/common/eco_slew.tcl`` now
splits each such net itself: a BUFx12f halfway between the driver and the
centre of the loads beyond half the net's span, driving those loads. On a
copy of cluster-eco-3 this split all 38 nets (average move in
legalization 25 um, at most 39 um).

Clock slew
----------

The four registers of ``u_state/read_tile_q`` that read 70.3 ps at TT hang
on a BUFx16f over a long wire, and read 80.2 ps at SS, 14% more. The clock
step now gives every clock pin over 64 ps at SS a BUFx12 of its own at the
pins' centre, fed from the driver's output, before it measures the
branches, so that the balance counts the new stage.

Hold at FF
----------

The scan input left at -35.5 ps at FF on cluster-eco-3 had three delay
cells, one from each round: each round sizes its cell on slow-corner
delays, while the miss was at the fast corner. The hold step now runs five
rounds and names each pin that it leaves for want of setup slack.

Wire stubs missing from the GDS
-------------------------------

The five M2 shapes that LVS found missing from cluster-eco-3's GDS were
the ends of routed wires such as ``VIA23 ( 501600 * ) ( 501597 * 0 )``: a
stub of 3 nm with no end extension after a via. OpenDB draws the segment
before it with its 9 nm extension, while KLayout, which streams the GDS
from the DEF, ends the path at the stub, 6 nm short. The ECO stage drops
such stubs from the DEF before the GDS is streamed
(``scripts/def_wire_stubs.py``); on cluster-eco-3's DEF it dropped nine,
the five spots among them.

The ECO run (cluster-eco-4)
---------------------------

The clock step read the rebuilt top's branches on its extracted
parasitics, moved nine clock pins to five new buffers (four registers of
``u_state/read_tile_q`` and five SRAM clock pins), and balanced to 689.3 ps,
with the 44 branches of neighbour registers 40 ps later::

    before, gate branches 103 from 618.0 to 744.3 ps
    before, leaf branches 61 from 784.1 to 839.9 ps
    before, sram branches 20 from 629.5 to 811.3 ps
    before, tile branches 8 from 616.5 to 681.8 ps
    tile insertion 333.1 ps, latest tile 681.8 ps, target 689.3 ps
    211 delay buffers taken out, 122 added

Its route left ten markers. In the ECO's own view setup then read
-131.6 ps, and -58.5 ps after 424 cells took the fastest flavour. The slew
step split 42 nets. Hold took 1,362 delay cells in five rounds in the
functional mode (780, 408, 102, 55 and 27 pins under the 8 ps margin) and
none in shift mode. Three pins were left for want of setup slack, two of
them write data pins of a state SRAM. Then 60,233 signal nets were routed
again from their guides and 1,907 were held. The route took
fifteen passes, about two hours on 12 threads, and did not converge as the
top's own route had::

    Number of violations = 47046, 17795, 16946, 3190, 1181, 626, 443, 342,
    325, 257, 135, 87, 70, 60, 52

Of the 52 markers, 7 are shorts (47 on cluster-eco-3), 21 spacing and 18
end-of-line keep-out, 38 on M2, and 33 lie in one spot near (360, 210) um
in the spine above tile 3, among the destination registers' nets. The
top's own route had markers at the same spot. The stub filter found no
stub to drop in this route's DEF.

Sign-off on cluster-eco-4
-------------------------

``signoff run signoff/spa_cluster.toml`` judged the result in groups side
by side, each ``--only`` with its own ``--out`` and ``--record``::

    PASS  lock, design, bench (16 of 16), coverage, mutants, size, equiv,
          structure, rtl, crossings, gatesim (24 of 24), levels,
          parasitics, corners, constrained, sdc, exceptions, power,
          placement, grid, macros
    OPEN  slack       setup -95.8 ps at SS in func, 172 of 23,428 endpoints,
                      -3.2 ns in all; hold -13.2 ps at FF (4 endpoints,
                      column[0].u_instr/bist_fail[1] to
                      u_core_reset/tile_rst_n[0]/SI), SS and TT pass
    OPEN  electrical  slew over 320 ps at 71 pins at SS (worst 417.3 ps at
                      u_spill/_1067_/A2), 68 at TT, 98 at FF
    OPEN  clocks      port skew passes; clock slew 114.6 ps at TT at the 4
                      pins of u_state/read_tile_q
    PASS  ir          VDD 1.11% (7.8 mV at tile 1), VSS 1.07% (7.5 mV at
                      tile 5), against the top's 2.0% share
    FAIL  lvs         4 shorts, the 7 shorts among the route's markers;
                      gds/wires, cells, wells, devices, ports and opens pass

The VSS drop fell from 2.27% to 1.07%: with the tile grid's north halo at
0.5 um the VSS rail of the first row above each tile now has its via
stacks. Stacked with the tile's own drop at 1.25 times the power (``make
spa_cluster-ir-maps``), VDD reads 1.68% and VSS 1.64%, within the
requirement's 3%. Flat timing with the tiles' final netlists and SPEF
(``make metrics``) read setup -94.7 ps at SS and hold -13.2 ps at FF and
+22.0 ps at SS, within 1.1 ps of the hierarchical figures. The layout
group was stopped by the machine's memory during its routing check (a
worker of 27 GB, beside the other groups), after grid, placement and power
had passed. Run again alone (placement, macros, grid, routing), placement
and grid passed again. The routing check's first six windows, all in the
west strip of the die (x = 53 to 105 um), found 1,394 markers by its own
reading: 1,334 of them M2 minimum area, all on clock nets that the ECO's
last route held (400 on the leaves of ``column[N].u_instr/beat[N]``, 151 on
the destination registers' hold clocks), 47 corner spacing, 10 end-of-line
keep-out and 3 spacing. The router's own report has none of the minimum
area markers, so the held clock nets' wires, taken off for the route and
put back after it, are the first suspect; the tile's functional ECO holds
nets the same way and passed this check. The macros check passed. The routing check had not ended when this
record was written.

The hand-off views were written again from cluster-eco-4 and read back
(``make spa_cluster-handoff-check``): the abstract and the GDS agree on the
outline and all 536 pins, and the SS model's 24 compared port arcs agree
with an OpenROAD session within 0.6 ps. The scan simulation shifts all 48
chains (473 to 879 flops) on the new netlist, and the idle ratio is 5.05%
over the cluster (top 12.66%, tile 1.75%).

Of the 172 setup misses, 151 run from the neighbour inputs to the
neighbour registers, 16 from the tiles to the east and west output
registers and far destination registers (110 on cluster-eco-3), and 5 in
the state arbiter. The worst path has the same shape as on cluster-eco-3,
and the neighbour register's clock arrived 16 ps later, but its data came
40 ps later. The select net of ``destination[2].u_neighbour``, a
CKINVDCx12 that drives all 69 bits of the register, took 168 ps to one of
its AND2x4 loads against 123 ps before, because the rerouted net is
longer. This net, not the pin-to-register wire, now limits the path.

The clock pins of ``u_state/read_tile_q`` got worse: the four pins over the
limit stood in two groups 176 um apart (x = 376 and 552 um), and the new
buffer at their centre drives both across 88 um each. The step must group
the pins by place before it adds a buffer.

Slew misses fell from 91 to 71 pins at SS. Which of the 42 split nets
now pass was not read. Some splits moved the long wire to the buffer's
input (``slew_eco_3173987/A`` at 365 ps at TT), and the scan-enable loads
of the link FIFOs stay over the limit.

==================================== =============== ===============
Sign-off figure                      cluster-eco-3   cluster-eco-4
==================================== =============== ===============
setup, SS, func                      -71.5 ps        -95.8 ps
setup endpoints missing              640             172
setup TNS                            -14.5 ns        -3.2 ns
hold, worst corner                   -35.5 ps (FF)   -13.2 ps (FF)
VSS drop                             2.27%           1.07%
VDD drop                             1.11%           1.11%
hold endpoints missing, FF           2               4
pins over the slew limit, SS         91              71
clock slew, TT                       70.3 ps         114.6 ps
markers after the ECO's route        55              52 (7 shorts)
LVS shorts                           37              4
wires of the database not in the GDS 5               0
==================================== =============== ===============
