ECO of the rebuilt top, and routed wires rewritten by extraction
================================================================

The top rebuilt from synthesis on the host link fix (cluster-route-8, RTL
of 2551227) was taken through the ECO stage (cluster-eco-5, flow of
5da3126) and judged by sign-off group by group on its final netlist, each
group with its own ``--out`` and ``--record``.

Minimum-area patches lost in extraction
---------------------------------------

Sign-off's routing check on cluster-eco-4 found 1,334 M2 minimum-area
markers on the clock nets that the ECO's last route holds, and the router
had reported none. The ECO's clock, slew and hold steps each load the
routed database, extract its parasitics with OpenRCX, edit it and write it
again. We compared the wires of the routed top with those of the clock
step's database net by net. 1,621 of the 1,771 clock nets differed, although
the clock step changes only 645 nets: their wires were split at every
junction and had lost the router's patches (the rectangles that a wire
carries besides its paths). Reading and writing the routed top changed no
wire, while extracting it changed 1,575 clock nets in the same way, so the
extraction itself rewrites the wires.

The signal nets are routed again by the ECO's last route and get new
patches there, but the clock nets keep their wires through it. The
extraction now runs in an OpenROAD session of its own that writes only the
SPEF (``flow/common/eco_extract.tcl``). On the new clock step's database
every clock net outside the step's list of changed nets equals the routed
top's (1,598 equal, 164 changed and 9 removed). The first ECO run of this
top was stopped in its clock route for this change and started again.
Sign-off's routing check was not run on the result, so whether the
minimum-area markers are gone is not yet shown.

The ECO stage
-------------

================================== ======================== ========================
Step                               cluster-eco-4            cluster-eco-5
================================== ======================== ========================
clock step, delay buffers          not read                 474 added, 9 taken out
clock pins given a buffer of       4 pins, one buffer       7 pins, by group of
their own                                                   20 um
faster cells for setup and slew    424                      109 (8 taken back)
slew splits                        42 nets                  49 nets
delay cells for hold (func/shift)  1,362 in all             1,430 / 6
last route, passes and markers     15, 52 (7 shorts)        15, 44 (15 shorts)
last route, time on 12 threads     about 2 h                3 h 1 min
================================== ======================== ========================

The last route went 51,024, 20,159, 19,138, 4,784, 2,236, 1,284, 925,
744, 650, 496, 192, 114, 97, 69, 44 and 44 markers. 42 of the 44 lie in
two spots of the spine among the destination registers' nets, near
(356, 206) um above tile 2 and (433, 221) um above tile 3, and one is a
short to the M6 obstruction of ``column[4].u_tile``. The clock route of the
ECO left 152 markers (119 shorts), all between the new clock wires and
held signal nets, which the last route takes again.

Sign-off on cluster-eco-5
-------------------------

::

    PASS  lock, design, bench (16 of 16), coverage, mutants (at 5da3126),
          size, equiv, structure, rtl, crossings, gatesim (24 of 24),
          parasitics, corners, constrained, sdc, exceptions, placement,
          grid, macros, power
    OPEN  slack       setup -158.6 ps at SS in func, 457 of 23,430
                      endpoints, -22.3 ns in all; hold -18.3 ps at FF in
                      func and shift, 68 endpoints
    OPEN  electrical  slew over 320 ps at 100 pins at SS (worst 451.7 ps
                      at the scan enable of u_state/read_cfg_q), 83 at TT,
                      89 at FF
    OPEN  clocks      port skew 83.0 ps at SS against 62.5 ps; clock slew
                      passes at every corner

The four-state check, the power-up check (91 of 91) and the scan
simulation (48 chains, 25,839 scan flops) pass. Flat timing (``make
metrics``) read setup -164.1 ps at SS and hold -24.2 ps at FF in func and
-21.7 ps in shift.

=============================== ================ ================
Figure                          cluster-eco-4    cluster-eco-5
=============================== ================ ================
setup, SS func                  -95.8 ps         -158.6 ps
setup endpoints missing         172              457
hold, FF                        -13.2 ps         -18.3 ps
slew pins over 320 ps, SS       71               100
clock slew, TT                  114.6 ps         passes
port skew, SS                   passes           83.0 ps
ECO route markers               52               44
flat setup / FF hold            -94.7 / -13.2 ps -164.1 / -24.2 ps
=============================== ================ ================

The misses moved. The neighbour input margin of the global route's repair
took the paths from the neighbour spill inputs from 151 misses to 22, but
367 paths from a tile's ``spill_out_tag`` to the destination register
beside another tile now miss (16 such paths, with the output registers, on
cluster-eco-4), the worst from tile 0 to the register beside tile 7. The
same data pins miss hold from the near tiles before the ECO, and its hold
step found 72 of them with no setup slack left for a delay cell. Port skew fails at the neighbour registers, which the clock step clocks 40 ps
late for setup, since their arrival now stands 83 ps after the mean of the
port registers. None of these was fixed in this work.

Power and IR
------------

The layout group (placement, macros, grid, power, ir and levels, with
``--record``) passed, and its goals check stopped only because that run
had no bench figure to judge. The static drop is the same as on
cluster-eco-4:

=============================== ================ ================
Figure                          cluster-eco-4    cluster-eco-5
=============================== ================ ================
power in the workload, TT       232.3 mW         233.7 mW
IR, top, VDD / VSS              1.11% / 1.07%    1.11% / 1.07%
IR with the tile, 1.25 x power  1.68% / 1.64%    1.68% / 1.64%
idle to sustained, cluster      5.05%            5.61%
idle to sustained, top alone    12.66%           14.25%
=============================== ================ ================

The top's own idle ratio rose with its cells (44.0 mW sustained, 6.3 mW
idle) and stands close to 15%, although the requirement is met over the
cluster. The gated share is unchanged at 97.11%.

Not run
-------

- Sign-off's routing check and the DRC deck: each takes hours on the top,
  and the route's 44 markers already fail both.
- LVS, first started beside the other groups, was stopped by the
  machine's memory at 29 GB. Run alone, it found 12 shorts, all among the
  nets of the route's markers, and passed its other six items.
- The hand-off views were not written again from this top.
