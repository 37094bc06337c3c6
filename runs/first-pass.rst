First pass to GDS
=================

Both levels were taken from the twelve-entry RTL through scan, clock tree
and routing. This record keeps what each stage showed and what was changed
because of it. Figures are at SS with 5% OCV and the setup uncertainty unless
a line says otherwise.

Twelve state entries
--------------------

The tile now runs at ``STATE_ENTRIES`` = 12, which the case generator and the
model follow. Synthesis gives 27,767 cells without buffers and ties (2,377
flops, 214 clock gates, 3,565 um2), against the plan's 26,000. The tile's
die came out 110.16 x 74.25 um and the top's 975.0 x 487.6 um. The top has
30,405 cells without buffers and ties, against the plan's 17,000.

Tile clock tree and hold
------------------------

The tree builder balanced the root gates by putting five delay buffers ahead
of the fetch gate, so the instruction register is clocked at 410 ps while the
state-file entries, behind two gate levels, are clocked at 300 ps. Setup
repair closed after the tree (+0.57 ps), but hold repair stalled on scan
inputs that cross from the state file into the instruction register::

    slice_instr[457]$_DFF_P_/SI   required 421.3   arrival 355.9   slack -65.4
    ...
    final |  0 | 101 | 0 | +0.2% | -38.648 | -1175.381 | slice_instr[457]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair gives each endpoint one buffer and does not add a second, and the
platform bars the kit's delay cells (``HB*xp67``). The clock tree hook now
repairs setup first, then hold with the RVT delay cells allowed, and a last
pass puts a further delay cell in front of each scan input still under the
15 ps margin. The hold repair stops at its buffer cap with RSZ-0060, an
error that ended the stage in the first run, so it is now caught.

======================== =============== =================
Tile after the tree      Before          After
======================== =============== =================
setup WNS                -59.7 ps        +0.13 ps
hold WNS (margin 15 ps)  -65.4 ps        +15.0 ps
delay cells added        ..              about 1,000 and 482 scan inputs
======================== =============== =================

The spread of the tree (410 against 300 ps) stays, and sign-off's clock
check holds port registers to 5% of the period from the mean arrival.

Neighbour path
--------------

With the neighbour inputs feeding the destination registers beside the
tiles, the second top placement missed by 237 ps from ``spill_west_in_tag``
to the register above tile 7, and the clock tree took that to -361 ps at the
register's clock gate. The path crosses about 950 um, and the tag decode
selects all 71 bits of the register::

    spill_west_in_tag[7] (in)                     561.9
    u_spill/_230_/Y (AND3x4)                      626.0
    ... six buffers along the spine ...          1305.2
    u_spill/destination[7].u_register/data[28]/D 1424.0   required 1187.0   slack -237.0

The neighbour inputs now go to a neighbour register for each tile at the
spine centre, merged into ``spill_in`` after the registers (design review
R-5 and S-1 to S-6). A hierarchical netlist keeps each destination's full
11-source select, so the destination module now takes its number of sources
as a parameter. At placement the worst path became -46 ps at a neighbour
register's clock gate, whose enable now opens on any neighbour valid ahead
of the tag decode, and then -20.6 ps.

Clock tree at the top
---------------------

Taken from the placed tile's views, the top's register tree had about 700 ps
of insertion: the tree builder put nine delay buffers ahead of it to match
the tiles' macro tree, and the register tree itself is about 400 ps deep over
the 975 um row. Every clock gate then sees its clock 100 to 200 ps ahead of
its registers, and the worst paths after the tree are gate enables::

    u_sequencer/u_gate_count/u_icg/ENA              -358.4
    u_spill/destination[0].u_neighbour/u_gate/u_icg/ENA  -228.5
    u_link/u_packer/u_bank_gate/u_icg/ENA           -212.8
    column[0].u_instr/u_gate_port/u_icg/ENA         -161.7

These are before timing repair.

The tile's views for the top were taken from its clock tree database,
because its routing was not done. Their clock tree path is 282 to 421 ps at
SS. With them the top's tree gave setup -194 ps (TNS -86.4 ns) and, after
the hold repair reached its cap and the scan-input pass, hold -63.7 ps, at
the gate enables above and at functional hold endpoints that the repair did
not reach.

The next step at the top is the clock structure: a register tree that
starts near the root and shallower trees under the gates, or gates cloned
next to their registers, so that a gate's clock does not lead its registers
by 100 ps or more.

Routing
-------

The tile's first global route had no overflow (M2 45% and M3 53% used) and
setup and hold were repaired at that stage (+0.02 ps, hold +15.0 ps). The
detailed router then took 18 to 28 minutes a pass and was stopped during
its third pass::

    [INFO DRT-0199]   Number of violations = 24959.
    [INFO DRT-0199]   Number of violations = 7532.
    [INFO DRT-0199]   Number of violations = 6786.
    Viol/Layer   M2    M3    M4
    eolKeepOut   3306  382   233
    EOL          678   124   56
    Short        429   232   52

Most of what is left are end-of-line keep-outs on M2. The second route keeps
M2 and M3 freer in global routing (adjustments 0.55 and 0.40). Holding the
clock nets to M5 and M6 with the tree's double spacing, as the plan has it,
overflowed beside the flops, and the router dropped the spacing rule of one
clock net after another, starting its passes again each time, so clocks
take M2 to M6 at both levels. With M2 and M3 freer, 30 passes left an
overflow of 2 on M5, and global routing now leaves that to the detailed
router. The freer layers cost timing: setup at global route read -173 ps
before repair, against -57 ps with the platform's adjustments.

After repair the second route stood at -18.2 ps (one endpoint, TNS
-0.018 ns) and hold at +15.1 ps. Its detailed route was hardly better::

    [INFO DRT-0199]   Number of violations = 21943.
    Viol/Layer   M2    M3    M4
    eolKeepOut   9603  562   618
    EOL          1398  175   124
    Short        919   419   239

So the M2 keep-outs come from pin access in the rows, not from the global
route's use of M2, and freeing M2 there only cost timing. The next route
spreads the cells instead (cell padding for detailed placement, and the
placement density), and goes back to the platform's layer adjustments.

The second route did converge, later than the record above expected::

    pass      0       1      2     3    4   5   6   7
    markers   21943   5599   4993  382  54  8   8   0

The final stage wrote the database, netlist and SPEF (6_final.*), but no
GDS: the flow's final stage here stops at its report, and the GDS step was
not run. ``signoff run`` has not been run on it. Power and IR of this tile
were measured once with sign-off's power and ir checks from scratch copies
of the configuration, which set the workload's steady window (these lines
are not yet in signoff/): standard-cell power 12.30 mW sustained and
0.214 mW idle (1.74%), static drop 0.228% on VDD and 0.248% on VSS against
the tile's 0.4%.

The top's first global route overflowed for over an hour, all of it in the
10 um channel between tiles 3 and 4 (x 460 to 520 um, y 120 to 200 um),
where the placer had put configuration and link cells that join the link at
the south centre to the spine. With ten passes and the overflow left to the
detailed router, global routing ended after 627 s with 5,921 overflows::

    Layer   Usage (%)   Max H / Max V / Total Overflow
    M2      9.87%        5 /  1 /  648
    M3      5.54%        1 /  7 / 3189
    M5      3.88%        1 /  7 /  963
    M7      1.54%        0 /  3 /  633

Two placements tried to clear the channel: placement blockages over the
channels between tiles, first hard and then soft, and a region of its own
at the spine centre for the configuration engine. Global placement diverged
in both (GPL-0305), with the link's region at an overflow of 3.7, so the
floorplan went back to the guides of the placed run. The link's region
between the SRAM pairs of columns 3 and 4 holds about 5,400 cells, and
giving it room away from the channel is the next change. The top was not
routed in this pass.
