Tailwind-SPA release 1.0 notes
==============================

Release 1.0 hands the Tailwind-SPA cluster to chip integration as one hard
macro: eight tiles and the top, with its 20 SRAMs, in a 975.024 x
487.620 um outline. These are the notes for that release, drafted ahead of
it. Release 1.0 has not been made, and no run has yet met every target at
both levels. The release will be built from the committed files by one whole
``make signoff`` run, judged by ``signoff run signoff/spa_cluster.toml
--release``, and these notes will then take that run's figures.

Hand-off views
--------------

``make spa_cluster-handoff`` builds the top through routing and writes the
views into ``build/spa_cluster/handoff/``. ``make spa_cluster-handoff-run
HANDOFF_SOURCE=DIR`` writes them from the ``6_final`` files in DIR without
building first. Each timing model is written in an OpenROAD session of its
own, because with several corners loaded the fast model took the slow
corner's clock-to-output.

=================== ===================================== ==========================================
View                File                                  Made from
=================== ===================================== ==========================================
GDS                 ``spa_cluster.gds``                   ``6_final.gds`` of the top, with the tile's
                                                          own layout merged in (the fakerams have
                                                          none)
LEF abstract        ``spa_cluster.lef``                   ``6_final.odb``, every used layer blocked
                                                          over the outline
Liberty             ``spa_cluster_slow.lib`` (SS),        ``6_final.odb`` and ``6_final.spef``, with
                    ``spa_cluster_typical.lib`` (TT),     the tile's model and the kit's cells at
                    ``spa_cluster_fast.lib`` (FF)         each corner, and the typical fakeram
                                                          Liberty at all three
netlist             ``spa_cluster.v``                     ``6_final.v``
SPEF                ``spa_cluster.spef``                  ``6_final.spef``
SDC, functional     ``spa_cluster.func.sdc``              ``constraints/spa_cluster.func.sdc``
SDC, scan shift     ``spa_cluster.shift.sdc``             ``constraints/spa_cluster.shift.sdc``
SDC, timing models  ``spa_cluster.model.sdc``             the functional SDC without its driving
                                                          cell, which the model would add to every
                                                          arc
=================== ===================================== ==========================================

The hand-off target also copies the IR and power reports into ``ir/`` and
``power/`` of the hand-off folder: the IR maps and their report at both
levels, the ``report.json`` of each sign-off and power run, and the cluster's
idle and SRAM power reports, which count the tiles too. The activity of each
workload goes into ``workload/``, and ``workload.txt`` names the bench run
behind each report, with its plusargs, window, power and activity file. The
tools' logs are not copied. The target fails when any of these is missing.
They are copied from these files of the same build:

=============================== ================================================================
Report                          File
=============================== ================================================================
power and IR, sign-off's runs   ``build/signoff/spa_cluster/`` and ``build/signoff/spa_tile/``
                                (``report.json`` and each tool's log)
IR maps of both rails           ``build/spa_cluster/checks/ir_maps.rpt``, ``ir_VDD.png`` and
                                ``ir_VSS.png`` (both levels at 1.25 times the power), and the
                                tile's under ``build/spa_tile/checks/``
sustained and idle power        ``build/spa_cluster/checks/power_sustained/``, ``power_idle/``
                                and ``idle_power.rpt``, and the same for the tile
SRAM power per macro            ``build/spa_cluster/checks/sram_power.rpt``
=============================== ================================================================

The workloads are runs of the self-checking bench (``tb/spa_cluster_tb.sv``).
Sustained power comes from ``+test=workload``, the power virus in
``tests/cases/workload.stim.hex``, over the steady window that the bench
prints. Idle power comes from ``+test=idle``, with every tile halted
awaiting the host.

Known limits
------------

The figures below are from the latest routed top, cluster-eco-7 (the top
built again from synthesis on the host link fix, cluster-route-8, through
its ECO stage at b17b206), which is not signed off.

- Setup misses by 75.6 ps at SS (193 endpoints, -2.98 ns in all; the worst
  at a clock gate's enable in the state arbiter, 114 from tile 0 to the
  destination registers of 0, 6 and 7). Hold passes at SS and TT and misses
  by 10.2 ps at FF at 28 endpoints.
- 104 pins are over the 320 ps slew limit at SS, most of them scan-enable
  pins. Port-register skew is 86.7 ps at SS against 62.5 ps, at the
  neighbour registers. Clock slew is within its limit.
- Static IR drop passes at the top (VDD 1.12%, VSS 1.07%), and with the
  tile's drop at 1.25 times the power reads 1.68% and 1.64% against 3%.
- The ECO's route left 120 markers (20 shorts), 113 of them at one spot of
  the spine, so routing and DRC fail on this top. LVS finds 17 shorts,
  and the five that it names lie at that spot. Sign-off's routing check
  and DRC deck were not run on it.
- Flat timing across both levels misses by 75.6 ps for setup at SS and by
  26.9 ps for hold at FF.
- The SRAM views are typical only, so SRAM timing carries 10% derates and
  SRAM power is an estimate. The 256x64 macros draw 2.59 to 2.67 mW from
  their Liberty alone, over the plan's 2 mW, and are counted at that figure.
- The SDCs read ``/opt/signoff/sdc.tcl`` to count port budgets from the mean
  clock arrival, so they do not read in a tool set without that file.
- The bench's other weaknesses are listed in the verification note
  (Verification, section "Known weaknesses").
- ``make signoff`` has not yet been run whole from a clean checkout. The
  hand-off views were last written from cluster-eco-4 and read back with
  ``make spa_cluster-handoff-check``.
