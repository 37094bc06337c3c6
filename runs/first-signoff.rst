First sign-off runs
===================

The tile was streamed to GDS and judged by ``signoff run`` on every group,
then repaired by an ECO on its routed database. The top was placed again with
its channels cleared and a clock trunk of its own for the tiles. Figures are
sign-off's own unless a line says that they are the flow's.

Tile, first verdict
-------------------

The routed tile of the second route (commit bda018d, GDS streamed in the
final stage from da91978 on) failed four groups::

    FAIL  structure    17 unread inputs not listed: instr_word[119], ...
    FAIL  electrical   slew/func/SS: 8 pins over; worst u_crossbar/_8060_/A1 0.3233 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.029384 ns, core_rst_n to write_collision$_SDFF_PN0_/D;
                       10 of 4968 endpoints miss
    FAIL  gatesim      0 of 12: BENCH FAIL at 1.970 ns: link_out beat 0 is ffffffffffffffff

The unread inputs are the 17 reserved bits of the instruction word, now
listed under ``[[allow]]``. The gate-level runs that start every flop at one
failed in the cluster's RTL, not in the tile: the host model took the link
output register's power-up value as a beat while ``link_rst_n`` was low,
before the first ``link_clk`` edge. The host's own link logic is reset with
the cluster's, so the bench now takes no beat during a link reset
(``doc/verification.rst``). With that, all twelve gate-level runs pass.

Flow timing against sign-off
----------------------------

An ECO session that extracted the routed tile and timed it at once read
+311 ps at the endpoint where sign-off read -29 ps. Its cells were timed with
pin loads only: the extracted parasitics reach the timer only through a SPEF
read for each corner. With ``write_spef`` and ``read_spef -corner`` for both
corners, the flow read -51.4 ps there and hold +12.7 ps, against sign-off's
-29.4 ps and +12.7 ps.

Tile ECO
--------

The ECO is its own stage (``flow/common/eco.tcl``, variant ``eco``), so that
the routed database stays as the flow left it. Three versions were run:

- Repair with new cells and routing of the changed nets. The detailed router
  took up every net from the fresh global guides (523,065 markers at 30% of
  its first pass) and crashed in its connectivity check.
- Threshold swaps only, in the session. The global router's callback crashed
  on the first swap (``addDirtyNet``) until it was started in incremental
  mode, and then it dropped the wires of every net on a swapped cell:
  sign-off found 181 open nets. The repair also sized four cells up.
- Threshold swaps found in the session, sized cells put back to their own
  size, and the list applied to the routed database by
  ``scripts/eco_apply.py``, which keeps every wire. Swaps that leave a hold
  check under 5 ps are taken back (none were).

========================== ================= =================
Tile, sign-off             Before the ECO    After the ECO
========================== ================= =================
setup WNS, SS              -29.4 ps          +3.9 ps
hold WNS                   +12.7 ps          +12.7 ps
slew over 0.32 ns          8 pins            none
cells swapped              ..                61 for setup, 3 for slew
checks failed              4                 1 (record)
========================== ================= =================

Every other group passed on the ECO database: lvs, drc, routing, grid, ir,
power, equiv, clocks, crossings, bench, gatesim, coverage and mutants. The
one failure left was ``record``, which asks for a recorded run, so the run
was repeated with ``--record``.
