Tile functional ECO
===================

The four-state check of the cluster RTL (``make spa_cluster-xcheck``) failed
on every tile's ``state_req_write``. The request gate opens during reset, as
every gate does so that synchronous resets reach gated flops, and the flag
then loads bit 13 of a tile field that nothing has read. With the SRAM
models driving unknown data while idle, the flag stayed unknown after reset.
No cluster port went unknown, because ``state_req_valid`` is reset and the
arbiter only reads the flag with it.

The fix is a synchronous reset on the flag, given as a patch
(``eco/spa_tile_state_request_reset.patch``) to the frozen RTL. A rebuild of
the tile takes about six and a half hours on eight cores (tree 58 min,
global route 2 h 6 min, detailed route 2 h 51 min in tile-route-3), so the
change went into the routed tile as a scripted functional ECO instead. The
frozen RTL still builds the tile through its timing ECO, and the new stage
``functional_eco`` takes it from there:

- ``make eco-rtl`` copies the RTL to ``build/eco`` and applies the patches.
  The cluster's design file and the four-state check name the patched tile.
- The patched RTL is synthesized on its own (``functional_eco/1_2_yosys.v``),
  as the reference of the equivalence check.
- ``flow/spa_tile/functional_eco.tcl`` puts an AND2 ahead of the flop, fed by
  the old data net and by the reset copy that already resets
  ``state_req_valid``. Synthesis of the patched RTL makes the same gate. The
  gate is legalized beside the flop with every other cell locked.
- The detailed router takes up every regular net again, even a routed one:
  a first attempt spent 35 minutes in its first pass over the whole tile and
  was stopped. So ``scripts/eco_hold_routes.py`` makes every net but the
  three changed ones special, with its wire's shapes as special wires, and
  the route script detaches the held nets' own wires for the run, since the
  router destroys a special net's wire when it writes back. The router then
  routed the three nets in under three minutes. Every other net's wire is
  the timing ECO's, by wire length net by net; the 17 reserved instruction
  bits, which have no load, now hold empty wires.

Misses on the way
-----------------

- The router crashed at its end in ``dbITerm::setAccessPoint`` over the
  access points stored by the first detailed route; clearing them before the
  run fixed it. With ``-no_pin_access`` it stopped on an assertion instead.
- Regular nets with their wire kept and their guides removed were checked
  by the router, which read 449 violations a third into its first pass.
  That way was dropped.
- The first ECO routed the reset net on M4. Sign-off's routing check then
  failed on one corner spacing (``Corner_Spacing/M4`` between
  ``net1330`` and ``g_slice[9].u_slice/_0578_`` at 63.548, 21.636 um), which
  the router had not reported against the held wire. The changed nets are
  now kept to M2 and M3, where they took 39 um and 57 um. The reset net
  grew from 80.6 um to 95.7 um, and the data net shrank from 1.1 um to
  0.7 um.

Results
-------

``signoff run signoff/spa_tile_eco.toml -j 3 --record`` judges the ECO with
the tile's locked limits, a ``[frozen]`` table against the timing ECO's
database (ports, pins, pin order, outline, clock tree, placement) and goals
of at most one added cell and no moved cell. The third ECO
(tile-functional-eco-3) gave SIGNOFF PASS in every group (28 passed, the
rest not applicable), and its figures are in ``runs/signoff.csv`` under
``spa_tile_eco``.

============================ ================ =======================
Figure                       tile-eco-2       tile-functional-eco-3
============================ ================ =======================
four-state check             fails            passes
sign-off                     SIGNOFF PASS     SIGNOFF PASS
setup, SS (ps)               +3.9             +3.9
hold (ps)                    +12.7            +12.7
port skew, SS (ps)           61.8             61.8
static IR, worst rail        0.248%           0.248%
cells added / moved          none             1 / 0
nets routed again            none             3
cells after synthesis        30,401           30,524 (patched RTL)
============================ ================ =======================

The first ECO (tile-functional-eco-1) passed every group but routing, with
the same slack. The second failed routing and DRC on the stubs that the
router gave the reserved instruction inputs (8 shorts on M4 at the south
edge), which had no wire and so were not held; the third holds every
signal net but the changed ones.

The patched RTL synthesizes to 123 more cells than the frozen RTL (30,524
against 30,401). Only the equivalence check reads that netlist; the layout
keeps the frozen synthesis and adds one gate. Why synthesis grew by more
than one gate was not looked into.
