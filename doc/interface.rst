Tailwind-SPA interface
======================

This note gives everything that can be seen at the ports of ``spa_cluster`` and
``spa_tile``: the instruction encoding, the link packets, the status register,
every fixed latency and the outcome wherever two requests meet on one resource.
The bench and the reference model are written from it. Cycle numbers count
rising edges of ``core_clk``. "Cycle c" is the time between edge ``E(c)`` and
edge ``E(c+1)``, and a register "loaded in cycle c" changes at ``E(c+1)``.

Parameters
----------

============== ======= ===================================================
Name           Value   Meaning
============== ======= ===================================================
STATE_ENTRIES  12      entries in each slice's state file (legal 12 to 24)
============== ======= ===================================================

``E`` below stands for ``STATE_ENTRIES``. Entry fields are 5 bits wide in every
format, so the encoding does not change with ``E``.

Cluster ports
-------------

All ports of one interface are on one edge of the cluster, as listed.

====================== ===== ====== ========= =================================================
Port                   Dir   Width  Clock     Meaning
====================== ===== ====== ========= =================================================
core_clk               in    1      ..        core clock, 800 MHz
core_rst_n             in    1      async     core domain reset, active low
link_clk               in    1      ..        link clock, 625 MHz, asynchronous to core_clk
link_rst_n             in    1      async     link domain reset, active low
sched_start            in    1      core_clk  schedule strobe, driven to all clusters at once
link_in_valid          in    1      link_clk  host beat valid
link_in_data           in    64     link_clk  host beat
link_in_ready          out   1      link_clk  cluster accepts a beat
link_out_valid         out   1      link_clk  cluster beat valid
link_out_data          out   64     link_clk  cluster beat
link_out_ready         in    1      link_clk  host accepts a beat
spill_east_in_valid    in    1      core_clk  spill from the east neighbour
spill_east_in_tag      in    9      core_clk  {tile[2:0], group, entry[4:0]}
spill_east_in_data     in    64     core_clk  spill data
spill_east_in_ready    out   1      core_clk  this cluster's core domain is out of reset
spill_east_out_valid   out   1      core_clk  spill to the east neighbour
spill_east_out_tag     out   9      core_clk  {tile[2:0], group, entry[4:0]}
spill_east_out_data    out   64     core_clk  spill data
spill_east_out_ready   in    1      core_clk  the east neighbour is out of reset
spill_west_*           ..    ..     core_clk  as ``spill_east_*``, on the west edge
scan_en                in    1      ..        scan shift enable (0 in functional mode)
scan_in                in    48     ..        scan chain inputs
scan_out               out   48     ..        scan chain outputs
====================== ===== ====== ========= =================================================

A transfer on the link takes place at a rising edge of ``link_clk`` where valid
and ready are both high. Neighbour spills have no flow control: a spill is
sent in one cycle with ``valid`` high.

Scan chains are numbered by their ``scan_in`` bit. Chains ``5t`` to ``5t+4``
run through tile ``t`` (tiles 0 to 7, so chains 0 to 39), chains 40 to 46 hold
the top's ``core_clk`` flops and chain 47 its ``link_clk`` flops. No
chain mixes the two clocks. A chain holds at most 1,000 flops. Chains are
stitched after synthesis, and in the RTL every ``scan_out`` bit is 0.

Tile ports
----------

``spa_tile`` has no parameter that differs by instance.

=================== ===== ====== ===================================================================
Port                Dir   Width  Meaning
=================== ===== ====== ===================================================================
core_clk            in    1      core clock
core_rst_n          in    1      synchronous reset, active low, at least 4 cycles long
scan_en             in    1      scan shift enable
scan_in             in    5      scan chain inputs
scan_out            out   5      scan chain outputs
instr_word          in    512    instruction word, valid in the cycle after ``instr_run``
instr_run           in    1      a valid word follows in the next cycle
spill_out_valid     out   1      spill from this tile
spill_out_tag       out   11     {route[1:0], tile[2:0], group, entry[4:0]}
spill_out_data      out   64     spill data
spill_in_valid      in    1      spill into this tile, written at the end of this cycle
spill_in_tag        in    6      {group, entry[4:0]}
spill_in_data       in    64     spill data
state_req_valid     out   1      state bank request
state_req_write     out   1      1 for a write
state_req_bank      out   2      bank
state_req_addr      out   8      address
state_req_data      out   64     write data
state_rsp_valid     in    1      read response, written at the end of this cycle
state_rsp_data      in    64     read data
write_collision     out   1      high for one cycle after an edge at which any state-file write
                                 lost (see below)
=================== ===== ====== ===================================================================

Every output of the tile comes from a register. ``spill_out_*``,
``state_req_*`` and ``write_collision`` change only at rising edges.

Instruction word
----------------

The 512-bit word holds sixteen 30-bit slice fields and one 32-bit tile field.
The tile field sits in the middle of the word, so that it lies at the centre
of the tile's south edge.

============== ==================
Word bits      Field
============== ==================
30s+29:30s     slice s, s = 0..7
271:240        tile field
30s+61:30s+32  slice s, s = 8..15
============== ==================

Slice field:

======= ======== =====================================================
Bits    Name     Meaning
======= ======== =====================================================
3:0     op       operation (table below)
8:4     dst      destination entry
13:9    src_a    operand A source
18:14   src_b    operand B source
20:19   cmode    carry and compare mode
24:21   xsel     source slice of this slice's crossbar register
25      xen      load the crossbar register
28:26   shamt    shift amount
29      ..       reserved, 0
======= ======== =====================================================

Operand sources (``src_a``, ``src_b``, and the tile field's ``entry`` and
``addr_entry``):

=================== ==========================================
Code                Value read
=================== ==========================================
0 to E-1            state-file entry
30                  crossbar register flags, ``{6'b0, lt, eq}``
31                  crossbar register data byte
any other           0
=================== ==========================================

A destination entry of ``E`` or more (``dst``, ``spill_entry``, the ``entry``
of a read or of ENTRY_WRITE) writes nothing, so it never meets another
state-file write or pulses ``write_collision``.

Operations, with ``a`` and ``b`` the operand bytes and ``cin`` the carry in:

==== ====== =============================== ==================================== ========
op   Name   Result r                        Spill byte                           Writes
==== ====== =============================== ==================================== ========
0    NOP    none                            0                                    no
1    ADD    a + b + cin                     r                                    yes
2    SUB    a + ~b + cin                    r                                    yes
3    AND    a & b                           r                                    yes
4    OR     a | b                           r                                    yes
5    XOR    a ^ b                           r                                    yes
6    SHL    a << shamt                      a >> (8 - shamt), 0 when shamt is 0  yes
7    SHR    a >> shamt                      a << (8 - shamt), 0 when shamt is 0  yes
8    CMP    {6'b0, lt, eq}                  r                                    yes
9    MOV    a                               r                                    yes
10   NOT    ~a                              r                                    yes
11   SEL    a when crossbar eq is 1, else b r                                    yes
12+  ..     none (as NOP)                   0                                    no
==== ====== =============================== ==================================== ========

Shifts are logical and fill with zeros. The spill byte holds the bits shifted
out: for SHL in its low ``shamt`` bits, for SHR in its high ``shamt`` bits.
Wide shifts are built by ORing a neighbour's spill (code 31) into the result in
the next step.

Carry mode (ADD and SUB):

====== ===============================================================
cmode  Carry in
====== ===============================================================
0      0
1      1 (start of a subtraction)
2      carry out of slice s-1 in the same cycle; 0 at slices 0 and 8
3      the group's carry flag
====== ===============================================================

The lookahead network resolves any chain within a group (slices 0 to 7, or 8
to 15) in the same cycle, so a 64-bit add completes in one step. A chain never
crosses from slice 7 to slice 8. Each group has one carry flag, loaded with the
carry out of its top slice (7 or 15) whenever that slice executes ADD or SUB.
A multi-word operator continues in the next step with ``cmode`` 3. The carry
out of a slice is ``a + b' + cin > 255``, with ``b'`` equal to ``b`` for ADD
and ``~b`` for SUB. For any other operation the carry out is 0 and the flag is
unchanged. The carry flags are 0 after reset.

Compare (CMP): with local ``eq_l = (a == b)`` and ``lt_l = (a < b)``
(unsigned), ``cmode`` 0 gives ``eq = eq_l`` and ``lt = lt_l``. ``cmode`` 2
combines with the partial held in the crossbar register, as the less
significant part: ``eq = eq_l & xeq`` and ``lt = lt_l | (eq_l & xlt)``.
``cmode`` 1 and 3 act as 0.

Crossbar. Every slice sends its spill byte and, for CMP, its ``lt`` and ``eq``
(0 for other operations) to the crossbar, 10 bits in all. A slice whose
``xen`` is 1 loads its crossbar register at the end of the step from slice
``xsel``, any of the sixteen, itself included. The register is read as an
operand (codes 30 and 31) from the next step on, and keeps its value until
loaded again.

Tile field:

======= ============== ======================================================
Bits    Name           Meaning
======= ============== ======================================================
0       spill_en       send a spill
2:1     spill_route    0 tile of this cluster, 1 east neighbour, 2 west
                       neighbour, 3 host
5:3     spill_tile     destination tile (in the neighbour, for routes 1, 2)
6       spill_group    destination group
11:7    spill_entry    destination entry
12      state_en       send a state bank request
13      state_write    1 write, 0 read
15:14   state_bank     bank
19:16   addr_slice     slice whose entry gives the bank address
24:20   addr_entry     that entry (operand code)
25      group          source group of spill and write data, destination
                       group of a read response
30:26   entry          source entry (operand code), destination entry of a
                       read response
31      ..             reserved, 0
======= ============== ======================================================

The group value is the eight bytes read at code ``entry`` from slices ``8 *
group`` to ``8 * group + 7``, slice ``8 * group + k`` giving bits ``8k+7:8k``.
It is the data of the spill and of a state write. All reads of a step see the
state files as they were before the step's own writes.

Tile pipeline and timing
------------------------

A step p is issued by the top in cycle ``c`` with ``instr_run`` high. The
word is on ``instr_word`` in cycle ``c+1`` and is captured in the instruction
register at ``E(c+2)``. The step executes (X) in cycle ``c+2``: operands are
read, the ALU, lookahead, shifter and comparator run, and the results are
written into the state files and crossbar registers at ``E(c+3)``. A step
whose ``instr_run`` was low writes nothing, sends nothing and loads no
crossbar register or carry flag.

Spill. A step that executes in cycle ``x`` with ``spill_en`` loads the
tile's ``spill_out_*`` register at ``E(x+1)``. Then:

================================= ============================================
Destination                       Written into the state file at
================================= ============================================
a tile of this cluster (route 0)  ``E(x+3)``: spill_out, destination register
                                  beside the tile, write
a tile of a neighbour (1, 2)      ``E(x+4)`` in the neighbour: spill_out, east
                                  or west output register, the neighbour's
                                  neighbour register, write
host (3)                          enters the output FIFO at ``E(x+3)``
================================= ============================================

A spill written at ``E(x+3)`` is read by the step that executes in cycle
``x+3``. In steps, a spill issued by step n is seen by step n+3 of the same
cluster and by step n+4 of a neighbour in lockstep.

Neighbour spill ports. ``spill_east_out_*`` and ``spill_west_out_*`` come
from the output registers, loaded at ``E(x+2)``. ``spill_*_in_*`` are not
registered at the pin. They feed the neighbour registers at the spine centre
directly, one for each tile, which are loaded at the end of the cycle in which
the input is valid. In the next cycle a tile's ``spill_in`` carries its
destination register's spill if there is one, else its neighbour register's,
and the tile writes it at the end of that cycle. An output register
loads a spill only when the neighbour's ``spill_*_out_ready`` is high in that
cycle. Otherwise the spill is dropped and the sticky flag ``neighbour_drop``
is set. ``spill_*_in_ready`` is a register that is 0 while this cluster's core
domain is in reset (see Resets) and 1 otherwise. A valid input while it is 0
is ignored.

State banks. Four banks of 256 x 64 bits. A step that executes in cycle ``x``
with ``state_en`` loads ``state_req_*`` at ``E(x+1)``, with the address byte
read at ``addr_entry`` from slice ``addr_slice``. Then:

======== =======================================================================
Cycle    Event
======== =======================================================================
x+1      ``state_req_*`` valid at the tile port
x+2      the request stands in the bank's request register beside the banks
x+2      arbitration; the winner drives the bank, which is written or read at
         ``E(x+3)``
x+3      read data leaves the bank and is loaded into the response register
         beside the requesting tile at ``E(x+4)``
x+4      ``state_rsp_*`` valid at the tile port; the tile writes ``group`` and
         ``entry`` of the request at ``E(x+5)``
======== =======================================================================

So a read issued by step n is seen by step n+5. A write issued by step n is
seen by a read issued by step n+1 or later. The tile keeps the destination of
each read for four cycles, and writes it only if ``state_rsp_valid`` is high
in cycle x+4. A read that lost arbitration gets no response.

Compiler rule. The schedule never reads or writes an entry between a write's
issue and its landing: an entry that a spill from step n targets is neither
read nor written by steps n+1 to n+2 (n+1 to n+3 for a neighbour), and the
destination of a read from step n is neither read nor written by steps n+1 to
n+4. A schedule that keeps the rule ends in the same state whether it runs
straight, halts and resumes, or runs step by step. The bench keeps the rule in
every run, except where a run shows a latency by reading one step early on
purpose; such a run is never halted or stepped.

Where requests meet
-------------------

=========================================== ==================================================
Case                                        Outcome
=========================================== ==================================================
ALU result, spill and read response on one  The ALU result wins, then the spill, then the
state-file entry of one slice in one cycle  response. Each loser is dropped and the tile pulses
                                            ``write_collision``; the top sets the sticky flag
                                            ``write_collision``
Two sources for one tile, or for the east   The lowest source index wins: tiles 0 to 7 are
or west output or the host, in one cycle    sources 0 to 7, the east input 8, the west input
                                            9. Losers are dropped and ``spill_collision`` is
                                            set. The configuration engine (source 10) only
                                            takes a cycle in which no other source targets
                                            that tile, so it never loses data. A tile's
                                            spill and a neighbour's for one tile meet at
                                            its ``spill_in``, with the same outcome
Two requests at one bank in one cycle       The lowest tile index wins, whether read or write.
                                            Losers are dropped and ``bank_collision`` is set.
                                            The configuration engine takes only a free cycle
A vector when the output FIFO is full       The vector is dropped and ``vector_drop`` is set
A vector and a response packet for the      The vector is written; the response waits
output FIFO in one cycle
Configuration write and a running schedule  The access waits for a free cycle of its target
on one destination register or bank         (see Accesses); order is free
=========================================== ==================================================

Sequencer and sched_start
-------------------------

The sequencer has a program counter ``pc`` (0 to 255), a schedule length ``L``
(1 to 256, 256 after reset) and a remaining step count. ``pc`` wraps to 0
after ``L - 1``. The host arms commands with link packets, and every change
of the run state takes place on a ``sched_start`` strobe, which the chip
drives to all twelve clusters in the same cycle. This keeps clusters in
lockstep across starts, halts and single steps.

Let ``sched_start`` be high in cycle s. If a RUN is armed, the first step is
issued in cycle ``s+3`` (``instr_run`` high, address ``pc``) and executes in
cycle ``s+5``; steps follow in every cycle. A run of N steps issues exactly N
steps and then stops by itself (N = 0 runs until halted). If a HALT is armed
and the schedule runs, the last step is issued in cycle ``s+2``. A strobe with
nothing armed, or during reset or BIST, does nothing. Arming is cleared when
acted on. When a RUN acts while the schedule runs, the old count issues steps
up to cycle ``s+2`` and the N new steps follow from ``s+3``. An old count whose
last step is issued before ``s+2`` leaves the cycles between that step and
``s+3`` empty.

Halted means that no step has been issued for 8 cycles, so that every spill
and response of the last step has landed. With the last step issued in cycle
c, halted is 1 from cycle c+9. It is 0 while BIST runs and 1 after reset.
The engines' busy flags are registered at the sequencer, so BIST here lasts
one cycle past the engines' last access, for strobes and for halted alike.

Arming details. There is one arm slot, and a later RUN or HALT replaces an
earlier one that has not acted. A strobe that finds a HALT armed and nothing
running clears it. A strobe during BIST is ignored and the arm is kept.
SET_LENGTH takes ``length - 1`` modulo 256, so 0 acts as 256; the host sends
only 1 to 256. The schedule ends in the same state
whether it ran straight through, was halted and resumed, or was stepped one
step at a time (RUN with N = 1), provided that the compiler rule holds.

Link packets
------------

Host to cluster. A packet is a header beat and 0 to 4 data beats. Bits 63:60
of the header are the opcode. Unused header bits are 0.

====== ============ ======================================== ====== =========
Opcode Name         Header fields                            Data   Kind
====== ============ ======================================== ====== =========
1      INSTR_WRITE  [58:56] column, [52] half, [7:0] step    4      access
2      ENTRY_WRITE  [58:56] tile, [53] group, [52:48] entry  1      access
3      BANK_WRITE   [57:56] bank, [7:0] address              1      access
4      BANK_READ    [57:56] bank, [7:0] address              0      access
5      SET_LENGTH   [8:0] length L, 1 to 256                 0      access
6      RUN          [31:0] step count N                      0      control
7      HALT         none                                     0      control
8      STATUS_READ  none                                     0      control
9      STATUS_CLEAR none                                     0      control
10     BIST_START   none                                     0      access
others ignored      none                                     0      ..
====== ============ ======================================== ====== =========

INSTR_WRITE writes one half of the word of one step of one column (tile):
half 0 is word bits 255:0, half 1 bits 511:256. Data beat k carries bits
``64k+63:64k`` of the half. ENTRY_WRITE writes the beat into one entry of one
group of a tile's state files, byte k into slice ``8 * group + k``, through
that tile's neighbour register. SET_LENGTH also sets ``pc`` to 0.

Cluster to host. Every packet is two beats, a header and one data beat.

====== ========= ================================================= ======================
Type   Name      Header fields                                     Data beat
====== ========= ================================================= ======================
1      VECTOR    [63:60] 1, [58:56] source tile, [10:0] spill tag  spill data
2      BANK_DATA [63:60] 2, [57:56] bank, [7:0] address            bank word
3      STATUS    [63:60] 3                                         status register
====== ========= ================================================= ======================

Accesses and control packets. Control packets take effect when decoded and
never wait behind an access. An access is decoded and then waits, if it has
to, in the configuration engine's single holding slot, while decoding goes
on. INSTR_WRITE, SET_LENGTH and BIST_START wait until the sequencer is
halted. ENTRY_WRITE waits for a cycle in which no tile or neighbour targets
that tile, and BANK_WRITE and BANK_READ for a cycle in which no tile requests
that bank. While the schedule requests that bank in every step, the access
waits until the schedule halts, and every response behind a BANK_READ, a
STATUS included, waits with it. HALT still acts. Once halted, with no neighbour
spill coming in, every access completes within a few cycles. A second access
that arrives while the slot is taken stops decoding until the slot is free,
which could hold a HALT behind it. The host rule is therefore: while a
schedule runs, send an access only when the status register shows
``access_pending`` at 0. Halted, accesses may follow each other freely. An
ENTRY_WRITE to a tile also waits for every neighbour spill into that tile, so
the host sends it only while the neighbours send none, as when they are
halted too.

Responses (BANK_DATA, STATUS) enter the output FIFO in order of their packets,
in cycles without a vector, and wait while the FIFO is full. A BANK_READ keeps
``access_pending`` at 1 until its BANK_DATA packet has entered the FIFO. The
status word is taken when STATUS_READ is decoded. One STATUS packet can wait
at a time, and a second STATUS_READ stops decoding until the first has entered
the FIFO, so the host sends a STATUS_READ only after the previous STATUS
packet has arrived. Bank accesses of the configuration engine wait while BIST
runs.

Output rate and the host pacing rule. The output link moves one beat per
``link_clk`` cycle while ``link_out_ready`` is high, so one packet per two
cycles, or 312.5 million packets per second. The output FIFO holds 8 packets.
The schedule must send the host at most 4 + n/3 vectors in any n consecutive
steps, and the host must hold ``link_out_ready`` high while a schedule runs.
Vectors beyond that may be dropped, with ``vector_drop`` set. The schedule is
never stalled.

Status register
---------------

=========== ================= ========================================================
Bits        Name              Meaning
=========== ================= ========================================================
0           running           a step was issued in the last 8 cycles (0 during BIST)
1           access_pending    the holding slot is taken, and BIST_START frees the slot
                              when BIST starts
2           bist_done         BIST finished since it was last started
3           bist_fail         BIST found a fault in any macro
4           spill_collision   sticky
5           bank_collision    sticky
6           write_collision   sticky, from any tile
7           vector_drop       sticky
8           neighbour_drop    sticky
9           core_reset_seen   sticky, set by a core reset
10          link_reset_seen   sticky, set by a link reset
15:11       ..                0
23:16       pc                the sequencer's program counter
31:24       ..                0
47:32       bist_fail_instr   one bit per instruction SRAM, bit 32 + 2c + h for column
                              c, half h
51:48       bist_fail_state   one bit per state bank
63:52       ..                0
=========== ================= ========================================================

STATUS_CLEAR clears bits 4 to 10, except a flag raised in the same cycle. A
core reset clears bits 4 to 10 and then sets bit 9. Bit 10 is set while the
link reset is seen in the core domain, so after a core reset it is 1 only if
the link reset is still seen when the core domain leaves reset. Bit 3 is the
OR of bits 32 to 51.

BIST
----

BIST_START runs March C- on all 20 macros at once: up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0, with all-zero and all-one words. It takes
2,560 cycles and a few more for the pipeline, then sets ``bist_done``. Every
macro then holds zeros. The read comparators stand beside each macro's read
pins. A failing read sets that macro's fail bit.

Resets
------

Both resets are asynchronous at the pins and synchronized inside each domain,
and each also reaches the other domain through a synchronizer. Each reset pin
is held low for at least one period of its own clock. At power-up both pins
are low, and whatever state the flops powered up in, the cluster leaves
reset as after a core reset. Nothing is armed, no BIST runs, and the only
sticky flags set are ``core_reset_seen`` and, by the rule for bit 10,
``link_reset_seen``. The core reset reaches every tile through the same
pipeline, so all tiles leave reset in the same cycle, and lasts at least 4
cycles there.

A core reset acts on the top's registers at the second ``core_clk`` edge
after ``core_rst_n`` falls and on the tiles at the third. Core reset alone, in
any state:

- the sequencer halts, arming is cleared, ``L`` is 256 and ``pc`` is 0
- spills, requests, responses and vectors in flight are dropped
- the decoder, the holding slot, BIST and the status register are cleared, and
  ``core_reset_seen`` is set
- ``link_in_ready`` falls in the cycle the reset pin falls, both link FIFOs
  are flushed, and ``link_in_ready`` stays 0 until both domains are out of
  reset and the flush is complete. A packet whose header has already left on
  ``link_out`` is finished first, and ``link_out_valid`` never falls before
  its beat is taken
- ``spill_*_in_ready`` fall at the second edge. A neighbour spill that
  arrives in the cycle in which the pin falls is still written. The spills
  that a neighbour sends in the last two cycles in which it sees ready at 1 are
  dropped without ``neighbour_drop``
- state files, crossbar registers, SRAM contents and the instruction register
  keep their values, except that an interrupted BIST leaves the macros
  undefined

Link reset alone:

- both link FIFOs are flushed. ``link_in_ready`` falls when ``link_rst_n``
  falls and ``link_out_valid`` at the next ``link_clk`` edge, at which the
  host, reset with the cluster, takes no beat. Both stay 0 until both domains
  are out of reset and the flush is complete. A packet cut on ``link_out`` is
  dropped on both sides
- the decoder drops any packet it has not yet acted on, whole or partial. An
  access already in the holding slot completes, and ``link_reset_seen`` is set
- packets still in the output FIFO are lost and set ``vector_drop``. A STATUS
  or BANK_DATA packet not yet in the output FIFO is dropped, also that of a
  BANK_READ that completes from the holding slot
- the schedule keeps running, and vectors that meet a full or flushing FIFO
  are dropped with ``vector_drop`` set

A packet cut by a reset is lost. After a core reset alone, the link side has
kept count of the host's beats, so the remaining beats of a cut packet are
discarded and decoding resumes at the next header. After a link reset the host
starts again at a packet boundary, because its own link logic is reset with
the cluster's. The host learns of each reset from ``core_reset_seen`` and
``link_reset_seen``.

Tile reset (``core_rst_n`` low at the tile) clears the run bits, the valid
bits of ``spill_out``, ``state_req`` and the response delay line,
``write_collision`` and the carry flags. It keeps the state files and the
crossbar registers. Nothing is written into them at an edge where the tile's
reset is low. The instruction register may load during reset, but no word
loaded then is executed.
