Top clock insertion and the grid under the tiles
================================================

The last routed top (cluster-route-4) missed sign-off's port skew (117 ps
against 62.5 ps) and clock slew (281 ps against 60 ps at TT), its clock
gates saw their clock 100 to 200 ps before their registers, and its VDD
drop (3.43% against the top's 2.0%) sat in the band between the tiles and
their SRAMs. Both were read again on the tree of the rebuild
(cluster-cts-8) and changed for the next top. Every figure below is at SS
in a sign-off-style probe (``scan_en`` at 0, propagated clocks, placement
parasitics) or from the flow's own drop analysis, so all are estimates
until a routed top is judged.

Clock insertion
---------------

The registers of core_clk were clocked about 800 ps after the port. The
arrivals broke down as follows in cluster-cts-8 (means per sink, ps):

============== ===== ============ ============ ============== ====== =====
Sinks          Count Root delay   Root buffer  Builder delays Trunk  Pads
                     (tile_clock)
============== ===== ============ ============ ============== ====== =====
tile pins      8     none         65           none           169    162
SRAM pins      20    113          49           218            269    82
ungated        673   96           58           211            321    74
gated          5503  120          46           189            229    68
============== ===== ============ ============ ============== ====== =====

The tile is the longest branch. Its pin at either end of the row is about
540 um of wire from the port, through a chain of BUFx12 at about 0.65 ps/um,
and its own model adds 280 to 386 ps of insertion at SS (333 ps at the
midpoint). Every top branch was then delayed three times to match it: by
the tree builder's own delay buffers (114 of them, about 190 ps, which left
the branches 619 to 862 ps apart), by ``gate_balance.tcl`` (about 70 ps)
and by the root delay of ``tile_clock.tcl`` (96 to 120 ps).

The changes, tried as tree-stage trials on copies of the build's placed
top:

- ``post_cts.tcl`` takes the builder's delay buffers out of core_clk after
  the tree, so that each branch is delayed once, by the balance, and puts a
  BUFx16f beside the port in place of the first of them.
  ``-delay_buffer_derate 0`` did not stop the builder from inserting them.
- The tile trunk is built from BUFx16f (the end tiles' pins from 412 to
  366 ps), and the tile pads are rounded down with the 24 ps step that a
  BUFx12 adds, so that a tile is never late and the root is not delayed for
  it again.
- Clock slew repair also checks the clock gates' CLK pins, which OpenSTA
  does not list among the registers (a gate saw 105.6 ps at TT in the first
  trial), and runs once before the balance. A copy of a driver whose pins
  lie more than 40 um away hangs on the driver's output instead of its
  input, whose wire would reach them too.
- Every gate of core_clk is an ICGx4 in LVT. Enable setup falls from about
  81 to 60 ps, and the balance moves the saved delay ahead of the gate.

=========================== ========= ============ ============ ============
Figure                      cts-8     trial-cts-5  trial-cts-7  trial-cts-8
=========================== ========= ============ ============ ============
changes                     none      delay bufs,  as 5, root   as 7, tile
                                      BUFx16f      buffer, gate balance
                                      trunk        and slew
=========================== ========= ============ ============ ============
mean insertion (ps)         757       713          664          687
setup WNS (ps)              -122.7    -78.6        -83.3        -99.4
setup TNS (ns), endpoints   -67.4/800 -29.9/761    -22.7/740    -25.3/864
hold SS / FF (ps)           +6.8/-0.7 +17.9/+1.8   +12.4/+2.0   +12.2/+0.5
gate enables failing        7 of 113  7            6            6
port skew SS/TT/FF (ps)     22/33/43  43/56/65     49/61/70     49/61/69
worst ICG CLK slew, TT (ps) 48.1      105.6        41.3         41.3
=========================== ========= ============ ============ ============

Trial 6 (the root buffer and pad rounding without the slew and gate
changes) reached 635 ps of insertion but -93.9 ps, nine failing gates and
-1.1 ps of hold at FF. The worst setup endpoint moves among the spill
registers from run to run, so differences of about 20 ps in WNS are within
the noise of one trial; TNS is the steadier figure. The build's tree
took trial 7's hooks, with the copy fed from the driver's output, which no
trial had run.

Left open by the trials:

- Port skew at FF reads 69.5 ps, over the 62.5 ps limit, at the east output
  register's gated branch, which is mostly wire and falls behind the
  buffer-padded branches at FF.
- Six gates still miss enable setup, by up to 69.2 ps
  (``u_state/u_gate_read``, whose enable comes through a deep OR chain
  with a long wire at the pin). The east and west output gates take their
  enable from tiles about 900 um away.
- About 935 pad buffers stand in the tree, because the tile branch sets the
  target and every branch near the centre is padded by about 250 ps.
- The flow's hold repair after design-rule repair hit its buffer limit
  (RSZ-0060) in every trial.

The build's tree
----------------

The build then placed the top with the new grid and the tile's functional
ECO views (cluster-place-15: -6.7 ps and -0.2 ns in the sign-off view with
ideal clocks, against -42.8 ps and -9.7 ns for cluster-place-14) and built
its tree with these hooks (cluster-cts-9). The tree builder still inserted
66 delay buffers, which were taken out, and 103 gates became ICGx4. The same
probe as the trials read:

=============================== ============== ==============
Figure (sign-off view)          cluster-cts-8  cluster-cts-9
=============================== ============== ==============
setup WNS (ps)                  -122.7         -70.0
setup TNS (ns), endpoints       -67.4, 800     -26.4, 812
hold SS / FF (ps)               +6.8 / -0.7    +21.5 / +4.6
port skew SS / TT / FF (ps)     22 / 33 / 43   41 / 37 / 35
mean insertion, core_clk (ps)   757            659
clock pins over 60 ps at TT     not read       4
=============================== ============== ==============

The worst setup endpoints are the east output gate's enable (-70.0 ps),
``u_state/u_gate_read`` (-69.8 ps), the neighbour registers above tiles 0
and 3 (-65 ps) and the state SRAMs' write data (-59 ps). The four clock
pins over 60 ps at TT are ``u_state/read_tile_q`` flops (68.3 ps), and 12
SRAM clock pins read up to 65.1 ps at SS (43.5 ps at TT). The flow's own
report of the stage reads -534 ps, on paths from ``scan_en`` and to
``scan_out``, which the flow leaves free and sign-off holds in each mode.
Its global route was started from this tree.

The grid under the tiles
------------------------

The drop's cause was not the upper grid: in the band under tile 5 there were
two M6 straps a rail, M7 every 10.8 um and one M8 strap. The rails that
dropped had no M2 to M5 stack at all. The SRAM grid's 2 um halo kept the
core grid's stacks off the rows beside each SRAM's north and south edges,
1.08 um away, which were then fed only from the SRAM's ends along 18 nm
rails, and the tile grid's 1 um halo stopped the M5 straps short of the
band's top rail, where ``delaybuf_15_core_clk`` and a root clock buffer
sat. The halos are now 1 um on the SRAMs' north and south edges (the pin
edges keep 2 um) and 0.5 um on the tiles' south edge.

The estimate used ``analyze_power_grid`` at TT with sources at the bump
pads, instance power from ``report_power`` at an input activity of 0.2 (47.4
mW of top cells, about 19% over the workload's), 12.31 mW a tile and the
SRAMs' stated figures, over a window around tiles 4 and 5 (the whole die
did not fit in 8 GB). Against the grid rebuilt with the old script on the
same placement:

=========================== ============ ============
Rail, worst drop at 1x      old halos    new halos
=========================== ============ ============
VDD, whole window           2.74%        1.35%
VDD, band under the tiles   19.1 mV      4.1 mV
VSS, band under the tiles   7.9 mV       4.7 mV
VSS, under the SRAMs        14.3 mV      2.1 mV
=========================== ============ ============

The worst VSS spot left is at the tiles' north edge (12.0 mV with the
flow's own grid), where the first spine rail has no stack for the same
reason. A north tile halo of 0.5 um was not tried, because the tiles'
spill and state pins are on that edge and may fall on a strap's line. No
strap or track was added: M5 straps grow 0.27 um, and the new stacks use the
via definitions of the existing ones. Sign-off's grid, IR and DRC checks
have not run on it.
