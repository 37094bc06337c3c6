Trial placement of both levels
==============================

Both levels were taken at full size from RTL through synthesis, scan swap,
floorplan, power grid and global placement, with ``core_clk`` at 1.25 ns
from the first run. The tile runs are ``tile-place-1`` and ``tile-place-2``
and the top runs ``cluster-place-1`` to ``cluster-place-4`` in the table of
runs. Figures are at SS with 5% OCV and ideal clocks, in the sign-off view
(``scan_en`` at 0).

Sizes
-----

``STATE_ENTRIES`` sets the tile's size. The counts below leave out buffers
and ties.

============== ============== =============================== ======================
Entries        Tile cells     How counted                     Note
============== ============== =============================== ======================
16             31,154         flow synthesis, ASAP7 cells     tile-place-2
16             21,052         Yosys ``synth`` and ABC only    trial mapping, no flow
24             26,594         Yosys ``synth`` and ABC only    trial mapping, no flow
12             27,767         flow synthesis, ASAP7 cells     synthesis only
============== ============== =============================== ======================

The flow's count at 16 entries is 20% over the plan's 26,000, and at 12
entries 6.8% over, so 12 comes nearest (2,377 flops, 214 clock gates,
3,565 um2). The design still runs at 16 entries: the case generator fixes
entries 14 and 15 as bank address holders and tests destination codes above
15, so the switch to 12 needs the generator reworked before the bench can
follow it. That switch is the next change to the tile. The top has 29,836 cells without buffers and ties,
against the plan's 17,000 (and its own tally of 24,000). The top's count
includes the link FIFOs (1,680 flops) and the BIST comparators.

Outlines from the synthesized area: the tile die is 117.7 x 79.1 um (core
115.6 x 77.0 um), placed at 50.0% utilization before the clock tree, so that
repair and the tree bring it towards 56%. The top die is 1034.2 x 517.3 um,
one row of eight tiles with 10 um channels, the SRAM pairs 8 um below each
tile, and the state banks at the spine centre.

Tile
----

The first placement missed by 479 ps. The same placement reads -6.1 ps
(TNS -0.046 ns) after a setup repair step that the flow now runs after
detailed placement, inside the 5% margin of -62 ps. The synthesis settings
were compared as well: ``-noabc`` against the stock ABC pass gave 31,154
against 31,819 cells and -479 against -600 ps before repair, and both
reached -9.8 ps after it. A first synthesis that allowed SLVT came out at
42% SLVT, so synthesis maps to LVT and RVT only and repair adds SLVT where
a path needs it. The worst paths are X-stage captures into crossbar
registers. The worst runs from slice 14's ``src_a`` field through the
operand decode (216 ps), the operand read (443), the slice carry prefix
(569), the group lookahead (723), slice 15's sum and spill byte (956) and the
16-to-1 crossbar select (1178). Registering the spill byte at the end of X
and selecting in the next cycle, or decoding the operand selects to one-hot
in the I stage, would each give back well over 100 ps.

::

    to crossbar registers   -6.1 ps  slice_instr[417] -> u_crossbar/g_register[14].value[2]/D
    to state files          46.7 ps  slice_instr[76]  -> g_slice[6].u_state_file/g_entry[13].value[6]/D
    to spill_out registers 395.6 ps
    to state_req registers 356.3 ps

The placed tile has 35,218 cells, 4,407 um2 of cell area, 48.1% LVT, 48.0%
RVT and 4.0% SLVT, 2,889 flops on five scan chains of 577 and 578, and 278
clock gates (every flop but the three run flops is behind one).

Top
---

The top's core clock misses by 330 ps on one path only, the neighbour input
from a pin on the east or west edge to the destination register above the
farthest tile (design review R-5). Tile-to-tile spills meet with 2.6 ps,
and ``link_clk`` meets with 558 ps.

::

    Startpoint: spill_west_in_valid (input port clocked by core_clk)
      input external delay          560.0
      ...                           
    slack (VIOLATED)               -329.6

The input has 560 ps of the chip's budget, which leaves about 600 ps to
cross up to 1,000 um of the spine and the 11-to-1 select. In the last top
run (run 6, same files) the west input to tile 7's register read -319.3 ps:
about 680 ps of buffered wire over roughly 900 um and 255 ps of priority and
select logic. Of the 742 failing endpoints, 592 are destination registers fed
by neighbour inputs and 134 are the east and west output registers.

Trials on the same floorplan, none of them a fix:

============================================================ ===========
Trial                                                        WNS (ps)
============================================================ ===========
baseline (cluster-place-4)                                   -329.6
M6 and M7 wire resistance in the placement estimate          -149.3
repeaters forced every 100 um, then repair                   -274.3
all destination registers moved to the spine centre          -208.3
global-route parasitics (an earlier placement)               -1171.7
============================================================ ===========

The global route left the long spine nets on M2 to M4 (M7 carried 0.75% of
the wire), so routing needs upper-layer assignment for the spill buses
whatever the RTL. The fix that the review
holds in reserve, registering neighbour spills partway along the spine and
merging them after the destination register into the tile's ``spill_in``,
keeps four cycles but changes the spill network and the tile's ``spill_in``
budget. It is the next RTL change.

Other misses in the top run: a column's BIST busy flag ORed over the nine
engines straight into the sequencer's run counter (-64.9 ps, to be registered
in the RTL), tile 0 to the east output register (-73.6 ps) and a tile to the
host register (-20.1 ps). The top's own scan chains are not stitched yet,
because the stitch script handles one clock only, so the top's CI check
reports their scan inputs as unconstrained.

Flow faults found: ``make -n`` on a stage target writes that stage's content
stamp although nothing ran, because the stage recipe calls ``$(MAKE)``. Stamps
written so must be deleted by hand.

Clock tree trial of the tile: with the SDC read again after the tree, setup
repair reached +0.2 ps (+0.7% area). Hold repair stalled at -73 ps worst
(-29 ns total) on ``instr_word`` into the instruction register after about
1,000 hold buffers, and the run was stopped. The fetch-gated clock arrives
after the mean while the port's minimum input delay is 0. The SRAM's clock to
output (at least 218 ps at SS, less at FF) belongs in the minimum input
delay, or the tree must balance the fetch gate. The tree builder also put the
leaf clock gates on a tree of their own.

Not run
-------

Clock tree, routing, extraction, IR, power and the sign-off groups after
placement. The tile's LEF and Liberty at the top come from its placed
database, so the top's figures for paths into and out of tiles are
estimates.
