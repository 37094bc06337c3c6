Routed top judged, and its clock branches balanced again by ECO
================================================================

The top routed in cluster-route-6 went through its final stage on the
surviving build machine, and ``signoff run`` judged its timing, power and
IR groups before any ECO (cluster-route-6 below). Every miss of its timing
came from one cause, the clock branches' arrivals on the routed wires, so
the ECO stage now balances the branches again on extracted parasitics
before it repairs anything else. The runs are cluster-eco-1 to -3.

Sign-off on the routed top before the ECO (cluster-route-6)
-----------------------------------------------------------

``signoff run`` read a copy of ``signoff/spa_cluster.toml`` whose
``[files]`` point at the route's own ``6_final`` files, with ``--only
timing`` (-j 3) and ``--only power,ir`` (-j 2) side by side, each with its
own ``--out``. Nothing else in the configuration differed::

    PASS  parasitics, corners, constrained, exceptions, sdc, power (232.0 mW)
    OPEN  slack       setup -178.3 ps at SS in func (173 endpoints, -3.9 ns),
                      a neighbour register to tile 0's spill_in_tag[0];
                      hold -131.8 / -124.2 / -116.4 ps at SS / TT / FF
                      (144 / 339 / 677 endpoints), from a gated link register
                      to an ungated one
    OPEN  electrical  slew over 320 ps at 202 pins at SS (worst 458 ps at
                      wire53955/A), 102 at TT, 117 at FF
    OPEN  clocks      port skew 130.8 / 102.5 / 87.6 ps at SS / TT / FF
                      against 62.5 ps (589 of 750 port registers at SS, the
                      neighbour registers late); clock slew 70.3 ps at TT at
                      4 pins of u_state/read_tile_q against 60 ps
    OPEN  ir          VDD 1.11% (passes), VSS 2.27% against 2%, 15.9 mV at
                      clkbuf_2_2_0_u_state/read_clk (530.9, 197.6)

The IR maps (``make spa_cluster-ir-maps`` on this run) stack each rail with
the tile's own drop: VDD 1.68% and VSS 2.84% at 1.25 times the power,
both within the requirement's 3%. VSS still misses the top's 2.0% share.

Clock arrivals on the routed wires
----------------------------------

The tree stage balances core_clk's branches on placement estimates
(``gate_balance.tcl``, ``tile_clock.tcl``). A scratch script read each
branch's mean register arrival at SS on the tree stage's database with
those estimates and on the routed database with its SPEF:

==================================== ================= =================
Branches                             Tree stage        Routed
==================================== ================= =================
184 gated, ungated and SRAM branches 673 to 720 ps     632 to 830 ps
ungated registers' tree (61 leaves)  about 700 ps      766 to 830 ps
8 tile clock pins                    362 to 373 ps     283 to 348 ps
==================================== ================= =================

Two estimates were wrong. The ungated registers' tree crosses the tile row
from the south band to the spine, and the tiles block M1 to M6, so its nets
go round through the channels between tiles. ``clknet_1_0_1_core_clk_regs``
joins two buffers 78.8 um apart (407.8, 118.8 and 407.8, 197.6), and was
routed with 150 um of wire (72 um of M4 and 78 um of M5). It carried
34.5 fF against 14.4 fF in the estimate, and the next stage took 118.6 ps
against 45.3 ps. The tile trunk's nets in the open band under the tiles
went the other way: 19.4 fF routed against 33.4 fF estimated, about 20 ps
less at each of its stages, so the end tiles' pins came about 90 ps early.

With the neighbour registers 120 ps late and tile 0's pin 120 ps early, the
register-to-tile path missed setup by 178 ps. The hold misses were the same
spread seen from the other side.

The clock ECO
-------------

``flow/spa_cluster/eco_clock.tcl`` reads every branch on extracted
parasitics, as the tree stage did on estimates: a clock gate's branch, an
ungated leaf, each SRAM and each tile, whose registers come the tile's own
insertion (333.1 ps, from its model) after its pin. A late branch loses
delay buffers from the end of its chain, next to its own pin, so that only
short nets change, and the first buffer of each chain stays because its
input is a long net of the tree. An early branch gets buffers beside its
pin. The changed nets are routed with every other net held, before the
rest of the ECO reads any timing.

cluster-eco-2 took the latest tile (681.4 ps) as its target: 288 buffers
came out, 64 went in, and 207 nets were routed again with one marker left.
On the routed result the spread was gone, and the misses moved to the
paths into the spill registers:

    setup -168.6 ps at SS, from spill_east_in_valid to
    u_spill/destination[2].u_neighbour/data[9], 1,150 endpoints
    hold -86.6 ps

The neighbour inputs' budget counts from the register at the mean clock
arrival of the top's registers, which stayed at 742 ps, because the gated
branches that had few buffers to lose could not come down, while the spill
registers came down to about 650 ps. The target is now the register-weighted
mean that the branches can reach, and no earlier than the latest tile
(cluster-eco-3).

cluster-eco-3 took the mean: its target came out at 692.6 ps, 257 buffers
came out and 102 went in, and 256 nets were routed again with six markers
left, which the ECO's last route takes up. Read again on the routed result
(``eco_clock.tcl`` in a scratch copy that only reports):

==================================== ================= =================
Branches, SS                         Before the ECO    After (routed)
==================================== ================= =================
103 clock gates                      632 to 749 ps     674 to 709 ps
61 ungated leaves                    766 to 830 ps     680 to 813 ps
20 SRAMs                             637 to 813 ps     680 to 731 ps
8 tiles, pin and insertion           616 to 681 ps     672 to 693 ps
mean of the 6,176 registers                            692.8 ps
==================================== ================= =================

The one late leaf (``clkbuf_leaf_58_core_clk_regs``, two registers at
812.5 ps) had no buffer to lose. Setup read -158.0 ps on the routed clock
and -65.4 ps after 101 cells were moved to the fastest flavour, and hold
-74.8 ps before the delay cells. The slew step found 38 nets over 304 ps,
of which only 10 read over 170 ps in the estimate and took 16 buffers.
Hold took 603 delay cells in three rounds in the functional mode (369, 177
and 60 pins under the 8 ps margin) and none in shift mode, whose worst hold
was +14.7 ps.

Sign-off on cluster-eco-3
-------------------------

``signoff run signoff/spa_cluster.toml`` judged the ECO's result in groups
side by side, each ``--only`` with its own ``--out``::

    PASS  lock, size (36,314 cells after synthesis), design, structure,
          equiv, crossings, rtl, bench (16 of 16), coverage, gatesim (24 of
          24), mutants, levels, parasitics, corners, constrained,
          exceptions, sdc, power (232.3 mW)
    OPEN  slack       setup -71.5 ps at SS in func, 640 endpoints, -14.5 ns,
                      spill_east_in_tag[6] to destination[2]'s neighbour
                      register; hold passes at SS, -11.3 ps at TT and
                      -35.5 ps at FF (1 and 2 endpoints) at
                      u_core_reset/tile_rst_n[1]/SI
    OPEN  electrical  slew over 320 ps at 91 pins at SS (worst 394.7 ps),
                      82 at TT, 96 at FF
    OPEN  clocks      port skew passes at every corner; clock slew 70.3 ps
                      at TT at the 4 pins of u_state/read_tile_q
    PASS  grid, placement, macros (die 475,440 um2, cells 10,103 um2)
    N/A   antenna, frozen, rebuilt, faults
    ERROR goals       each group measured one of the two goals: die area
                      475,440 um2 (at most 476,000) in the layout group and
                      128 slice operations a cycle in the bench group
    OPEN  record      no row for the top yet
    FAIL  lvs         37 shorts, the ECO route's markers among them, and 5 M2
                      shapes of the database missing from the GDS

Of the 640 setup misses, 521 run from the neighbour inputs to the
destination registers' neighbour halves, 110 from the tiles'
``spill_out_tag`` to far destination registers (to -37.0 ps), 11 from the
state BIST engine's ``op_valid`` to the state SRAMs (to -52.8 ps), and one
to the east output register. No register-to-tile path misses.

The worst hold pin was left by the ECO because its setup slack could not pay
for a delay cell. Flat timing with the tiles' final netlists and SPEF
(``make metrics``) read setup -67.7 ps at SS in func, 3.8 ps from the
hierarchical figure.

==================================== =============== ===============
Sign-off figure                      cluster-route-6 cluster-eco-3
==================================== =============== ===============
setup, SS, func                      -178.3 ps       -71.5 ps
setup endpoints missing              173             640
hold, worst corner                   -131.8 ps (SS)  -35.5 ps (FF)
hold endpoints missing, FF           677             2
port skew, SS                        130.8 ps        passes
pins over the slew limit, SS         202             91
VDD drop                             1.11%           1.11%
VSS drop                             2.27%           2.27%
power in the workload                232.0 mW        232.3 mW
==================================== =============== ===============

The ECO's route left 55 markers (47 shorts, 5 spacing, 3 cut spacing, 33 of
them on M2), all between the new cells' nets and nets that it held, against
five on cluster-route-6. Two ways of routing them again were tried on a copy
of the result and dropped. Routing the 85 nets that the markers name, held
ones too, with the rest held, left 45 markers after ten passes. Freeing as
well every held net with a shape within 1 um of a marker freed 2,945 nets,
and the first pass ended with 11,174 markers, so that run was stopped.
Sign-off's routing check was not run on this top, and its DRC deck was
stopped after 20 of its 961 windows (8 minutes), since the markers already
fail it. LVS ran last, alone, because two earlier attempts beside other
runs were stopped by the machine's memory at 17 and 28 GB.

cluster-eco-1, the ECO without the clock step, put 1,778 delay cells in for
hold, most of them to mend the spread, and its route did not converge:
1,507 markers after the first pass, 432 after the ninth. It was stopped.

Slew
----

Of the 108 nets with a pin over 304 ps (the 320 ps limit less 5%) after
the faster cells of cluster-eco-2's first steps, the resizer found only 30
over 240 ps on placement estimates, so the routed wires read some 1.3 to
1.9 times the estimate. ``flow/common/eco_slew.tcl`` buffers these nets
to 170 ps on the estimate while every other net is held.

The neighbour registers sit at the spine centre
-----------------------------------------------

``guides.tcl`` puts every destination's neighbour register at the spine
centre, so that the east and west pins and the farthest tile are each about
half the row away. On this top ``destination[0].u_neighbour/tag[0]`` sits
at x = 439.7 um, and its path to tile 0's merge gate (AO21x1 at x =
79.6 um) crosses 360 um through three BUFx16f repeaters, 529 ps of data
before the tile's own 304.5 ps of input setup. The neighbour input to the
farthest register crosses 540 um and the 11-to-1 select in 635 ps, against
the 623 ps that the 560 ps budget leaves. With the clock balanced again
(cluster-eco-3), the register-to-tile half passes and the pin-to-register
half misses by 71.5 ps. The register-to-tile half keeps +45.2 ps at its
worst (destination[0]'s neighbour register to tile 0's ``spill_in_tag[2]``),
so clocking the neighbour registers about 40 ps later would take the
pin-to-register half to about -30 ps. Moving the registers toward the
pins, useful skew
between the two halves, a setup margin at global route for the spine's
buses, and wider spacing for them on M6 and M7 are the next things to try;
none has been run.

Useful skew at the neighbour registers (cluster-eco-skew-1)
-----------------------------------------------------------

The clock step can now clock the branches made mostly of neighbour
registers later than the target (``CLUSTER_ECO_CLOCK_SKEW_PS``, 40 ps).
On a copy of the routed top, 44 such branches were found; the step took
193 buffers out and put 102 in, and the changed nets were routed with six
markers left. Read in the flow's view before the faster cells, against the
same reading of cluster-eco-3's routed clock:

=================================== ================ ================
Flow's view, SS, before the swaps   cluster-eco-3    with 40 ps skew
=================================== ================ ================
worst setup                         -158.0 ps        -158.0 ps
total negative slack                -48.08 ns        -32.08 ns
neighbour register endpoints        566              181
register-to-tile endpoints          1                2
worst hold                          -74.8 ps         -74.8 ps
=================================== ================ ================

The worst path is elsewhere and did not move, and the ECO's faster cells
take it to -65 ps on cluster-eco-3. The skew is now part of the ECO
stage, but no whole ECO has run with it.

VSS drop above the tiles
------------------------

The worst VSS node is the VSS rail of the first row above tile 4, at
197.64 um. The tile's macro grid has a 1 um halo on its north side, so the
M5 straps stop at 198.16 um (VDD's at 197.89 um) and that rail has no
stack across the tile's 110 um width. It is fed from the channels at its
ends, and the clock and repeater buffers of that row drop 15.9 mV on it.
The south side had the same fault and was given a 0.5 um halo. The north
side now has 0.5 um too. A floorplan made with it in a scratch folder
brings the VSS straps down to 197.62 um, onto that rail. No top has been
placed and routed with it yet, so the drop on it is not measured.
