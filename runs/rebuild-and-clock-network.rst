Rebuild and clock network repairs
=================================

The build machine was replaced, and with it the build folder. Both levels
are being built again from the committed files by
``make spa_cluster-final NUM_CORES=8``, started on an empty ``build/`` at
374bf59. Each stage takes the files that are committed when it starts, so
the tile runs on the files of 374bf59 (no tile file changed since), and the
top's stages will run on the commits below. Neither level has reached the
end of that build in this record, and sign-off has not run on it.

While the tile was built, the top was taken through its clock tree in a
scratch build of its own, twice, to try the changes below before the real
top reaches them. That build took the top's floorplan and placement from
the placed tile's views and its clock tree from the tile's tree-stage views,
so its figures are trial figures: the real top takes the routed tile's
views. The trial databases are not kept.

Neighbour registers without a clock gate
----------------------------------------

After the tree of cluster-cts-6, the worst setup paths ran from the east and
west input pins to the clock gates of the eight neighbour registers at the
spine centre (-191 ps). A gate sees its clock about 100 ps before its
registers, so its enable has that much less time than the registers' data.
The gate is gone from those registers (commit 6a027ab). The bench passes 16
of 16, coverage passes, and the mutant draw is caught at 29 of 30 as before,
by ``signoff run --only lock,design,bench,coverage,mutants`` (18 minutes at
``-j 4``). The 592 registers now load every cycle, which the idle-power and
gated-share checks will count on the next final netlist.

In the first trial the gate enables were gone from the failing list, but
the neighbour registers' own data paths failed instead (560 endpoints, about
-150 ps). The spill network's paths are all of this kind, long wires on
placement parasitics, and are judged at global route, where cluster-grt-7
read -87.8 ps against -190 ps after its tree.

Clock network
-------------

The trial's tree (cluster-trial-cts-1, flow of 6a027ab) showed three faults
in the clock network that the earlier runs had also carried:

- The state SRAMs hung on the nearest leaf net whose driver was 80 to 123 um
  away. Their clock pins saw 312 and 376 ps of slew at SS and arrived 140
  to 170 ps after the target that every other branch was balanced to. Hold
  repair then met 8,556 violating endpoints, reached its buffer cap twice
  (RSZ-0060) and left -86.6 ps.
- 50 clock pins were over sign-off's 60 ps at the typical corner, the same
  count that sign-off reported on cluster-route-4: the SRAM pins at the end
  of their delay chains, which stood at the SRAM's corner, not at its pin
  (78 to 97 ps), gated branches of the state arbiter whose leaves spread
  along the spine (up to 136 ps), and one register behind a wire buffer
  that repair had put on a leaf net (258 ps).
- Delay chains were stacked at one spot. On cluster-route-4 the worst VDD
  drop sat at clock buffers in the 8 um band under the tiles, where the
  tile trunk's chains stood.

Changes (commit 9bb654d):

- Each SRAM gets a BUFx8 beside its clock pin, fed from the nearest of the
  tree's buffers that repeat its clock net. The state SRAMs then hung 2 to
  39 um from their drivers.
- An SRAM's delay pads stand at its clock pin.
- Delay chains stand in a row, 2.7 um apart.
- Clock pins over 55 ps at SS get their driver one size larger, in three
  rounds. Pins still over move to a copy of their driver, placed at their
  centre and fed from the driver's input.
- Clock nets are held from timing and design-rule repair, in the tree stage
  and, through the database, at global route.

======================================= ================ ================
Top after the tree (trial)              cts-1 (6a027ab)  cts-2 (9bb654d)
======================================= ================ ================
setup WNS, flow                         -180.8 ps        -155.9 ps
setup WNS / TNS, sign-off view          -175.2 / -119.3  -155.9 / -89.8
hold WNS, flow (SS and FF)              -86.6 ps         +15.0 ps
hold endpoints before repair            8,556            8,301
gated branches after balance            743.0-916.8 ps   730.7-886.7 ps
clock pins over 60 ps at TT             50 on 19 nets    30 on 6 nets
======================================= ================ ================

The copies of long-net drivers came after cts-2 and were tried on its
database alone: 52 pins moved to 14 copies, and one pin stayed over 55 ps at
SS (55.05 ps). Hold there read -16.9 ps, because the copies moved arrivals
after the hold repair; in the flow the copies come before it.

Still open after cts-2:

- Setup, all in the spill network on placement parasitics: a neighbour
  register to tile 0's ``spill_in_valid`` (-155.9 ps), the host register
  (-142 ps), the neighbour registers' data (-124 ps), and the far
  destination registers.
- Two registers of the tile reset pipe (``u_core_reset/tile_rst_n[0]`` and
  ``[1]``) sit on a leaf clocked at 920 ps, 177 ps after the target, which
  padding cannot move.
- The host register was guided to the spine centre for one commit and then
  left unguided again (05c9adb): the trial's global route had its last
  overflow there (one gcell after ten passes), and unguided it sat within
  86 um of the centre.

Macro input slew
----------------

The worst path of cts-2 ran from a destination register through the spill
merge gate to tile 0's ``spill_in_valid``::

    u_spill/destination[0].u_register/valid/QN      867.0
    u_spill/_2305_/Y (OR2x6, at 411.7, 217.4 um)   1124.7   slew 59.6
    column[0].u_tile/spill_in_valid (36.1, 196.4)  1467.3   slew 1034.1
    required 1311.4                                         slack -155.9

The merge gate sat at the spine centre, beside the neighbour registers, and
drove 375 um of wire to the tile's pin unbuffered. The tile's timing model
sets no slew limit on its inputs, so repair saw no fault at that pin. With
the kit's 320 ps set on the whole design, the repair on the cts-2 database
found 26 such nets, buffered them (52 buffers), and the path read -63.3 ps.
The tree stage now sets that limit (commit 9b3a29e), and the stage's SDC
carries it to global route. Sign-off reads the committed SDC, which does
not set it.

Global route
------------

Both trial databases were routed globally with repair at global route on,
and both were stopped before the repair began. Each left one gcell over
after its ten passes, at the same spot (476.5, 217.2 um, at the foot of the
neighbour registers' region, capacity 17 and usage 18), from about 10,000
after five passes. The router then went into its 3D maze stage
(``FastRouteCore::mazeRouteMSMDOrder3D`` in a stack read with gdb), where
the first run sat for 50 minutes and the second for 25 before each was
stopped. cluster-grt-7 had ended its passes with no overflow and never
reached that stage.

Two more faults would have met the real top there. The flow's incremental
routes after repair run without ``-allow_congestion``, so any overflow left
by the first route stops the stage (GRT-0116); and the route stage was not
yet run with repair on. Changes (commit 3e1fa4f): up to 30 passes, which
stop at the first without overflow, and the incremental routes get the same
allowance as the first.

The tile's route was still in detailed routing (its second pass, about
22,000 markers) when the top was started from the tile's tree-stage views
with ``make spa_cluster-place TILE_VIEW_STAGE=cts``. The tile's abstract
covers every layer of the block and its pins are fixed from the floorplan,
so it is expected to equal the routed tile's, in which case the running
build keeps that synthesis, floorplan and placement and builds the top's
tree with the routed tile's timing models.

That placement (cluster-place-12) ended at -101.4 ps and -19.7 ns in the
flow's own report, with ideal clocks, against -3.5 ps for cluster-place-11.
The repair's worst endpoints were the host register's data. The tile's
tree-stage model gives ``spill_out_valid`` 552 to 556 ps after the tile's
clock pin; the routed tile's model, which placement-11 used, has not been
written yet in this build, so the two are not compared here. The top's
tree was then started on a copy of this placement, with the committed
flow.

The tree on a copy of cluster-place-12 (cluster-trial-cts-3, flow of
9b3a29e, the tile's tree-stage views) ran every new step: the state SRAMs'
buffers hung 51 to 110 um from their tree buffers, 177 gated branches came
within 653 to 757 ps against a target of 665.8 ps, and the slew repair took
133 clock pins over 55 ps at SS to 80 by resizing and then moved those 80
to 17 driver copies. After repair the flow read setup -180.1 ps, worst at
the host register's data, and hold +9.6 ps, with no clock pin over 55 ps at
SS.

In cluster-place-12 the host register's 64 data flops sat in the 8 um band
under tile 4 (y 116 to 120 um), toward the link that reads them, while its
select stayed in the spine. A trial placement with the whole host register
guided into the spine above tile 4, east of the neighbour registers, was
read with ``flow/spa_cluster/timing.tcl`` (SS, ideal clocks, placement
parasitics) against cluster-place-12:

============================= ===================== =====================
Failing endpoints             cluster-place-12      host guided (trial)
============================= ===================== =====================
WNS / TNS                     -101.4 ps / -17.7 ns  -75.5 ps / -34.0 ns
host register                 59                    0
destination registers         98                    314
neighbour registers           516                   520
east / west outputs           22 / 41               73 / 36
============================= ===================== =====================

The host's paths closed, but its select then stood in the spine where the
row's east-west spill buses pass, and the destination registers lost more
than the host gained. The guide was not kept.

Not run or not measured here: the IR effect of the spread chains (the IR
check runs on a routed top only), the top's route, sign-off of either level
on this build, and the project's checks on the final netlists.
