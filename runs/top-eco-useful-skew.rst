Useful skew at the tiles and hold cells on short paths
======================================================

cluster-eco-5 left the rebuilt top further from sign-off than cluster-eco-4
in setup, hold, slew, port skew and LVS. Its misses were read on
sign-off's own timing inputs, the ECO stage's clock, hold and slew steps
were changed, and the stage ran again on the same routed top (cluster-route-8, RTL of
2551227) as cluster-eco-6, flow of 6569c09. Its last route did not converge
and was stopped after eight of its fifteen passes, so cluster-eco-6 has no
final netlist and was not judged by sign-off. With the hold step's cost
changed (9ca2e8a) and the useful skew bounded by the setup margin
(b17b206), the stage ran to the end as cluster-eco-7, which sign-off judged
in groups. It meets cluster-eco-4's worst setup, total setup and hold, but
not its setup endpoint count, slew, port skew or route markers.

Where cluster-eco-5 missed
--------------------------

Grouped by launching and capturing block, sign-off's failing setup
endpoints at SS on cluster-eco-5 were:

=============================== ========= ========== ===========
Launch to capture               endpoints worst (ps) total (ns)
=============================== ========= ========== ===========
tile 0 to the register of 7     71        -158.6     -9.32
tile 0 to the register of 0     70        -96.5      -5.03
tile 0 to the register of 6     70        -82.2      -2.91
tile 1 to the register of 2     61        -57.0      -2.53
tiles 5 to 7 to the west output 44        -36.6      -0.56
tile 0 to the registers of 1,
3, 4, 5, host, east output      115       -36.0      -1.64
neighbour inputs                22        -24.9      -0.24
other                           4         -67.6      -0.09
=============================== ========= ========== ===========

Every tile-launched path starts at the tile's pin plus about 386 ps at SS
(its spill outputs' arcs), against the 333 ps middle of the tile's tree that
the clock step balances to, and the clock step had raised each tile's pin
by three to five buffers. The paths into the tiles kept 4.9 to 86 ps, the
least from the neighbour registers into tile 0 on RVT cells. Tile 0's select
to the register beside tile 7 crosses about 700 um of the spine and takes
1.08 ns from the tile's pin to the register.

Port skew failed at ``u_spill/destination[0].u_neighbour/data[33]``, 83 ps
after the mean. It sits on ``clkbuf_leaf_7_core_clk_regs``, the latest
branch of the tree (863.9 ps in the clock step), whose one delay buffer
stood at the end of a 63 fF net of the tree. The clock step kept the first
buffer of every chain, so that branch could not come down.

The hold step had put each delay cell in front of the capturing pin. At a
destination register's data pin the setup slack belongs to the far tiles'
paths, so 72 misses from the near tiles were left. It also read path slacks
in seconds, so every round took the smallest cell, and its 8 ps margin left
28 misses of up to 11.1 ps at FF in the link's core side after the last
route. The 100 slew pins were mostly scan-enable loads of ``u_state`` and
of the neighbour registers that one split had left at up to 451.7 ps, and
the split buffers were RVT (116 ps on the worst setup path).

Changes
-------

- Clock step. Each tile's pin and each destination register's clock gate
  moves by half the difference between the worst setup slack of the paths
  that its registers launch and of those that they capture, in whole
  buffers, in two passes. The worse path of each first takes the SLVT
  cells of the same size, as the setup step would (707 cells). A late
  branch may lose every buffer of its chain.
- Hold step. Each miss is walked back from its capturing pin, and the cell
  goes ahead of the first input whose setup slack pays for it. Cells are
  sized to the miss, and hold is repaired to 10 ps.
- Setup step. Faster cells with a 40 ps margin, against 10 ps.
- Slew step. A net that still spans 40 um after its first split is split
  again, and the buffers are SLVT.
- The last route runs on 14 threads.

The hold step's cell cost
-------------------------

Before the last route, timed by the sign-off SDC and libraries on the hold
step's database, setup read -69.7 ps at 172 endpoints, -3.3 ns in all. The
worst path, from ``spill_east_in_tag[8]`` to a neighbour register of tile 0,
carried two delay cells at its data pin, 76.6 ps from the functional step
and 56.3 ps from the shift step. The step had counted 35 and 22 ps for them,
which are about their delays at FF. The shift step also cannot see the
functional setup slack of the pins that it delays.

The hold step was therefore changed once more: a cell is chosen by its
delay at FF and paid for from the setup slack with its delay at SS, and the
functional step writes the setup slack of the pins on its near-critical
paths for the shift step to pay from. Run on a copy of cluster-eco-6's
slew-step database, before any route:

=================================== ================ ================
Hold step                           as in 6569c09    changed
=================================== ================ ================
delay cells, functional / shift     2,741 / 18       2,654 / 10
setup, worst                        -69.7 ps         -64.0 ps
setup, the reset path into u_state  -61.2 ps         -64.0 ps
setup, worst of the others          -69.7 ps         -25.3 ps
endpoints missing setup             172              46
setup misses in all                 -3.3 ns          -0.46 ns
=================================== ================ ================

The reset path is one endpoint, from ``u_core_reset`` into ``u_state``, and
misses in both. The changed step has not yet run in a whole ECO.

The run (cluster-eco-6)
-----------------------

The clock step balanced the branches to 739.6 ps at SS in the flow's view
(759.7 ps on cluster-eco-5), and its balance took out 32 delay buffers and
added 371. The
useful skew moved the tiles' pins by -2 to +1 buffers and the destination
registers' gates by 0 to +4, after 707 cells on their worst paths took SLVT
cells. The second pass ended with::

    Clock ECO: pass 1, u_spill/destination\[7\].u_register/gated.u_gate/u_icg/CLK
      launches at -40.1 ps and captures at -48.1 ps of setup slack, +0 buffers
    Clock ECO: pass 1, column\[0\].u_tile/core_clk launches at -48.1 ps and
      captures at -4.3 ps of setup slack, -1 buffers
    Clock ECO: pass 1, column\[7\].u_tile/core_clk launches at -55.1 ps and
      captures at -40.1 ps of setup slack, +0 buffers

=================================== ================ ================
Step, flow's view                   cluster-eco-5    cluster-eco-6
=================================== ================ ================
clock route                         about 15 min     25 min (558 nets)
setup after the faster cells        -123.6 ps        -85.6 ps
slew splits                         49 nets          97 buffers on 49
                                                     nets
hold before the hold step           -69.3 ps         -97.1 ps
delay cells, functional / shift     1,430 / 6        2,741 / 18
setup after the hold step           -106.3 ps        -64.1 ps
=================================== ================ ================

The last route, on 14 threads, read 52,835, 22,370, 20,360, 6,156, 3,716,
2,496, 2,004 and 1,729 markers after its first eight passes, in 2 h 22 min,
against 744 after eight passes on cluster-eco-5. It was stopped there,
since it would not have come near cluster-eco-5's 44 markers.

Most of the extra delay cells stand in the spine. Moving the tiles' clocks
earlier and the destination registers' later turned their near paths into
hold misses, and those paths end in the spine:

========================== =========== =========== ===========
Delay cells, x in um       spine,      spine,      spine,
                           eco-5       eco-6       changed step
========================== =========== =========== ===========
0 to 100 (tile 0, west)    10          367         343
100 to 300                 7           9           7
300 to 400 (tiles 3 and 4) 29          240         245
400 to 700                 101         165         150
700 to 900 (tile 7, east)  0           264         243
spine in all               147         1,045       988
all of the top             1,436       2,759       2,664
========================== =========== =========== ===========

The band from 300 to 400 um holds one of the two spots where cluster-eco-5's
route left its markers. With the changed hold step the spine still takes
about 990 cells, so the next run must also keep the useful skew from
turning so many near paths into hold misses, for example by fewer buffers a
tile or a hold margin of 8 ps, and judge that before its last route.

Moves bounded by the setup margin (cluster-eco-7)
-------------------------------------------------

On cluster-eco-6 the clock step had moved every branch to the balance of its
two sides, even where the worse side already had slack: tile 2 lost two
buffers with 16.2 ps of launch slack, tiles 3 and 5 and destination 5 gained
one with 34.2, 19.0 and 5.5 ps, and destination 3 two with 0.8 ps. A step
of skew buys no setup there but takes hold slack from the short paths on
the other side. From b17b206 a branch moves towards the balance only as far
as its worse side needs to reach the setup margin (10 ps), and not at all
when it has it. cluster-eco-7 is the whole ECO stage of b17b206 on the same
routed top (cluster-route-8).

The tiles then moved by -2 to +1 buffers (tiles 2, 3 and 5 not at all) and
the destination registers' gates by 0 to +4 (destination 3 by +1, 6 by
+2). Before the last route, timed by the sign-off SDC and libraries at SS on
the hold step's database and the parasitics of its functional step:

=================================== ================ ================
Before the last route, SS           cluster-eco-6,   cluster-eco-7
                                    changed step
=================================== ================ ================
setup, worst                        -64.0 ps         -70.0 ps
setup, the path into the read gate  -64.0 ps         -70.0 ps
  of ``u_state``
setup, worst of the others          -25.3 ps         -15.9 ps
endpoints missing setup             46               37
setup misses in all                 -0.46 ns         -0.33 ns
delay cells, functional / shift     2,654 / 10       2,624 / 15
delay cells in the spine            988              964
=================================== ================ ================

The worst endpoint is the enable of ``u_state/u_gate_read``'s clock gate,
whose clock pin is reached 243 ps before the register that launches into it
(282 ps on cluster-eco-6); no skew move reaches it. The bounded moves
changed the spine's delay cells little. Of the 343 cells
between 0 and 100 um, 259 lead to the register beside tile 0 (195 to its
input multiplexers, 64 to its data pins) and 82 to the west output
register, most in chains of two or three HB4 cells on tile 0's spill data.
That register's gate took four buffers (108 ps at SS) for the select path
from tile 0's tag, which runs through decode logic of the spine placed away
from it (four wire buffers, 165 ps) and a fanout tree to its 73 registers.
Its data bits from the tile beside it are the short paths that the skew
turns into hold misses.

The last route, on 14 threads, read 53,701, 21,940, 21,005, 6,250, 3,412,
2,545, 2,075, 1,747, 1,430, 934, 669, 519, 411, 360, 298 and 120 markers
after its passes, in 3 h 36 min: about as cluster-eco-6's up to pass 7, and
120 at the end against cluster-eco-5's 44. 113 of the 120 stand in one spot
of the spine, 11 by 14 um at (352 to 363, 203 to 217) um, among 55 nets of
the register beside tile 2 and the spill network (45 end-of-line keep-out,
26 rechecks, 20 shorts, 16 spacing, 11 end-of-line spacing, 2 cut spacing;
53 on M2, 31 on M3, 27 on M4). The picture
(``make spa_cluster-marker-image``, ``runs/images/spa_cluster_eco_markers.png``)
shows that spot with the markers' nets highlighted.

.. image:: images/spa_cluster_eco_markers.png
   :width: 640

``signoff run`` judged cluster-eco-7 group by group, each with its own
``--out``:

=================================== ================ ================ ================
Sign-off figure                     cluster-eco-4    cluster-eco-5    cluster-eco-7
=================================== ================ ================ ================
setup at SS, func                   -95.8 ps         -158.6 ps        -75.6 ps
endpoints missing setup             172              457              193
setup misses in all                 -3.2 ns          -22.3 ns         -2.98 ns
hold at FF, func and shift          -13.2 ps         -18.3 ps (68)    -10.2 ps (28)
pins over the slew limit, SS        71               100              104 (worst
                                                                      514.1 ps)
port-register skew, SS / TT / FF    met              83.0 / 86.9 /    86.7 / 95.1 /
                                                     88.0 ps          98.9 ps
ECO route markers                   52               44               120
LVS shorts                          4                12               17
flat timing, SS setup / FF hold     -94.7 / -13.2 ps -164.1 / -24.2   -75.6 / -26.9
                                                     ps               ps
=================================== ================ ================ ================

The cluster-eco-4 column is the figures that the project stated for that top.
Equivalence, the RTL match, structure, crossings, size and the gate-level
runs (24 of 24) pass on cluster-eco-7's final netlist, the scan simulation
shifts all 48 chains, and the four-state and power-up checks (91 of 91)
pass.

Setup now misses at 193 endpoints. The worst is the enable of
``u_state/u_gate_read``'s clock gate (-75.6 ps from ``u_core_reset``,
-69.5 ps from ``u_state``'s own registers); then tile 6 and tile 7 to the
west output register (25 endpoints, -54.1 ps), tile 1 to the register of 2
(6, -43.1 ps), tile 0 to the registers of 0, 6 and 7 (114, -42.9 ps) and
the west neighbour input to the neighbour register of 1 (29, -28.5 ps).
Hold at FF misses at 28 endpoints, 19 of them inside the host link (-8.7
ps). Flat timing reads hold -26.9 ps at FF in func, worse than the
hierarchical -10.2 ps; its worst path was not read.

The slew misses are almost all scan-enable pins (``u_state``'s read
registers, the request registers of port 4 and the neighbour registers of
6 and 7, 480 to 514 ps). Read on the final database and SPEF with the
sign-off SDC, the worst of them share one net of 94 loads, spread from the
request registers to the neighbour registers of 6 and 7 and driven by one
BUFx24, and OpenSTA reports the same 104 pins whether scan enable is held
by case analysis or not. The slew step's split, one buffer halfway to a
net's far loads, left that net with its 94 loads over the limit.

Port skew fails at the neighbour registers of 0 and 2, which the clock
step clocks 40 ps late: 15 of 751 port registers are over.

So cluster-eco-7 meets cluster-eco-4's worst setup, total setup and hold,
but not its setup endpoint count, slew, port skew or route markers.

Not run
-------

LVS ran alone after the other groups. The five shorts that it names, one
of them from VDD to ``tile_in_data[167]``, lie at the route's marker spot.

Sign-off's routing check and DRC deck were not run on cluster-eco-7: the
route's 120 markers already fail them. The layout groups (grid, power, IR,
levels, goals) and the idle and SRAM power checks were still running when
this record was written, so the README keeps cluster-eco-5's figures for
them.

Next
----

- Fewer delay cells at the marker spot: the register beside tile 2 and the
  one beside tile 0 take their useful skew for select paths whose decode
  logic stands away from them; placing that logic beside its register, or
  speeding the select path, would let them keep their clocks.
- The slew step: a buffer for each group of a high-fanout net's loads, as
  the clock step gives clock pins, in place of one split halfway along it.
- The clock gate of ``u_state/u_gate_read``: its enable path starts about
  250 ps later in the clock tree than its clock pin.
