Integration notes
=================

These notes are for the chip team that places twelve clusters and connects
them to the host. The ports, packets and rules are specified in the
interface note (Tailwind-SPA interface). The hand-off views (GDS, LEF,
Liberty, netlist, SPEF and SDC) are not produced yet.

Connections
-----------

- ``core_clk`` (800 MHz) and ``link_clk`` (625 MHz) enter at the south
  centre. The two are asynchronous.
- ``sched_start`` must reach all twelve clusters in the same ``core_clk``
  cycle. Every start, halt and single step of a schedule waits for it, which
  keeps the clusters in lockstep.
- ``spill_east_out_*`` of one cluster connects to ``spill_west_in_*`` of its
  east neighbour, and ``spill_west_out_*`` to the west neighbour's
  ``spill_east_in_*``, with the readies crossed the same way. The chip gets
  560 ps of the 1.25 ns cycle between the clusters, counted from the mean
  clock arrival at the port registers. The neighbour inputs are not
  registered at the pin.
- The link ports have 640 ps of the 1.6 ns cycle on the chip side.
- ``scan_in`` and ``scan_out`` are 48 chains. Chain 47 is on ``link_clk``,
  the rest on ``core_clk``.
- Supply comes from VDD and VSS bumps on a 50 um pitch, offset by 25 um,
  landing on M9 over 16 um pads. M8 and M9 carry power only, and signals use
  M1 to M7.

Host rules
----------

- While a schedule runs, send an access packet only when the status register
  shows ``access_pending`` at 0, and a STATUS_READ only after the previous
  STATUS packet has arrived.
- Hold ``link_out_ready`` high while a schedule runs, and send at most
  4 + n/3 vectors to the host in any n consecutive steps. Vectors beyond that
  may be dropped, with ``vector_drop`` set.
- After a reset of either domain, read ``core_reset_seen`` and
  ``link_reset_seen`` and restart from a packet boundary.
