Verification
============

The self-checking bench ``spa_cluster_tb`` drives the cluster through its
pins only. Six of its twelve runs play cases that the reference model
(``model/``) generates into ``tests/cases/``, and compare every beat on
``link_out`` with the model's. The other six are directed checks written
from the interface note. The tile is tested where it stands, in all eight
copies.

Runs
----

=========== ==================================================================
Run         What it checks
=========== ==================================================================
workload    the power virus: every slice adds random operands every step, all
            instruction and spill buses toggle; prints the slice operations
            per cycle over a steady window and dumps the final state
arith       64-bit and 128-bit adds and subtracts, segmented chains, logic,
            shifts with spills, compare chains and SEL, on every tile, every
            entry written by the ALU, every crossbar pair
spills      every route and every destination register collision, each
            latency on time and one step early, every entry written by a spill
banks       indexed bank reads and writes, read latency, bank collisions,
            configuration accesses halted and running
control     one schedule run straight and stepped, HALT at the strobe, a
            schedule of length 1 with an in-place add, SET_LENGTH, and a bank
            write held by a bank busy every cycle followed by HALT
bist        BIST on all 20 macros, zeros afterwards, every entry written by a
            read response, every (tile, slice, entry) used as a bank address
latency     exact cycles from ``sched_start`` to the neighbour pins, tile to
            tile, neighbour in to neighbour out, HALT and RUN counts
neighbour   neighbour readies low and toggling, drops and ``neighbour_drop``
output      full-rate output with ``link_out_ready`` toggling, overflow and
            ``vector_drop``
core_reset  core reset alone in mid-traffic at twelve link phases, readies
            low, the cut packet discarded, whole output packets only, the
            first access after the reset
link_reset  link reset alone in mid-traffic, packets held in the output FIFO
            counted as dropped, a held access that survives, the first access
            after the reset
idle        tiles halted awaiting the host, clocks running, outputs quiet
=========== ==================================================================

Results on the RTL at 12 state entries, from the CI run of commit bda018d:
all twelve runs pass under ``signoff``, and the workload gives 128 slice
operations per cycle. The cluster's mutant draw is caught at 29 of 30, and 20
of 20 in control logic. The survivor lets one column's ``bist_done`` rise
early. The cluster's flag is the AND of all nine engines, which start
together and finish in the same cycle, so no pin shows it. The tile's bench runs six of the tests (workload, arith, spills,
banks, control, bist), because the workload alone is all additions and let
compare and lookahead mutants survive (24 of 30). Coverage from all runs is
99.2% of lines and 98.6% of branches at the cluster, with no exclusion, and
100% of both at the tile. Not reached are the configuration engine's discard
of a bank read that the core domain drops while it is outstanding, and the
``default`` arms of the two link flush state machines, which only a state
code outside their four could reach.

Known weaknesses
----------------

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
- BIST failure paths are not exercised, because the bench's SRAM models have
  no fault injection.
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
- Sign-off's gate-level runs that start every flop at one showed the bench
  taking the link output register's power-up value as a beat while
  ``link_rst_n`` was still low, before the first ``link_clk`` edge. The host
  model now ignores ``link_out`` during its own link reset, as the interface
  note has it. The design still shows that value on the pin until that edge,
  because the register has a synchronous reset.
- The total of the twelve runs is about 10.5 s of simulation at 12 entries
  (16.4 s at 16 entries on the same machine), within the 40 s budget.
