Integration notes
=================

The chip carries twelve Tailwind-SPA clusters. Each cluster talks to the
host over its own 64-bit link, trades spills with its east and west
neighbours in the core clock, and runs its schedule in lockstep with the
others from one ``sched_start`` strobe. The ports, packets and rules are the
interface note's (Tailwind-SPA interface). Every figure here names the run
that measured it. The cluster is not signed off, and a figure that has not
yet been measured on the final top is marked open, with the latest measured
figure and its run.

Outline and layers
------------------

The die is 975.024 x 487.620 um, with the core 1.08 um inside it on every
side. It holds one row of eight tiles (110.16 x 74.25 um each) with 10 um
channels, each tile's SRAM pair below it, and the spine above, with the
state banks and the configuration engine at its centre.

Signals are routed on M1 to M7. M8 and M9 carry power only. The abstract is
written with every layer that the cluster uses blocked over the whole
outline, so chip wires go around the cluster, never across it.

Pins
----

Pins are 0.024 um wide and 0.5 um long, at the die edge. South pins stand
0.48 um apart (ten M5 tracks), and east and west pins 0.192 um apart (four
M4 tracks). There are no pins on the north edge. The positions below are
those that ``scripts/place_pins_cluster.py`` wrote for cluster-place-14.

====== ===== ================================================= ========================
Edge   Layer Ports                                             Position (um)
====== ===== ================================================= ========================
south  M5    ``link_in_valid``, ``link_in_data``,              x 449.20 to 480.40
             ``link_in_ready``
south  M5    ``link_clk``, ``link_rst_n``, scan chains 46, 47  x 482.89 to 485.29
south  M5    ``core_clk``                                      x 487.69
south  M5    ``core_rst_n``, ``sched_start``, ``scan_en``,     x 489.76 to 496.48
             scan chains 40 to 45
south  M5    ``link_out_valid``, ``link_out_data``,            x 498.97 to 530.17
             ``link_out_ready``
south  M5    scan chains 5t to 5t+4                            under tile t
west   M4    ``spill_west_in_*`` (valid, tag, data, ready)     y 198.54 to 212.75
west   M4    ``spill_west_out_*`` (valid, tag, data, ready)    y 212.94 to 227.15
east   M4    ``spill_east_in_*``                               y 198.54 to 212.75
east   M4    ``spill_east_out_*``                              y 212.94 to 227.15
====== ===== ================================================= ========================

The ten scan pins of tile t sit under its centre, from x 65.00 to 69.32 um
for tile 0 to x 905.68 to 910.00 um for tile 7.

Note that with the clusters side by side at one height and orientation, a
cluster's east outputs lie 14.4 um above its east neighbour's west inputs,
so the chip's wires between two clusters must jog by that much.

Supply and IR
-------------

VDD and VSS bumps each lie on a 50 um pitch, VSS offset by 25 um in x and y
(``scripts/bumps.py``). On this die there are 200 VDD bumps, the first at
(12.512, 18.810) um, and 171 VSS bumps, the first at (37.512, 43.810) um.
Each bump lands on M9 over a 16 um square pad with four 1.6 um M9 straps
under it. The M8 straps, 1.6 um wide every 10 um for each rail, are lined up
with the bump rows. The IR analysis feeds each rail at twelve points on the
M9 straps under each pad.

Power at TT in the power-virus workload, on the routed top after its ECO
(cluster-eco-7):

======================================= ==================== ===============================
Figure                                  Value                Run
======================================= ==================== ===============================
cluster, sustained                      233.9 mW             sign-off on cluster-eco-7
cluster at 1.25 times, the IR basis     292 mW               derived from the above
tile standard cells, each of eight      12.31 mW             tile-functional-eco-6
top standard cells                      44.3 mW              ``make spa_cluster-idle-power``
                                                             on cluster-eco-7
SRAMs, each 256x256 / each 256x64       5.02 to 5.05 mW /    ``make spa_cluster-sram-power``
                                        2.59 to 2.67 mW      on cluster-eco-7
idle to sustained, standard cells       5.43% (top 13.62%,   ``make spa_cluster-idle-power``
                                        tile 1.75%)          on cluster-eco-7
======================================= ==================== ===============================

Idle is the bench's ``idle`` run: clocks running, every tile halted awaiting
the host. Its standard-cell power comes to 7.8 mW (top 6.0 mW, tiles
8 x 0.216 mW). SRAM power in idle was not measured. On the same top,
97.11% of the cluster's flops are behind a clock gate (``make metrics``):
99.87% in a tile and 89.5% in the top, whose neighbour registers have no
gate.

Static IR drop at 1.25 times the workload must stay within 3% per rail from
the bump pads to the cells. It is shared out as 2.0% for the top and 0.4%
for the tile at the workload's own power (2.4% in all). The drop of the
package and of the chip above the pads is outside these figures and adds
to them.

===================================== ======= ============= ============= ================================
Drop                                  Limit   VDD           VSS           Run
===================================== ======= ============= ============= ================================
tile, its pins to its cells           0.4%    0.228%        0.248%        tile-eco-2, tile-functional-eco-4
top, pads to tile pins and top cells  2.0%    1.12%         1.07%         sign-off on cluster-eco-7
both levels at 1.25 times the power   3%      1.68%         1.64%         ``make spa_cluster-ir-maps`` on
                                                                          cluster-eco-7
===================================== ======= ============= ============= ================================

So VDD leaves 1.32 points of the 3% to the chip and VSS 1.36 points. The
worst drops sit at tiles 1 (VDD) and 5 (VSS).

Clocks
------

``core_clk`` (800 MHz) and ``link_clk`` (625 MHz) enter at the south centre
and are asynchronous. Both run at 100 MHz in scan shift. Port budgets count
from the mean clock arrival at the cluster's registers, so the chip must
balance each cluster's clock pin against its insertion. The hand-off timing
models of cluster-route-4 gave a largest clock tree path of 846, 642 and
534 ps at SS, TT and FF. On cluster-eco-5 the ECO's clock step balances
the top's branches to 759.7 ps at SS in the flow's view, and clocks the
neighbour registers 40 ps later. Sign-off's port-register skew is 83.0 ps
at SS there, over the 62.5 ps limit, at those registers.

Neighbour spills
----------------

``spill_east_out_*`` of one cluster connects to ``spill_west_in_*`` of its
east neighbour, and ``spill_west_out_*`` to the west neighbour's
``spill_east_in_*``, with the readies crossed the same way. A spill is one
cycle with ``valid`` high and has no flow control. The ready only says that
the receiver's core domain is out of reset. A sender that sees it low drops
the spill and sets ``neighbour_drop``. On a side with no neighbour,
``spill_*_in_valid`` and ``spill_*_out_ready`` should be tied low, so that a
spill sent that way is dropped and flagged.

The compiler counts on four cycles from a step to the neighbour's state
file, the limit that the specification allows, and the cluster uses all
four:

#. the sending tile's ``spill_out`` register,
#. the east or west output register at the end of the sender's spine,
#. the receiver's neighbour register at its spine centre, reached from the
   pin without a register,
#. the write into the receiver's state file.

A spill from step n is therefore seen by step n+4 of the neighbour, as long
as both clusters run in lockstep. The chip must add no register between
clusters, and the path between them must close in one ``core_clk`` cycle.
Each spill port has 560 ps outside the cluster, as an input or output delay
against the mean ``core_clk`` arrival, and 0 ps for hold. The path between
two clusters must be timed at the chip with both timing models and the clock
skew between the clusters.

Inside the cluster the inputs cross about half the row to the neighbour
registers, and that path is not yet met on a routed top. After the rebuild's
clock tree, 584 neighbour-register endpoints miss on placement parasitics
(cluster-cts-8), and the global route that followed reads -4.1 ps over the
whole top in the flow's own view, an estimate (cluster-grt-8).

Schedule start, run and halt
----------------------------

``sched_start`` has a 560 ps input budget and must reach all twelve clusters
in the same ``core_clk`` cycle. Every start, halt and single step takes place
on the strobe, which keeps the clusters in lockstep. The host arms each
cluster over its link and the chip then pulses the strobe once for all:

- RUN with a step count N arms a run of N steps (0 runs until halted, 1 is
  a single step). With the strobe high in cycle s, the first step is issued
  in cycle s+3 and executes in s+5.
- HALT arms a halt. With the strobe in cycle s, the last step is issued in
  cycle s+2, and ``running`` falls in cycle s+11, once the last spill and
  response have landed.
- Control packets act when decoded, so a STATUS packet returned for a
  STATUS_READ sent after RUN or HALT shows that the arm is in place.
- A strobe with nothing armed, during a reset or during BIST does nothing,
  and during BIST the arm is kept.

Resets
------

``core_rst_n`` and ``link_rst_n`` are asynchronous at the pins and are
synchronized in their own domain, the core reset through four stages, and
each reaches the other domain through a synchronizer. The core reset is piped
to every tile, so all tiles leave reset in the same cycle.

================= ============================================================
Reset             Effect
================= ============================================================
core alone        The sequencer halts with arming cleared, ``pc`` 0 and the
                  length 256. Spills, requests, responses and vectors in
                  flight are dropped. From the cycle after the pin falls,
                  the neighbours' spills into this cluster are dropped, and a
                  sender sets ``neighbour_drop`` only once it sees
                  ``spill_*_in_ready`` low (Tailwind-SPA interface, Resets).
                  ``link_in_ready`` is low until both domains are out of
                  reset and the link FIFOs are flushed. State files and SRAM
                  contents are kept, except after an interrupted BIST.
                  ``core_reset_seen`` is set
link alone        Both link FIFOs are flushed and packets still in the output
                  FIFO are lost, with ``vector_drop`` set. ``link_in_ready``
                  is low until both domains are out of reset and the flush is
                  complete. An access already in the holding slot completes.
                  The schedule keeps running. ``link_reset_seen`` is set
================= ============================================================

A cluster whose core was reset alone is halted at step 0 while its
neighbours may still run, so the host must halt all twelve and start them at
one strobe to bring it back into lockstep. The host's own link logic must be
reset with ``link_rst_n``, because a packet cut by a link reset is dropped on
both sides.

Scan
----

``scan_en``, ``scan_in[47:0]`` and ``scan_out[47:0]`` serve 48 chains.
Chains 5t to 5t+4 run through tile t, chains 40 to 46 hold the top's
``core_clk`` flops and chain 47 its ``link_clk`` flops. No chain mixes the
two clocks or holds more than 1,000 flops. ``scan_en`` is 0 in functional
mode and opens every clock gate in shift. Scan ports have 2.0 ns in shift
and 560 ps in functional mode. On the final netlists of cluster-route-4 and
tile-eco-1 every chain shifts (``make spa_cluster-scan-sim``):

=============== ====== ==========================
Chains          Clock  Flops a chain
=============== ====== ==========================
0 to 39         core   473 to 476
40 to 46        core   878 to 880
47              link   672
=============== ====== ==========================

Only the reset synchronizer flops have an asynchronous reset, and they are
on no chain.

BIST
----

BIST_START (opcode 10) runs March C- on all 20 macros at once. It is an
access, so it waits until the sequencer is halted. It takes 2,560 cycles and
a few more for the pipeline, then sets ``bist_done`` (status bit 2). A failing
read sets its macro's bit, 32 + 2c + h for half h of column c and 48 to 51
for the state banks. ``bist_fail`` (bit 3) is their OR. Afterwards every
macro holds zeros, so the schedules must be loaded again. During BIST the
strobe is ignored and bank accesses wait.

BIST passed on all 20 macros in sign-off's gate-level runs, on the
synthesized and final netlists of cluster-route-4. The bench has no run with
a faulty macro, so the fail bits are not yet shown by simulation.

Host rules
----------

- While a schedule runs, send an access packet only when the status register
  shows ``access_pending`` at 0, and a STATUS_READ only after the previous
  STATUS packet has arrived.
- Hold ``link_out_ready`` high while a schedule runs, and send at most
  4 + n/3 vectors to the host in any n consecutive steps. Vectors beyond that
  may be dropped, with ``vector_drop`` set.
- Send an ENTRY_WRITE to a tile only while its neighbours send no spills to
  it, as when they are halted too.
- After a reset of either domain, read ``core_reset_seen`` and
  ``link_reset_seen`` and restart from a packet boundary.

Reading back the views
----------------------

``make spa_cluster-handoff-check`` reads the hand-off views back as the chip
team will (``scripts/handoff_readback.py`` and
``flow/spa_cluster/handoff_readback.tcl``):

- The abstract is compared with the GDS. The outline must equal the GDS die
  area and hold all of its geometry, and every pin shape of the LEF must equal
  a GDS pin shape on the same layer that carries the pin's own label, to the
  GDS database unit.
- The abstract and the SS timing model must have the same signal pins, with
  the same directions.
- The setup, hold and clock-to-output arcs of named ports are read from the
  SS model and measured again in an OpenROAD session on the hand-off netlist,
  SPEF and SDC at SS. By default these are ``link_in_valid``,
  ``link_in_data[0]``, ``spill_east_in_valid`` and ``spill_west_in_data[0]``,
  and the outputs of the same names.

The session measures each arc as the model counts it. An input arc is the
worst over every register that the port reaches, less the clock latency at
that register, and a clock-to-output arc is read at the SDC's load plus the
capacitance that the model gives the pin. ``write_timing_model`` leaves out
the SDC's driving cells and its OCV derates, so the session does too, and
each arc must then agree with the model within 0.5 ps or 1%, whichever is
larger. The same arcs with the driving cells and 5% OCV, as the block's own
sign-off sees them, are printed alongside and not judged.
``make spa_cluster-handoff-check-bad`` must see the check fail on an abstract
with one pin moved by 0.2 um, on a missing GDS, and on the TT model given in
place of the SS one.

The cluster's readback has not run, because the routed top is being rebuilt.
We ran the same check on the tile's views of tile-functional-eco-2
(``spa_tile.lef`` and ``spa_tile_slow.lib`` from the views stage, with the
tile's ``6_final`` GDS, netlist and SPEF), for the inputs ``spill_in_valid``,
``spill_in_data[0]``, ``spill_in_tag[0]``, ``state_rsp_valid``,
``state_rsp_data[0]`` and ``instr_word[0]`` and the outputs
``spill_out_valid``, ``spill_out_data[0]``, ``spill_out_tag[0]``,
``state_req_valid`` and ``state_req_data[0]``. It passed, and the bad inputs
failed as they must, the moved pin by its name.

=============================== ==============================================
Item                            Tile, tile-functional-eco-2
=============================== ==============================================
outline                         110.16 x 74.25 um in the LEF, the GDS die
                                area and the GDS geometry
pin shapes                      817 pins with 847 shapes on M5 and M6, each
                                equal to a GDS pin shape with its own label
signal pins of the SS model     815, the abstract's, with its directions
setup and hold arcs, 24         within 0.001 ps of the session
clock-to-output arcs, 10        0.36 to 1.16 ps under the session
sign-off conditions, for        setup 1.2 to 39.5 ps, hold 32.0 to 47.1 ps
reference                       and clock-to-output 47.6 to 50.0 ps over the
                                model
=============================== ==============================================

What this means for the chip:

- The models carry neither OCV nor input drive, so the chip must time the
  clusters with its own derates and drivers. On the tile, the block's own 5%
  OCV and driving cells add 32 to 50 ps to the hold and clock-to-output arcs.
- The net inside the block is lumped into the output pin's capacitance
  (0.13 to 1.68 fF on the tile's compared outputs), and the chip's load must
  be read with it added, as timing tools do.
- ``VDD`` and ``VSS`` are plain input pins in the models, while the abstract
  gives them as POWER and GROUND.
- The models are written with ``scan_en`` free, as the flow leaves it, and
  not held at 0 as sign-off holds it. On the compared arcs the sign-off
  figures were the same either way.

Open
----

- The cluster is not signed off. On the last routed top (cluster-eco-7),
  sign-off read setup -75.6 ps at SS, at a clock gate's enable in the state
  arbiter and on paths from the tiles' spill outputs to the destination
  registers beside far tiles, hold -10.2 ps at FF, 104 pins over the slew
  limit (mostly scan-enable pins), port-register skew of 86.7 ps, and 120
  routing markers left by its ECO. Flat timing across both levels read
  -75.6 ps setup at SS and -26.9 ps hold at FF.
- The top's ECO stage moves the tiles' and the destination registers'
  clocks by useful skew, so the top's clock arrivals inside the cluster
  differ from branch to branch. The port budgets still count from the mean
  arrival at the registers.
- The neighbour spill inputs need up to 28.5 ps more inside the cluster
  than the 560 ps budget leaves at SS (39 endpoints on cluster-eco-7). Until that is closed, a
  chip that uses the whole budget on them does not meet timing at SS.
- The SRAM views are typical only, so SRAM timing and power are estimates.
- The hand-off views were last written from cluster-eco-4, which is not
  signed off and holds the host link from before its reset fix, and they
  were lost with that build machine. They will
  be written again from the final top (Tailwind-SPA release 1.0 notes).
