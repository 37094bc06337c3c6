First sign-off runs
===================

The tile was streamed to GDS and judged by ``signoff run`` on every group,
then repaired by an ECO on its routed database. The top was placed again with
its channels cleared and a clock trunk of its own for the tiles. Figures are
sign-off's own unless a line says that they are the flow's.

Tile, first verdict
-------------------

The routed tile of the second route (commit bda018d, GDS streamed in the
final stage from da91978 on) failed four groups::

    FAIL  structure    17 unread inputs not listed: instr_word[119], ...
    FAIL  electrical   slew/func/SS: 8 pins over; worst u_crossbar/_8060_/A1 0.3233 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.029384 ns, core_rst_n to write_collision$_SDFF_PN0_/D;
                       10 of 4968 endpoints miss
    FAIL  gatesim      0 of 12: BENCH FAIL at 1.970 ns: link_out beat 0 is ffffffffffffffff

The unread inputs are the 17 reserved bits of the instruction word, now
listed under ``[[allow]]``. The gate-level runs that start every flop at one
failed in the cluster's RTL, not in the tile: the host model took the link
output register's power-up value as a beat while ``link_rst_n`` was low,
before the first ``link_clk`` edge. The host's own link logic is reset with
the cluster's, so the bench now takes no beat during a link reset
(``doc/verification.rst``). With that, all twelve gate-level runs pass.

Flow timing against sign-off
----------------------------

An ECO session that extracted the routed tile and timed it at once read
+311 ps at the endpoint where sign-off read -29 ps. Its cells were timed with
pin loads only: the extracted parasitics reach the timer only through a SPEF
read for each corner. With ``write_spef`` and ``read_spef -corner`` for both
corners, the flow read -51.4 ps there and hold +12.7 ps, against sign-off's
-29.4 ps and +12.7 ps.

Tile ECO
--------

The ECO is its own stage (``flow/common/eco.tcl``, variant ``eco``), so that
the routed database stays as the flow left it. Three versions were run:

- Repair with new cells and routing of the changed nets. The detailed router
  took up every net from the fresh global guides (523,065 markers at 30% of
  its first pass) and crashed in its connectivity check.
- Threshold swaps only, in the session. The global router's callback crashed
  on the first swap (``addDirtyNet``) until it was started in incremental
  mode, and then it dropped the wires of every net on a swapped cell:
  sign-off found 181 open nets. The repair also sized four cells up.
- Threshold swaps found in the session, sized cells put back to their own
  size, and the list applied to the routed database by
  ``scripts/eco_apply.py``, which keeps every wire. Swaps that leave a hold
  check under 5 ps are taken back (none were).

========================== ================= =================
Tile, sign-off             Before the ECO    After the ECO
========================== ================= =================
setup WNS, SS              -29.4 ps          +3.9 ps
hold WNS                   +12.7 ps          +12.7 ps
slew over 0.32 ns          8 pins            none
cells swapped              ..                61 for setup, 3 for slew
checks failed              4                 1 (record)
========================== ================= =================

Every other group passed on the ECO database: lvs, drc, routing, grid, ir,
power, equiv, clocks, crossings, bench, gatesim, coverage and mutants. The
one failure left was ``record``, which asks for a recorded run, so the run
was repeated with ``--record``.

Tile checks of the project's own
--------------------------------

On the ECO database: every chain shifts (five chains of 473 to 476 flops,
2,377 scan flops), 99.87% of the flops are behind a clock gate, SLVT is
5.57% of the cells, and the core is 55.19% used against the 56% plan. The
idle run draws 0.216 mW of standard-cell power against 12.31 mW in the
workload (1.75%). The IR maps of both rails agree with sign-off's worst
points (0.228% on VDD, 0.248% on VSS, against the tile's 0.4%).

Top placement and its channels
------------------------------

The first top route overflowed in the 10 um channel between tiles 3 and 4,
where global placement leaves state arbiter, link and host spill cells. Three
ways of clearing the channels after global placement were tried:

========================== ======================================== ================
Channel treatment          Result                                   Run
========================== ======================================== ================
cells moved, hard          27 repeaters from repair stranded in the (not kept)
blockage                   channels (DPL-0036)
cells moved, soft          300 cells put back in the channel;       cluster-place-6,
blockage                   global route overflow 15,809             cluster-route-2
cells moved, hard          placement check failed on the taps and   (not kept)
blockage, 60 um reach      row ends under the blockage
cells moved, rows, taps    placed; global route overflow 4,604      cluster-place-7,
and row ends taken out                                              cluster-route-3
========================== ======================================== ================

The overflow that is left lies at the north mouth of the channel between
tiles 3 and 4 and over the tiles' top corners beside it (x 470 to 500 um, y
180 to 210 um), mostly as vertical overflow in cells of no vertical
capacity, on nets of the state arbiter. The channel's rows were taken out
after the power grid was built, so its followpin rails and their vias up to
M5 stay there. Cutting the rows at the floorplan, ahead of the grid, is the
next change.

Tile clock trunk
----------------

Balanced against the tiles' own insertion, the tree builder had clocked the
tile pins late and then delayed every top register by about 400 ps to match,
which left about 1 ns of insertion. The tiles' clock pins are now taken off
the tree and driven by a trunk of their own (``flow/spa_cluster/tile_clock.tcl``):
a root buffer beside the port, chains west and east along the south band and
a leg up each SRAM pair's inner channel, balanced with delay buffers until
each tile's registers (pin arrival plus the middle of its model's clock tree
path, 333 ps) meet the top's mean register arrival::

    Tile clock round 0: register mean 753.3 ps, tile insertion 333.1 ps, tile pins 236.7 to 459.2 ps, latest 38.9 ps late
    Tile clock round 2: register mean 793.4 ps, tile insertion 333.1 ps, tile pins 450.9 to 472.5 ps, latest 12.3 ps late

The top's own tree still has about 750 ps of insertion, because the tree
builder balances the gated branches with about 110 delay buffers, and its
clock gates still see their clock 100 to 200 ps ahead of their registers.
After the tree and its repair, setup read -204 ps (TNS -130 ns) and hold
-83 ps, at the neighbour registers' gate enables and data and at scan
inputs that the capped hold repair did not reach. Global-route repair is
skipped at the top for this pass, since it cannot reach those paths.

Top route
---------

Global routing of the top ran into three stops in the flow before it
reached the detailed router:

- GRT-0273: the router took the tree's double spacing off one clock net at
  a time and started its passes again each time, about ten minutes a net.
  The spacing rule is now taken off every clock net before global routing.
- GRT-0116: the flow's closing incremental routes run without
  ``-allow_congestion`` and stopped the stage on the overflow that the first
  route was allowed to leave. With repair and power recovery off they have
  nothing to route, so they are skipped.
- EST-0005: the antenna pass after global routing dropped the routes when
  overflow was left, and the parasitics estimate after it stopped the stage.
  The kit has no antenna rules, so the pass is off at the top.

The first route that reached detailed routing had 4,604 overflows, all at
the north mouth of the channel between tiles 3 and 4::

    Layer   Usage (%)   Max H / Max V / Total Overflow
    M2      9.82%        6 /  1 / 1334
    M3      5.56%        2 /  7 /  901
    M4      9.13%        8 /  1 /  940
    M5      4.07%        1 /  5 /  421
    M6     10.09%        5 /  1 /  591
    M7      1.40%        1 /  4 /  417

The detailed route of that database was run by hand with its passes cut to
two (``DETAILED_ROUTE_END_ITERATION=1``), to reach a routed top within the
session. Its first pass took 38 minutes and 24 GB, and ended with 73,501
markers on every layer from M2 to M7 (where they lie was not read)::

    Viol/Layer      M2     M3     M4     M5     M6     M7
    Short         6408   3668   3000   1660   2306    697
    eolKeepOut   12326   4340   6637   4646   2872   1302
    Metal Spacing 1228   2162    928    338    238    219

That is over three times the tile's first pass (21,943) for about 1.7 times
its nets. The second pass was at 60% with 54,003 markers after 26 minutes
when it was stopped at the end of the session, so the top has no routed
database and no GDS yet. Where the markers lie has to be read before a
longer detailed route of the top is started.
