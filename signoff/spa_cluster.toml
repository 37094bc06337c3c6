# The supply points under each bump pad follow the outline (scripts/bumps.py).
include = ["signoff/spa_cluster.limits.toml", "signoff/spa_cluster.power_sources.toml"]
design = "designs/spa_cluster.json"
patience = 8

# Power is read over the workload's steady window, which the bench prints.
# The idle check swaps in the idle run and its window (-D power_run=...).
[vars]
power_run = "+test=workload"
power_from = "steady_start_ns"
power_to = "steady_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
# The plan counts 5 mW for each 256x256 SRAM and 2 mW for each 256x64 SRAM.
# Their Liberty already gives about 2.5 mW and 2.6 mW in the workload, so only
# the 256x256 macros get an added figure (scripts/sram_power.py).
macro_mw.fakeram7_256x256 = 2.535

[files]
synth = "build/spa_cluster/results/asap7/spa_cluster/base/1_2_yosys.v"
odb = "build/spa_cluster/results/asap7/spa_cluster/eco/6_final.odb"
gds = "build/spa_cluster/results/asap7/spa_cluster/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spa_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spa_cluster.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "spa_tile"
lef = "build/spa_cluster/views/spa_tile.lef"
gds = "build/spa_tile/results/asap7/spa_tile/functional_eco/6_final.gds"
lib = { slow = "build/spa_cluster/views/spa_tile_slow.lib", typical = "build/spa_cluster/views/spa_tile_typical.lib", fast = "build/spa_cluster/views/spa_tile_fast.lib" }

[[timing.port]]
name = "sched_start"
input_ns = [0.0, 0.560]

# The shift mode keeps the functional budgets of the data ports, so that no
# port is left open while the chains shift.
[[timing.port]]
name = "link_in_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "link_out_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "spill_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized in its own domain and in the other"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_flush.core_state", "u_link.u_flush.link_state", "u_link.u_input_fifo.read_pointer_gray", "u_link.u_input_fifo.write_pointer_gray", "u_link.u_output_fifo.read_pointer_gray", "u_link.u_output_fifo.write_pointer_gray", "u_link.u_input_fifo.read_pointer[3]", "u_link.u_input_fifo.write_pointer[3]", "u_link.u_output_fifo.read_pointer[3]", "u_link.u_output_fifo.write_pointer[3]"]
reason = "flush handshake states and the link FIFOs' Gray pointers, each into a two-stage synchronizer; synthesis merged each pointer's top bit with the Gray code's equal top bit"

[[crossing]]
scheme = "reset"
from = ["u_link.u_link_reset.stage[3]"]
reason = "the synchronized link reset, taken into the core domain's flush logic through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_output_fifo.g_entry[*].word", "u_link.u_input_fifo.g_entry[*].word"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written, after the flush handshake that clears both pointers at every reset, power-up included"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties the top's scan_out bits to 0"
