Useful skew at the tiles and hold cells on short paths
======================================================

cluster-eco-5 left the rebuilt top further from sign-off than cluster-eco-4
in setup, hold, slew, port skew and LVS. We read its misses on sign-off's
own timing inputs, changed the ECO stage's clock, hold and slew steps, and
ran the stage again on the same routed top (cluster-route-8, RTL of
2551227) as cluster-eco-6, flow of 6569c09. Its last route did not converge
and was stopped after eight of its fifteen passes, so cluster-eco-6 has no
final netlist and was not judged by sign-off. cluster-eco-5 stays the
latest finished top.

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

Not run
-------

Sign-off, the project's checks and LVS were not run on cluster-eco-6, which
has no final netlist. The figures of the README and of the notes are those
of cluster-eco-5.
