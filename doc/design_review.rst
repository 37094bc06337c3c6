Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each fault below was shown with a failing case,
and the plan was changed before the RTL was written. A second set of cases
(R-1 to R-5) was found later by reading the plan against the requirements.
The last column names the bench run, flow run or check that covers each one.
Every bench run named passes on the RTL in sign-off's bench group, on the
files of cluster-route-4 and again after 6a027ab. Where a flow run or check
has run and missed, its row gives the figure and the run, and the miss stands
in the pending list (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A spill to a neighbour took six cycles against a limit of four: spill_out, output register, neighbour input register, destination register, tile input register, write
     - high
     - No ``spill_in`` register in the tile, and neighbour inputs feed the destination selects unregistered. Three cycles inside the cluster, four across
     - bench ``latency`` (exact cycles at the neighbour pins, tile to tile and neighbour in to neighbour out) and ``spills`` (every latency, on time and one step early). The neighbour pin to the farthest destination register missed by 330 ps at the first top placement (cluster-place-4), which led to R-5
   * - DR-2
     - ``instr_run`` high for one cycle captured the word but clocked X a step late, so an in-place add ran twice
     - high
     - Run bit piped with the word; fetch and execute root gates; every X write qualified by the run bit of the word in X
     - bench ``control`` (single step, last step before a halt, in-place add, schedule of length 1)
   * - DR-3
     - Per-gate enable flops kept the gated share under 90% (87.9% in a tile)
     - high
     - Leaf enables decoded from existing flops and valids; enable flops only on root gates
     - gated-share check (``make metrics``) on the final netlists of cluster-route-4 and tile-eco-1: 99.37% over the cluster (tile 99.9%, top 98.0%). With the neighbour registers ungated since 6a027ab (S-2), 97.11% over the cluster (tile 99.87%, top 89.5%) on cluster-eco-3 and tile-functional-eco-5; the target is the cluster's
   * - DR-4
     - A registered ``link_out_ready`` halved the output link, and a vector every second step overflowed the FIFO
     - medium
     - ``link_out_ready`` drives the output register's load; overflow is dropped with a sticky flag; host pacing rule in the interface note
     - bench ``output`` (full rate with ready toggling, overflow with ``vector_drop``). Full rate is checked while a held FIFO drains, not while a schedule runs (verification note, known weaknesses)
   * - DR-5
     - The 512-bit word had no room for the tile field
     - medium
     - Sixteen 30-bit slice fields and a 32-bit tile field at the centre; spill and state requests share one group and entry field
     - encoding table in the interface note, used by the model and every case
   * - DR-6
     - Synchronous reset never reached gated flops, so a destination register rewrote an entry every cycle
     - high
     - Every enable ORed with the synchronized reset; reset at least four cycles at the gates; valid registers enabled on their own valid
     - bench ``core_reset`` and ``link_reset``, and the four-state simulation (``make spa_cluster-xcheck``). On the frozen RTL it missed: with the SRAM models driving unknown data while idle, every tile's ``state_req_write`` was unknown after reset, because the request gate opens during reset and loaded it from an unread word. The tile's functional ECO (``eco/spa_tile_state_request_reset.patch``) resets the flag, and the check passes on the patched RTL
   * - DR-7
     - Spills landing during a halt made step and run disagree
     - high
     - Halts drain; the compiler never reads an entry between a write's issue and its landing; ``sched_start`` added
     - bench ``control`` (one schedule run straight and stepped)
   * - DR-8
     - A waiting configuration access blocked HALT
     - high
     - Control packets never wait behind the holding slot, and a waiting access completes once halted
     - bench ``control`` (bank busy every cycle, configuration write, HALT)
   * - DR-9
     - Four scan chains could not hold a 24-entry tile
     - medium
     - Five chains a tile, at most 48 at the top
     - scan shift simulation on the final netlists (``make spa_tile-scan-sim`` and ``spa_cluster-scan-sim``): five chains of 473 to 476 flops a tile (tile-eco-1), and all 48 chains of 473 to 880 flops shift over the cluster (cluster-route-4), again with 473 to 879 flops on the final netlist after the top's ECO (cluster-eco-3, cluster-eco-4 and cluster-eco-5)
   * - DR-10
     - Neighbour ports accepted spills during this cluster's reset
     - medium
     - ``spill_*_in_ready``, low in reset; the sender drops and sets ``neighbour_drop``
     - bench ``core_reset`` (readies low in mid-traffic, inputs ignored while not ready, the first spill in the first ready cycle) and ``neighbour`` (readies low and toggling, drops and ``neighbour_drop``)
   * - DR-11
     - The top's IR share could not hold over the tile row with one source point a bump
     - high
     - 2.0% top and 0.4% tile; bumps feed M9 over 16 um pads; M8 and M9 straps lined up with the bumps
     - ``signoff`` ir at both levels and IR maps of both rails (``make spa_tile-ir-maps`` and ``spa_cluster-ir-maps``). Tile: 0.228% on VDD and 0.248% on VSS against 0.4% (tile-eco-2). Top: VDD 3.43% against 2.0%, a miss, and VSS 1.57% (cluster-route-4); after the grid's halos were narrowed, VDD 1.11% and VSS 2.27%, a miss on the first row above the tiles (cluster-route-6 and cluster-eco-3). With the tile grid's north halo narrowed to 0.5 um, VDD 1.11% and VSS 1.07%, both passing, and with the tile's drop at 1.25 times the power, 1.68% and 1.64% against 3% (cluster-eco-4, and again on cluster-eco-5)
   * - DR-12
     - SRAM power was counted twice
     - medium
     - Added macro power is the stated figure less the Liberty's own in the workload
     - per-macro lines of the SRAM power check (``make spa_cluster-sram-power``) on cluster-route-4, run record "First routed top": 5.00 to 5.04 mW a 256x256 macro with 2.535 mW added, and 2.55 to 2.61 mW a 256x64 macro from its Liberty alone, over the plan's 2 mW. The check passes
   * - R-1
     - A halt packet reached two clusters in different cycles, so their steps drifted apart with no flag
     - high
     - Every change of the run state takes place on a ``sched_start`` strobe; RUN and HALT only arm it
     - bench ``control`` (HALT and RUN take effect only at the strobe)
   * - R-2
     - The write root gate opened one edge late for a spill into a halted tile, so the write was lost
     - high
     - ``spill_in_valid`` and ``state_rsp_valid`` feed the write gate's enable directly, ORed with the registered run bit
     - every case: the state files are loaded by ENTRY_WRITE into halted tiles and read back
   * - R-3
     - A halt stuck behind two accesses that wait for a destination register the run fills every step
     - high
     - One holding slot, and decoding goes on past it; host rule of one access in flight while running, seen through ``access_pending``
     - bench ``control`` (the DR-8 case within the host rule); the two-access case breaks the rule and is not tested
   * - R-4
     - A reset of one domain in mid-packet left the decoder and the host out of step
     - medium
     - The link-domain framer marks the first beat of each packet and survives a core reset; the decoder is cleared on either reset and restarts at a first beat
     - bench ``core_reset`` and ``link_reset`` (reset in mid-packet, then the next packet)
   * - R-5
     - The neighbour input path has about 250 ps less than the tile's spill output path for the same distance and select
     - medium
     - Measured first: -330 ps at the first top placement, -237 ps at the second and -361 ps after its clock tree, at the clock gate of the register above the farthest tile. The neighbour inputs now go to a neighbour register for each tile at the spine centre, merged into ``spill_in`` after the registers, with the same latencies and collision outcomes
     - bench ``spills``, ``latency`` and ``neighbour`` (latencies and collisions). Top timing after the change: the placed top's worst path was -26.1 ps, within the margin (cluster-place-5), then the gate enables missed by 191 ps after the tree (cluster-cts-6, see S-2). On the routed top, flat timing missed by 192.4 ps from a neighbour register to tile 7's ``spill_in_tag`` (cluster-route-4). After the rebuild's tree, 584 neighbour-register endpoints miss on placement parasitics (cluster-cts-8). On the routed top after its ECO, sign-off misses by 71.5 ps from the neighbour pins to the neighbour registers, 521 of its 640 failing endpoints (cluster-eco-3). Open

The neighbour registers (the fix of R-5) change the spill network, so they
were reviewed the same way, by a reviewer who had only the requirements, the
plan and the change. The function was compared with the single-register
network over 200,000 random cycles, with resets in mid-traffic, and matched
in every output and cycle. The cases below were shown on the placed top.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - From the neighbour register at the centre to tile 0's ``spill_in`` is about 400 um. The pin is reached at 405 ps with the flow's mean wire, 345 ps on M4 and 288 ps on M6, against the 350 ps budget, and the tile has about 50 ps of slack behind it
     - high
     - Global routing assigns layers by resistance, so that the long spine nets take M6 and M7
     - flat timing on the routed top missed on this path by 192.4 ps, from a neighbour register to tile 7's ``spill_in_tag`` (cluster-route-4). Resistance-aware layers took a trial global route from -338.7 ps to +0.5 ps (cluster-trial-grt-2 and -3), and the rebuild's global route reads -4.1 ps in the flow's view, an estimate (cluster-grt-8). On the routed top the register-to-tile half missed by 178.3 ps with the neighbour registers clocked late (cluster-route-6); with the clock balanced again by the ECO it passes, and the miss moved to the pin-to-register half (R-5, cluster-eco-3)
   * - S-2
     - Every neighbour register takes both pins, so one pin is always half the die away from its clock gate, whose clock arrives ahead of the registers
     - high
     - The gate opens on any neighbour valid, ahead of the tag decode. That enable still missed after the tree, so the neighbour registers have no clock gate since 6a027ab and load every cycle
     - the gate enables missed by 191 ps after the tree (cluster-cts-6). Without the gate no enable fails in the trial tree (cluster-trial-cts-1), and the registers' own data paths are followed under R-5
   * - S-3
     - The top's flops grew to about 6,150 on ``core_clk``, too many for six chains of 1,000
     - medium
     - Seven ``core_clk`` chains (40 to 46) and one ``link_clk`` chain (47), as the stitch script already makes them
     - scan shift simulation on the final netlist of cluster-route-4: chains 40 to 46 hold 878 to 880 ``core_clk`` flops and chain 47 holds 672 ``link_clk`` flops, and all shift
   * - S-4
     - The top's timing report still named the old neighbour paths
     - low
     - Report the pins to the neighbour registers, their gates, and the neighbour registers to ``spill_in``
     - top timing report (``flow/spa_cluster/timing.tcl``), which prints the pins to the neighbour registers and those registers to the ``spill_in`` of tiles 0 and 7 for every top placement from cluster-place-6 on
   * - S-5
     - Halted, an ENTRY_WRITE to a tile that a running neighbour spills into every step never finds a free cycle, and later packets wait behind it
     - low
     - Host rule: an ENTRY_WRITE to a tile goes only while its neighbours send no spills to it, as when they are halted too
     - interface note, host rules; no bench run
   * - S-6
     - The bench has no run in which a tile and both neighbours meet at one tile, nor an ENTRY_WRITE against neighbour traffic into the same tile
     - low
     - Listed as known weaknesses of the bench
     - verification note

Not taken as proposed:

- DR-7. Freezing every pipeline stage on non-step cycles was rejected. Halts
  drain instead, under the compiler rule, because configuration writes must
  still reach the state files while the schedule is halted.
- DR-4. Stalling the schedule on a nearly full output FIFO was rejected,
  because a stall in one cluster would break lockstep with its neighbours. The
  drop, the flag and the host pacing rule stay.
- R-1. A level ``sched_run`` in place of ``sched_start`` was not needed. The
  strobe already reaches every cluster in one cycle, and making halts and
  starts wait for it gives the same lockstep.
- R-3. A deeper holding queue was not added. One slot with a host rule and a
  status bit gives the same guarantee, and the queue would fail the same way
  one access later.
