First routed top
================

The top was placed again with its channels cleared at the floorplan, routed
to GDS and judged by ``signoff run``. Figures are sign-off's own unless a
line says that they are the flow's or come from ``flow/spa_cluster/timing.tcl``
(placement parasitics, the sign-off SDC with ``scan_en`` at 0).

Channels at the floorplan
-------------------------

The previous route overflowed 4,604 times at the north mouth of the channel
between tiles 3 and 4. Two causes were found there. The channel's rows had
been taken out after the grid was built, so its followpin rails and their
via stacks up to M5 stayed. And the 2,702 cells that global placement had
left in the channels were all moved to the nearer mouth, where the state
arbiter's cells already gathered, because the arbiter serves all eight tiles
and its centre of gravity is the middle of the row.

The rows, taps and row ends in the channels are now taken out right after
the taps are placed (``flow/spa_cluster/channels.tcl``), before the grid.
Global placement then treats the channels as blocked and left 4 cells
there, against 2,702.

Placement guides tried
----------------------

Two changes were tried with it and not kept:

- A guide for the state arbiter and the host's spill register around the
  state banks, and the state request registers beside their tiles. The
  buffers that timing-driven global placement keeps belong to no guide, and
  the placer spread them over the empty spine: wire length went from 1.8 to
  4.0 m in the last 40 iterations, repair inserted 24,262 buffers and timing
  repair started at -2.4 ns. With those buffers kept virtual, wire length
  was 2.1 m, but the guide kept the spill network's decode from the middle of
  the row and a neighbour input path read -548 ps. The guides were taken out.
- Timing-driven global placement now keeps no buffers
  (``flow/spa_cluster/place.mk``), so that only its net weights remain.

Results
-------

========================== ==================== ====================
Top                        Previous route       This route
========================== ==================== ====================
channel cells after        2,702 moved          4 moved
global placement
wire length after global   1.64 m               1.56 m
placement
placed WNS (timing.tcl)    -35.6 ps (flow's)    -24.0 ps, 418 endpoints
after the tree, flow's     -204 / -83 ps        -211 / -48 ps
setup / hold
global route overflow      4,604                0
global route wire length   2.27 m               2.02 m
detailed route markers     73,501 after pass 0, 40,482 after pass 0,
                           stopped in pass 1    0 after pass 9
detailed route time        38 min for pass 0    2 h 25 min, 8 threads
========================== ==================== ====================

Detailed routing went 40,482, 12,287, 11,184, 1,232, 215, 40, 5, 5, 5 and 0
markers over its ten passes. The first pass is dominated by end-of-line
keep-out on M2 (10,980), where the top's own cells sit in rows with M1 and
M2 rails under M5 straps every 5.4 um::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   3811    172   1052     15   1117     80    250    157   1840     53    102
    eolKeepOut           0  10980      0   2188      0   2361      0    366      0    360      0     9

The flow's own drop analysis in its final report reads 3.57%, with its
default activity and the flow's own supply points; it is not the sign-off
figure, which uses the bump pads and the workload.

Timing after the clock tree
---------------------------

In the sign-off view after the tree (``timing.tcl`` on the tree's database,
clock wires estimated on M5), setup misses by 233 ps at 1,074 endpoints,
nearly all in the spill network and the state banks::

    spill_west_in_ready (output)                                  -233.02
    spill_east_in_ready (output)                                  -168.30
    u_state/bank[1].u_sram/u_macro/wd_in[43] (fakeram_256x64)     -154.84
    u_state/u_gate_read/u_icg/ENA (ICGx1_ASAP7_75t_R)             -150.22
    u_spill/destination[2].u_neighbour/u_gate/u_icg/ENA           -139.45

Two causes stand out:

- The ``spill_*_in_ready`` registers belong to no guide and were placed
  away from their pins, on a branch clocked 253 ps after the mean, and their
  output buffer drives 488 ps of wire to the pin. They belong with the east
  and west output registers at the ends of the spine.
- The clock gates of the neighbour and destination registers see their
  clock about 170 ps before the mean arrival, because the tree builder
  balances each gated branch with delay below the gate. The neighbour input
  path itself takes 550 ps from the pin, inside its 560 ps budget, and
  would meet with the gate clocked at the mean. The balancing delay belongs
  above the gate.

Neither is fixed in this route, which was run for the layout and the
verdict.

Sign-off verdict
----------------

``signoff run signoff/spa_cluster.toml`` was started on the routed top
(files of 1480d3e) 35 minutes before the landing. Every group it finished
by then::

    PASS  lock, size, design, structure, equiv, rtl, bench, coverage,
          mutants, placement, gatesim, grid
    FAIL  crossings    1182 crossings with no [[crossing]] entry
    N/A   antenna      the kit has no antenna rules

Gate-level runs pass on the synthesized and final netlists from three
random starts and from all ones (24 of 24), BIST on all 20 macros among
them. The crossings that fail are the link FIFOs' Gray pointers and words,
the flush handshake and the link reset, which the top's configuration never
listed, and a path from a ``core_clk`` flop to ``scan_out[46]``: the SDCs
give chains 46 and 47 to ``link_clk``, while the stitching gave chain 46 to
``core_clk`` (880 to 878 flops on chains 40 to 46, 672 on chain 47). The
timing, power, IR, DRC and LVS groups had not finished at the landing and
are open in ``signoff/pending``.

Checks of the project's own
---------------------------

On the final databases of this route and of the tile's ECO:

========================== ================================= ==========
Check                      Result                            Verdict
========================== ================================= ==========
scan shift                 48 chains of 473 to 880 flops     PASS
gated flops                99.37% (tile 99.9%, top 98.0%)    PASS
SLVT share                 7.68% (tile 5.57%, top 18.83%)    PASS
idle to sustained power    3.62% (tile 1.75%, top 8.22%)     PASS
SRAM power                 5.19 to 5.23 mW and 2.55 to       FAIL
                           2.61 mW a macro
SRAM power, added 2.535    5.00 to 5.04 mW and 2.55 to       PASS
mW (4c3ef16)               2.61 mW a macro
flat timing, func, SS      setup -369.6 ps, hold -110.3 ps   FAIL
flat timing, FF hold       -99.4 ps (func and shift)         FAIL
flat timing, shift, SS     setup +7,394 ps, hold -110.3 ps   FAIL
========================== ================================= ==========

The top's standard cells draw 39.9 mW in the workload, twice the plan's
20 mW. The SRAM check asks for an added 2.535 mW a 256x256 macro in place of
2.72 (the Liberty now gives 2.47 to 2.51 mW in the workload), and the 256x64
macros' Liberty alone is over the plan's 2 mW.

Flat timing shows what the tile's model hides. The tiles' registers are
clocked about 270 ps before the top's spill registers (637 against 911 ps
at SS in the worst hold path, from a tile's ``spill_out_data`` to its
destination register). The tile trunk was balanced at the tree to the
model's 333 ps of insertion and the top's mean of 790 ps, so both the
tile's own insertion and the routed top's tree differ from what the
balance assumed. The worst setup path runs from a neighbour register at the
spine centre to tile 7's ``spill_in_tag`` (-192.4 ps into the tile), and the
worst hold path is the one above (-110.3 ps).

Next changes
------------

- Balance the tile trunk to the tiles' insertion measured in flat timing,
  and check the balance again after routing.
- Balance the gated branches above their clock gates, so that each gate
  sees its clock at its registers' arrival less the short tree below it.
- Put the ``spill_*_in_ready`` registers beside their pins, with the east
  and west output registers.
- List the link crossings, give ``scan_out[46]`` to ``core_clk`` in both
  SDCs, and set the 256x256 macros' added power to 2.535 mW.

Fixes after the run
-------------------

Three fixes went in after the verdict, on the same routed top:

- Both SDCs give chains 0 to 46 to ``core_clk`` and chain 47 to
  ``link_clk``, as the stitching made them.
- The top's configuration lists the link FIFOs' pointers and words, the
  flush handshake and the link reset. ``signoff run --only crossings`` then
  passes every item on the routed top (6 of 7, the seventh being the
  pending row it cleared).
- The added power of each 256x256 macro is 2.535 mW, from the SRAM check.

The SDC change touches the clock-tree stage's inputs, so ``make`` builds the
top again from its clock tree.
