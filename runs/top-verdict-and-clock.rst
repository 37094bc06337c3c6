Top verdict and clock balance
=============================

``signoff run`` judged the routed top of 1480d3e (cluster-route-4) in every
group. Its clock arrivals were then read in flat timing, and the top was
placed again and its clock tree built again with the changes that the
reading called for. Figures are sign-off's own unless a line says that
they are the flow's, or are in the "sign-off view": a copy of
``flow/spa_cluster/timing.tcl`` that also propagates the clocks and
estimates clock wires at M5's resistance (SS alone, the committed SDC with
``scan_en`` at 0, placement parasitics). The copy is not kept in the
repository.

Sign-off verdict of cluster-route-4
-----------------------------------

The build folder had been emptied of ``6_final.odb`` after the route, and
the top was to be built again from its synthesis while sign-off ran. The
final GDS, both netlists and the SPEF of cluster-route-4 were copied aside,
``6_final.odb`` was written again from ``6_1_fill.odb`` with
``global_connect`` (the two steps by which the flow's final report makes
it), and ``signoff run -j 8`` read a copy of ``signoff/spa_cluster.toml``
whose ``[files]`` point at the copies. Nothing else in the configuration
differed. The run took 3 hours 40 minutes, most of it in the routing check
(two passes of strips across the die) and the DRC deck::

    PASS  lock, size, structure, design, equiv, bench, coverage, rtl,
          gatesim (24 of 24), mutants (29 of 30 as before), lvs, grid,
          crossings, power, parasitics, corners, placement, macros,
          exceptions, constrained, sdc, levels, goals
    N/A   frozen, rebuilt, antenna, faults
    OPEN  slack        setup -369.6 ps at SS, 894 of 23,444 endpoints,
                       -61.2 ns in all; hold -90.6 ps at SS, TT and FF
    FAIL  electrical   slew over 320 ps at 2,767 pins at SS (worst 602 ps),
                       one pin at 48.5 fF against 46.1 fF
    FAIL  clocks       port skew 117 ps at SS against 62.5 ps (374 of 751
                       port registers), clock slew 281 ps at TT (50 pins)
    FAIL  ir           VDD 3.43% against 2%; VSS 1.57% passes
    FAIL  drc          only because the pending row for DRC had nothing
                       left to hold open: the deck found no marker in the
                       961 windows it ran
    FAIL  routing      likewise: the pending row for routing had nothing
                       left to hold open
    ERROR record       ``runs/signoff.csv`` has no row for the top yet

    SIGNOFF FAIL spa_cluster: 23 passed; failed: routing, ir, drc, clocks,
    electrical, record; open: slack

Sign-off's figures for this top: 33,820 cells after synthesis, die
475,440 um2, standard-cell area 9,492 um2, wire 1.89 m, 229 mW in the
workload, 47,436 timed endpoints.

The worst setup path runs from a state request register to a state SRAM's
write data, and the worst hold path from tile 6's ``spill_out_data`` to its
destination register. Each miss is a row of ``signoff/pending``; the rows
for routing and DRC are gone.

IR maps of the top (``make spa_cluster-ir-maps`` on this run's IR output,
``runs/images/spa_cluster_ir_VDD.png`` and ``spa_cluster_ir_VSS.png``):
the drop gathers in the rows between the tiles' south edges and the
instruction SRAMs, worst at a root clock buffer beside the clock port
(24.0 mV). With the tile's own 0.23% and at 1.25 times the power, VDD reads
4.29% and VSS 1.96%, against the requirement's 3%.

.. image:: images/spa_cluster_ir_VDD.png
   :width: 640

The hand-off views were written from the same copies by
``make spa_cluster-handoff-run HANDOFF_SOURCE=...``: GDS, abstract, netlist,
SPEF, both SDCs and a timing model at each corner, each in an OpenROAD
session of its own. Their largest clock tree paths (846, 642 and 534 ps at
SS, TT and FF) differ by corner as they should.

Clock arrivals on the routed top
--------------------------------

Clock arrivals at every register's clock pin were read in flat timing at SS
(both final netlists and SPEFs, the functional SDC, propagated clocks), by
a short ``sta`` session that is not kept in the repository. Means by group,
in ps:

==================================================== ======== ========
Group                                                West     East
==================================================== ======== ========
spill destination registers, tiles 0 to 3 / 4 to 7   704-749  847-904
state request registers, tiles 0 to 3 / 4 to 7       709-750  847-889
state response registers, tiles 0 to 3 / 4 to 7     678-762  786-907
tiles' registers, columns 0 to 3 / 4 to 7            717-776  718-781
==================================================== ======== ========

The top's own gated branches were clocked up to 200 ps apart, the east
half's about 150 ps after the west half's, while the tiles (through the
balanced trunk) sat between them. The same spread was in the tree's own
estimate after the tree (4_cts.odb, clock wires at M5's resistance): the
tree builder balances each gate's branch by the delay that it estimates
under the gate, and that estimate was off. The routed arrivals then moved a
further 15 to 85 ps from the estimate, by a different amount in each
branch: the router had put 70% of the clock wire on M6 and M7 (22.3 of
31.6 mm), whose resistance is 12 ohm/um against M5's 19.

Changes
-------

- Port buffers beside their pins (``flow/spa_cluster/place.tcl``). Global
  placement had left the buffer of ``spill_east_in_ready`` at the spine
  centre, next to the inverter that also feeds the neighbour logic there,
  and the buffer then drove half the row of wire to the pin (487 ps, 1.47 ns
  of slew), out of repair's reach. A trial that instead guided the ready
  registers to the ends of the spine missed by 191 ps at placement, since
  the same registers feed the neighbour requests at the centre, and was
  dropped.
- Gated branch balance (``flow/spa_cluster/gate_balance.tcl``), after the
  SRAMs are hung on the tree and before the tile trunk: each clock gate's
  branch of ``core_clk``, each ungated leaf and each SRAM is delayed ahead
  of its gate, leaf buffer or clock pin until its registers' mean arrival
  is within half a buffer of the arrival that 95% of them reach.
- The tile trunk's balance counts ``core_clk`` registers only. On the
  routed top, 698 ``link_clk`` registers at a mean of 193 ps pulled the
  mean of all registers to 728 ps, against 788 ps for ``core_clk``'s.
- Clock nets are routed on M2 to M5 (``flow/spa_cluster/fastroute.tcl``),
  the layers whose resistance the tree and the balance assume.
- Design rules are repaired after the tree's setup and hold repair, with a
  20% margin on slew and capacitance (``flow/spa_cluster/post_cts.tcl``).

Runs
----

======================= ============================================ ===========================
Run                     What changed                                 Result
======================= ============================================ ===========================
trial (not kept)        ready registers guided to the spine's ends   placed WNS -191 ps
cluster-place-11        port buffers beside their pins               placed WNS -3.5 ps, TNS
                                                                     -0.04 ns, 24 endpoints
cluster-cts-5           gated branch balance, gates only             flow: -188.6 ps, -101.2 ns,
                                                                     hold -152.1 ps
cluster-cts-6           SRAMs and ungated leaves balanced too        flow: -186.0 ps, -108.4 ns,
                                                                     hold -7.2 ps
cluster-cts-7           design rules repaired after the tree's       sign-off view: -190.8 ps,
                        repair                                       -91.6 ns, hold -25.6 ps
cluster-grt-7           global route of cluster-cts-7, no repair     0 overflow, 2.02 m; flow:
                                                                     -87.8 ps, -14.3 ns
======================= ============================================ ===========================

In cluster-cts-5 the gated branches came within 762 to 801 ps of each other
(from 647 to 801), but an instruction SRAM beside the clock port hung on a
leaf clocked at 424 ps, 400 ps before the tile registers that take its read
data: hold missed by 152 ps there, and hold repair stopped at its buffer
cap (RSZ-0060) with 8,718 endpoints to mend. With the SRAMs and the ungated
leaves balanced as branches of their own (cluster-cts-6), 139 branches came
within 754 to 798 ps, and hold after repair read -7.2 ps in the flow (2,576
delay cells and 3,103 more in front of scan inputs) and -4.2 ps at SS in
the sign-off view (16 endpoints).

Setup after the tree, in the sign-off view of cluster-cts-6: -191.2 ps,
-110.4 ns over 1,256 endpoints, all of them in the spill network
(neighbour registers 592, destination registers 438, east and west outputs
150, host 63) and a few clock gates. The worst paths are:

- from the east and west spill input pins to the neighbour registers'
  clock gates at the spine centre (-191 ps). The gate's clock comes 216 ps
  before the mean arrival that the pin's budget counts from: about 100 ps of
  tree under the gate and 5% of OCV on some 700 ps of insertion.
- from a tile's ``spill_out`` across the row to a far destination register
  (-115 ps).

Design rules after the tree (cluster-cts-7): the repair found 356 pins over
the slew limit and 9 over the capacitance limit with its 20% margin, and
inserted 604 buffers; none was left over, and setup TNS in the sign-off
view went from -110.4 to -91.6 ns. Hold moved to -25.6 ps at 18 endpoints.

Global route (cluster-grt-7, run alone from the flow's ``do-5_1_grt``, so
that no stamp was written): no overflow after the ten passes, 2.02 m of wire.
The flow's report on global route parasitics reads -87.8 ps and -14.3 ns,
against -287.7 ps and -26.9 ns at the same point of cluster-route-4. Its
slews are over the limit again on long nets (up to 548 ps), which no repair
at global route mended: that repair is now on (``flow/spa_cluster/route.mk``).
