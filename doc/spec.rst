Tailwind-SPA cluster specification
===================================

Tailwind-SPA is the slice processor array cluster of an emulation compute
chip. A compiler splits the wide operators of an RTL design into 8-bit slices
and writes a fixed schedule for them. The cluster runs that schedule: every
cycle each of its 128 slice processors executes one slice operation. Twelve
clusters make up the chip, and they run in lockstep so that spills between
neighbours land at fixed steps.

The cluster is built in ASAP7 with OpenROAD-flow-scripts. It has two levels:
eight hardened ``spa_tile`` instances, all R0, and the top ``spa_cluster``,
which owns the 20 SRAM macros and the shared units. What is seen at the ports
is specified in the interface note (Tailwind-SPA interface), which the bench
and the reference model follow.

Units
-----

Tile (``spa_tile``). Sixteen slices, each with a state file of
``STATE_ENTRIES`` bytes, an 8-bit ALU with carry in and out, a shifter whose
spilled bits go to the crossbar, and a comparator partial. A segmented carry
lookahead spans each group of eight slices. A registered 16 x 16 crossbar moves
spills and compare partials between the tile's slices. The port registers
(spill out, state request) and the crossbar form a strip along the north edge,
and the instruction register a strip along the south edge.

Top (``spa_cluster``):

- Sequencer with one program counter, replicated once per column so that the
  SRAM address and ``instr_run`` of each tile come from a register beside it.
- Sixteen ``fakeram7_256x256`` instruction SRAMs, a pair per tile. The pair
  gives the 512-bit word of one step, and its ``rd_out`` pins feed the tile's
  ``instr_word`` pins directly.
- One 256-bit staging register per column, loaded from the 64-bit
  configuration bus in four beats.
- The cross-tile spill network: for each tile a destination register beside
  it for the tiles' spills and a neighbour register at the spine centre for
  the neighbour inputs and the configuration engine, the east and west output
  registers at the ends of the spine, and the host register at the centre.
- The state arbiter and four ``fakeram_256x64`` state banks at the spine
  centre, with a request register per bank and a response register beside
  each tile.
- The host link: dual-clock FIFOs with Gray pointers, a link-domain framer,
  the packet decoder, the configuration engine with its holding slot, the
  output packer and the status register.
- BIST: a March C- engine per column and one for the state banks, with the
  read comparators beside the SRAM read pins.

Pipeline
--------

A step passes three stages:

============ ======== ======================================================
Stage        Where    Work
============ ======== ======================================================
F (cycle c)  top      PC replica drives the SRAM address and ``instr_run``
I (c+1)      top      SRAM read, ``rd_out`` valid 218 ps after the edge,
                      captured by the tile's instruction register
X (c+2)      tile     operand read, ALU, lookahead, shifter, comparator,
                      state-file write at the end of the cycle
============ ======== ======================================================

The run bit travels with the word. ``instr_run`` loads the fetch enable flop,
whose output opens the fetch gate in cycle c+1, and the run bit captured with
the word qualifies every write, spill and request of X.

Fixed latencies, derived from the registers on each path:

======================================= ======== ==========================================
Path                                    Cycles   Registers
======================================= ======== ==========================================
carry across a group of eight slices    1        none (inside X)
spill, tile to tile in the cluster      3        spill_out, destination register, write
spill, tile to a neighbour's tile       4        spill_out, east/west output register,
                                                 neighbour's neighbour register, write
state bank read, issue to landing       5        request, bank request, SRAM, response,
                                                 write
======================================= ======== ==========================================

The requirement allows four cycles for a spill to any other tile, so the
neighbour path uses the whole allowance. This is why the neighbour inputs are
not registered at the pin and why the tile has no ``spill_in`` register.

The neighbour inputs first fed the destination registers beside the tiles,
so a spill from the east pin had to reach the register above tile 0, about
950 um and an 11-to-1 select away, in the 690 ps that the 560 ps budget
leaves. That path missed by 237 ps at placement and by 361 ps after the clock
tree, at the clock gate of that register. The neighbour inputs now go to a
second register for each tile at the spine centre, about half the row from
either pin, and the merge into ``spill_in`` happens after the registers,
inside the tile's 350 ps input budget. The configuration engine shares the
neighbour register and still takes only a cycle that no tile or neighbour
wants, so every collision outcome and latency stays as before.

Clocks and modes
----------------

=========== ========= ======== ================== =====================
Clock       Function  Shift    Uncertainty setup  Uncertainty hold
=========== ========= ======== ================== =====================
core_clk    1.250 ns  10.0 ns  40 ps              10 ps
link_clk    1.600 ns  10.0 ns  50 ps              10 ps
=========== ========= ======== ================== =====================

The two clocks are asynchronous. Timing is signed off at SS (0.63 V, 100 C)
for setup and hold and at FF for hold, with 5% OCV derates on cells and nets.
The fakeram views are typical only, so their instances carry 10%. The
crossings between the clocks are the link FIFOs (Gray pointers through
two-flop synchronizers) and the reset synchronizers. They are bounded by
``set_max_delay -ignore_clock_latency`` at 1.25 ns, the shorter of the two
periods.

Port budgets count from the mean clock arrival at the port registers:

================================= ============ =========================================
Ports                             Budget       Reason
================================= ============ =========================================
link_in_*, link_out_*             640 ps       specification
spill_east_*, spill_west_*        560 ps       specification
sched_start                       560 ps       same as the other core-clock chip ports
tile instr_*                      450 ps       218 ps SRAM clock to output, 8 um channel
tile instr_run, core_rst_n        400 ps       replica register in the south band
tile spill_out_* (output)         850 ps       top crosses up to 830 um and an 11-to-1
                                               select to the destination register
tile spill_in_* (input)           350 ps       destination register beside the tile, or
                                               neighbour register at the centre and a
                                               2-to-1 merge
tile state_req_* (output)         800 ps       up to 420 um to the bank request register
tile state_rsp_* (input)          700 ps       response register beside the tile
================================= ============ =========================================

Clock gating
------------

Each tile has three root gates beside its clock pin. The fetch gate clocks the
instruction register and opens on a flop loaded from ``instr_run``. The
execute gate clocks the X-stage registers (crossbar, carry flags, port
registers, response delay line). The write gate clocks the state-file array.
Its enable is the registered run bit ORed with ``spill_in_valid`` and
``state_rsp_valid`` straight from the pins. A flop that captured those valids
would open the gate one edge too late for a spill into a halted tile. Leaf
gates below the roots serve each state-file entry and crossbar register, with
enables decoded from the instruction register and the port tags. Every enable
is ORed with the synchronized reset, and a register that holds a valid is
enabled on its own valid as well, so that the valid can clear. The top gates
its staging, destination, response, bank request and BIST registers the same
way. The eight neighbour registers at the spine centre are not gated. Their
gate's enable came from the neighbour pins, half the row away, and the gate
sees its clock about 100 ps before its registers, so that enable missed by
191 ps after the clock tree where the registers' own data paths did not.

Resets
------

``core_rst_n`` and ``link_rst_n`` are asynchronous. Each is synchronized in
its own domain (four stages for the core, so the reset lasts at least four
cycles at the gates) and reaches the other domain through a synchronizer. The
core reset is then piped through plain flops to every tile, so that all tiles
leave reset in the same cycle. Only synchronizer flops have an asynchronous
reset, and they are kept off the scan chains.

Scan and BIST
-------------

Full scan uses ``SDFHx1``, swapped in after floorplan and stitched by
placement. Each tile has five chains. The top has seven ``core_clk`` chains and
one ``link_clk`` chain, and passes the forty tile chains through, for 48 in
all. Clock gates are ``ICGx1`` with ``SE`` on ``scan_en``. BIST is a March C-
on all 20 macros at once, started by a configuration packet.

Floorplan
---------

The tile is a rectangle of 3:2 at 56% final utilization. With the plan's
estimate of 3,300 um2 of cells after scan and repair, the core is 5,900 um2,
or 94 x 63 um. The outline is recomputed from the measured synthesis area
(see Sizes below). Instruction pins are on the south edge on M5, each slice's
30 bits under that slice's column, slice 0 at the west, and the tile field at
the centre. Spill and state pins are on the north edge.

The top is one row of the eight tiles, tile 0 at the west, with 10 um plain
channels between them. Each tile's SRAM pair sits 8 um below it. The left
SRAM is R180 and the right one MX, so that both pin edges face a 20 um inner
channel under the tile's centre and ``rd_out`` lies at the top, nearest the
tile. The pair is 2 x 33.25 + 20 = 86.5 um wide, which fits under a 94 um
tile. A south band of about 30 um holds the PC replicas, staging registers,
BIST engines and the configuration bus, with the link logic at its centre next
to the link pins. North of the tiles the spine holds each destination register
above its tile, the eight neighbour registers, the four state banks and the
configuration engine at the centre (two banks facing two across a channel),
and the east and west output registers at the ends.

The width is 8 x 94 + 7 x 10 + 2 x 12 = 846 um, so the 2:1 outline is about
846 x 423 um. The SRAM band (84 um), the tile row (63 um), the south band and
the channels take about 200 um, and the spine gets the remaining height.

Power and IR
------------

Static IR drop must stay within 3% per rail at 1.25 times the power-virus
power. Drop is linear in current, so this is 3% / 1.25 = 2.4% at the
power-virus power itself, which is what sign-off computes. The levels' drops
add, so the 2.4% is shared as 2.0% for the top (bumps to the tile pins and the
top's cells) and 0.4% for the tile (its M6 pins to its cells). The tile's
short path from its pins drops about 0.2%, which leaves it half its share as
margin.

The tile grid has M1 and M2 rails, M5 straps and M6 straps, which are its
power pins. The top has M5 straps over the SRAMs, M7 straps over everything
and wide M8 and M9 straps for power only. VDD and VSS bumps each lie on a 50
um pitch, offset by 25 um, and each feeds M9 through a 16 um square pad. The
sources of the top's analysis are the M9 strap points under each pad.

SRAMs count 5 mW (256 x 256) and 2 mW (256 x 64) in all. The fakeram Liberty
already charges 1.345 pJ a clock edge, about 2.15 mW at 800 MHz for a macro
clocked every cycle, so each macro's added power is the stated figure less
what its Liberty gives in the workload.

Sizes
-----

The plan estimated 26,000 cells a tile and 17,000 at the top. Synthesis at
``STATE_ENTRIES`` 12 gives 27,767 a tile, 6.8% over, and 32,770 at the top,
nearly twice the estimate. The synthesized figures below replace the plan's,
with the function unchanged. Cell counts leave out buffers, ties and macros.

========================= ============== =======================================
Figure                    Plan estimate  Corrected, from synthesis
========================= ============== =======================================
tile cells                26,000         27,767 (31,154 at 16 entries)
top cells                 17,000         32,770
tile die                  94 x 63 um     110.16 x 74.25 um
top die                   846 x 423 um   975.024 x 487.620 um
========================= ============== =======================================

Both levels are synthesized with their hierarchy kept, so each cell is
counted in the unit that holds it. The figures come from
``python3 scripts/cell_breakdown.py`` on the synthesis netlist
(``1_2_yosys.v``) of each level in the build of cluster-place-14 (RTL of
6a027ab) and tile-route-3. The earlier top figure of 30,405 in the run
records came from the netlist of 74b47c5 and counted the 28 macros as well.

Top, by unit:

=========================================== ========= ======= ====== ====== =========
Unit                                        Instances Cells   Flops  Clock  Buffers
                                                                     gates  and ties
=========================================== ========= ======= ====== ====== =========
staging registers, write ports, comparators 8         7,503   2,200  40     503
destination registers beside the tiles      8         6,432   584    8      728
neighbour registers at the spine centre     8         2,376   592    0      256
east, west and host registers               3         2,566   233    3      291
spill merge, input readies and flags        1         1,425   2      0      133
state arbiter                               1         5,788   1,244  18     830
link                                        1         4,880   1,623  22     455
configuration engine                        1         242     84     2      170
BIST engines                                9         882     144    9      144
sequencer and PC replicas                   1 + 8     642     164    11     24
core reset and top                          1         34      13     0      10
total                                                 32,770  6,883  113    3,544
=========================================== ========= ======= ====== ====== =========

The staging row holds each column's 256-bit staging register, its SRAM write
port and the BIST read comparators beside the SRAM read pins. The state
arbiter holds the bank request and tile response registers, the arbitration
and the state banks' BIST compare. The link holds both FIFOs, the framer,
decoder, output packer, link output and status register.

The spill network takes 12,799 cells, 39% of the top. Every destination
register has its own AND-OR select over the eight tiles' spills, 70 bits
wide, and the neighbour registers, which came after the plan (design review
R-5), add eight more. The staging registers (23%), the state arbiter (18%)
and the link with its configuration engine (16%) make up most of the rest.

Tile, by unit:

=========================================== ========= ======= ====== ====== =========
Unit                                        Instances Cells   Flops  Clock  Buffers
                                                                     gates  and ties
=========================================== ========= ======= ====== ====== =========
state files                                 16        8,784   1,536  192    688
slices                                      16        13,542  0      0      1,200
group lookahead                             2         114     2      0      12
crossbar                                    1         3,568   160    16     689
instruction register, port registers, gates 1         1,759   679    6      45
total                                                 27,767  2,377  214    2,634
=========================================== ========= ======= ====== ====== =========

The tile outline follows from its synthesized cell area (3,565 um2 at 12
entries) at the 56% final utilization, with room for scan, repair and the
tree, in a 3:2 rectangle. The top follows from the tile: 8 x 110.16 um of
tiles and 7 x 10 um of channels, plus margins, give the width, and half of
it the height.

RTL freeze
----------

The RTL was frozen at commit 74b47c5, after the neighbour registers and the
registered BIST flag, once both levels met the placement margin. A later
change to ``rtl/`` needs a reason from a timing or sign-off report, a
review case or a failing test, named in its commit. The top's clock-gate
enables after the clock tree (run record "First pass", section "Clock tree
at the top") are the first such reason on record. The neighbour registers
lost their clock gate for it (run record "Top verdict and clock balance",
run cluster-cts-6). The host link's flush handshake was changed for two failing
tests (run record "Link reset fix and rebuild on a new machine"): a core
reset of one or two cycles let a beat in before the flush, and a power-up
could decode a word that nobody sent. The top is built again from this RTL.
