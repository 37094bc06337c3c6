Verification
============

The self-checking bench ``spa_cluster_tb`` drives the cluster through its
pins only. Six of its twelve runs play cases that the reference model
(``model/``) generates into ``tests/cases/``, and compare every beat on
``link_out`` with the model's. The other six are directed checks written
from the interface note. A run may chain directed tests, separated by commas
in ``+test``, each from its own reset, and ``neighbour,output``,
``core_reset,core_pulse`` and ``powerup,link_reset`` do so to keep within
the twelve runs. The tile is tested where it
stands, in all eight copies.

Runs
----

====================== =============================================================
Run                    What it checks
====================== =============================================================
workload               the power virus: every slice adds random operands every step, all
                       instruction and spill buses toggle; prints the slice operations
                       per cycle over a steady window and dumps the final state
arith                  64-bit and 128-bit adds and subtracts, segmented chains, logic,
                       shifts with spills, compare chains and SEL, on every tile, every
                       entry written by the ALU, every crossbar pair
spills                 every route and every destination register collision, each
                       latency on time and one step early, every entry written by a spill
banks                  indexed bank reads and writes, read latency, bank collisions,
                       configuration accesses halted and running
control                one schedule run straight and stepped, HALT at the strobe, a
                       schedule of length 1 with an in-place add, SET_LENGTH, and a bank
                       write held by a bank busy every cycle followed by HALT
bist                   BIST on all 20 macros, zeros afterwards, every entry written by a
                       read response, every (tile, slice, entry) used as a bank address
latency                exact cycles from ``sched_start`` to the neighbour pins, tile to
                       tile, neighbour in to neighbour out, HALT and RUN counts
neighbour,output       neighbour readies low and toggling, drops and ``neighbour_drop``,
                       then full-rate output with ``link_out_ready`` toggling,
                       overflow and ``vector_drop``
core_reset,core_pulse  core reset alone in mid-traffic at twelve link phases, readies
                       low, the cut packet discarded, whole output packets only, the
                       first access after the reset; then 40 core reset pulses of 1.3
                       to 2.9 ns at four delays after a ``link_clk`` fall, each with a
                       STATUS_READ or a two-beat ENTRY_WRITE as the host's next beat,
                       ``link_in_ready`` low until the core domain is out of reset and
                       rising once, the packet answered or the entry read back
powerup,link_reset     both pins low for 15 ns and released in either order, nothing on
                       ``link_out``, status only ``core_reset_seen`` over a BIST's
                       length with strobes, then RUN 511 ends at ``pc`` 255 (``L`` is
                       256); then link reset alone in mid-traffic, packets held in the
                       output FIFO counted as dropped, a held access that survives, the
                       first access after the reset
idle                   tiles halted awaiting the host, clocks running, outputs quiet
bist_faults            BIST twice with faults in ten macros, one or two behind every
                       engine, each faulted macro's own fail bit and no other, the
                       element that finds each fault, BIST length, flags and done
                       cleared by the next BIST_START
====================== =============================================================

BIST fault runs
---------------

The SRAM models (``tb/fakeram7_256x256.sv``, ``tb/fakeram_256x64.sv``) take
faults from plusargs. Each model instance finds its macro number in its own
instance name, which keeps the generate indices in RTL and in flattened
netlists, so the same plusargs serve the gate-level runs. The number is the
macro's bit in ``bist_fail``: 2c + h for column c, half h, and 16 + k for
state bank k. A macro can take one fault of each kind.

=================================== =========================================
Plusarg                             Fault in macro N
=================================== =========================================
``+stuckN=ADDRESS,BIT,VALUE``       the cell always reads VALUE
``+decoderN=ADDRESS,ROW``           ADDRESS selects ROW instead of its own
                                    row, so its own row is never accessed
``+couplingN=AGGRESSOR,VICTIM,BIT`` a write that takes the aggressor cell
                                    from 1 to 0 sets the victim cell in the
                                    same bit
=================================== =========================================

March C- reads a stuck-at-1 cell wrong in up r0 w1 and a stuck-at-0 cell in
up r1 w0. A decoder fault is found in up r0 w1, at whichever of the two
addresses comes later. A coupling fault with its aggressor below its victim
escapes every element but the last: the aggressor falls in up r1 w0 before
that element reaches the victim, which expects a 1 there, and falls again in
down r1 w0 after that element has read and cleared the victim, so only the
final up r0 reads the wrong value. The bench rejects a coupling fault whose
aggressor is not below its victim.

The ``bist_faults`` run faults one half of every column, the half whose index
is the parity of the column number, and banks 1 and 2. A fail bit swapped
between columns whose numbers differ in one bit, between the halves of a
column, or between a faulted bank and bank 0 or 3 therefore turns a passing
macro into a failing one.

====== =============== ================================== =================
Macro  Place           Fault                              Found by
====== =============== ================================== =================
0      column 0 half 0 address 5 bit 0 stuck at 1         up r0 w1
3      column 1 half 1 address 40 selects row 200         up r0 w1
5      column 2 half 1 coupling 10 to 150, bit 255        final up r0
6      column 3 half 0 address 255 bit 255 stuck at 0     up r1 w0
9      column 4 half 1 address 230 selects row 3          up r0 w1
10     column 5 half 0 coupling 0 to 255, bit 128         final up r0
12     column 6 half 0 address 128 bit 200 stuck at 0     up r1 w0
15     column 7 half 1 coupling 99 to 100, bit 7          final up r0
17     bank 1          address 200 bit 63 stuck at 0      up r1 w0
18     bank 2          coupling 20 to 221, bit 0          final up r0
====== =============== ================================== =================

The run starts BIST twice and reads the whole status register five times in
each, counting core cycles from the one in which the BIST_START beat was
taken (a STATUS_READ has about the same delay to the core):

- at 60 cycles, in up w0: no fail bit and ``bist_done`` low
- at 1,350, early in down r0 w1: exactly the stuck-at and decoder macros
- at 2,290, when down r1 w0 has read every address above 11: still exactly
  those, so no earlier element found a coupling fault
- at 2,520: ``bist_done`` still low
- at 2,620: ``bist_done`` high, exactly the ten fail bits, ``bist_fail``
  set, and every other bit 0

The second BIST checks that BIST_START clears the flags and ``bist_done`` of
the first. Macro 10's victim is the last address of the final element, so the
last read's compare must land before ``bist_done`` rises. The tile's bench runs
the same fault run. A run with no fault fails, and a coupling fault with the
aggressor above the victim (coupling 150 to 10) fails both the bench's rule
and the check at 2,290, because down r0 w1 finds it. On copies of the RTL
with one fault added by hand, the run fails where the ``bist`` case passes:
the instruction SRAMs' compare of r0 reads cut off, the state banks' flags
kept at BIST_START, and the halves of column 3 swapped in ``bist_fail``.

Results on the RTL at 12 state entries, from the CI run of commit bda018d:
all twelve runs pass under ``signoff``, and the workload gives 128 slice
operations per cycle. The tile's bench runs the six case tests (workload,
arith, spills, banks, control, bist), because the workload alone is all
additions and let compare and lookahead mutants survive (24 of 30). It also
runs ``bist_faults``. Coverage from all runs was 99.2% of lines and 98.6% of
branches at the cluster, with no exclusion, and 100% of both at the tile.

With the fault run added, sign-off's bench, coverage and mutants checks were
run again on the cluster, and its bench check on the tile. All runs pass at
both levels. The cluster's mutant draw is caught at 30 of 30, and 20 of 20 in
control logic. The earlier survivor, which lets column 2's ``bist_done`` rise
at the end of up r0 w1, was proved equivalent in that run and replaced by a
new draw. No run can catch it, because the cluster's flag is the AND of all
nine engines, which start together and finish in the same cycle. When the
proof runs past its time limit the mutant stays a survivor, as in the CI run
of bda018d (29 of 30). The cluster's coverage is unchanged, 531 of 535 lines
and 221 of 224 branches. Not reached are the configuration engine's discard
of a bank read that the core domain drops while it is outstanding, and the
``default`` arms of the two link flush state machines, which only a state
code outside their four could reach. The tile's coverage and the gate-level
runs were not run again.

Power-up check
--------------

The bench starts every flop at 0, from which the link's flush handshake
leaves power-up correctly whatever its logic, and it may not reach inside
the design. ``make spa_cluster-powerup`` therefore runs the ``powerup`` test
under ``tb/spa_powerup_tb.sv``, which sets the handshake's state registers
and the link FIFOs at time 0 by hierarchical reference, in Verilator with
sign-off's build flags. It makes 91 runs: each of the sixteen pairs of core
and link handshake states with a BIST_START waiting in the input FIFO (core
pin released first), with a SET_LENGTH 68 waiting (link pin first), and with
the output FIFO's read pointer one ahead of its write pointer; the handshake
done with the link running and the pins together or 100 ns apart; and 40
starts from random flops and memories. A run without a result counts as a
failure. ``make spa_cluster-powerup-bad`` runs the same check on the host
link of commit 2836e9b, in which the handshake could go from its power-up
state to RUN without a handshake, and passes only when the check fails
there, with ``vector_drop`` set in the run with the FIFO pointers apart.

On that RTL the check failed 16 of its 91 runs (BIST run without a
BIST_START, ``L`` 68, ``vector_drop`` set, ``core_reset_seen`` cleared),
and the ``core_pulse`` test failed 34 of its 40 pulses, with the beat taken
while the core domain was still in reset and then lost. Both pass on the
RTL now.

Known weaknesses
----------------

- The bench's own ``powerup`` test passes on the RTL of 2836e9b too,
  because from an all-zero start that handshake is harmless. Only the
  power-up check, and the random starts of sign-off's gate-level runs, reach
  the failing start states.
- The four-state check (``make spa_cluster-xcheck``) runs on the RTL, where
  an unknown handshake state takes the ``default`` arm of its case. The two
  handshake state machines have no reset, so that a reset never cuts a
  handshake in progress, and a four-state simulation of the netlist keeps
  them, ``link_in_ready`` and ``link_out_valid`` unknown. The power-up check
  starts them from every legal state instead.
- ``core_pulse`` samples ``link_in_ready`` at ``link_clk`` falls, so a high
  pulse shorter than half a link cycle would not be counted.

- The link timing in the model is abstract. Cases are swept over five link
  timings by the generator, and any case whose output depends on them is
  rejected, but the model is not cycle-exact on the link side.
- The model frees a BANK_READ's holding slot when the bank is read, while the
  interface note keeps ``access_pending`` set until the BANK_DATA packet is in
  the output FIFO. Cases always drain before a STATUS_READ, which hides the
  difference.
- Collisions are sampled, not complete: ALU against spill at about 40% of
  (tile, slice, entry), ALU against response about 14%, spill against
  response about 25%. A lost bank read is barely tested, and tile 0 can never
  lose one.
- Full-rate output is checked while draining a held FIFO, not sustained while
  a schedule runs.
- One fault set is run. Each faulted macro has one fault, so no run has two
  faults in one macro, and macros 1, 2, 4, 7, 8, 11, 13, 14, 16 and 19 are
  only seen to pass. A fail bit swapped between two faulted macros (for
  example banks 1 and 2) would not be seen.
- March C- writes all-zero and all-one words, so it cannot find a coupling
  between two bits of one word. The models offer no such fault, and the
  coupling fault joins the same bit of two words.
- The fault run bounds the BIST length only to the 100-cycle window between
  its last two status reads.
- The ``bist`` case depends on the coverage of the other cases for its
  address sweep, so editing one case can change it.
- The throughput figure assumes one east spill per step, which the bench
  checks from the schedule it loads.
- The bench allows the synchronizer delay after each reset before it judges
  ``spill_*_in_ready`` and the neighbour outputs (two and four cycles).
- A STATUS_READ behind a BANK_READ that waits for a busy bank, followed by a
  second STATUS_READ, stops decoding until the bank read completes. The host
  rules of the interface note avoid it; no run tests the case.
- No run has a tile and both neighbours meet at one tile in one cycle, and
  no run has an ENTRY_WRITE against neighbour traffic into the same tile.
- The host model takes no beat while ``link_rst_n`` is low, as the interface
  note has it, and judges ``link_out_valid`` low in a link reset only from the
  third ``link_clk`` edge after the pin falls. No run checks that it falls at
  the first edge.
- The total of the twelve runs is about 10.5 s of simulation at 12 entries
  (16.4 s at 16 entries on the same machine), within the 40 s budget. With
  the fault run, sign-off's bench check reported 12.8 and 14.2 s in two runs
  at 12 entries on a machine busy with other jobs, where the bench before the
  change had reported 9.2 s at a lighter load. The fault run takes about 1 s.
