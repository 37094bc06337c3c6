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

[[mode]]
name = "func"
sdc = ["constraints/spa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spa_tile.shift.sdc"]

# Tile port budgets from the plan; they follow the top's paths to and from
# each port register, and hold in both modes.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "instr_word*"
input_ns = [0.196, 0.450]

[[timing.port]]
name = "instr_run"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "spill_out_*"
output_ns = [0.0, 0.850]

[[timing.port]]
name = "spill_in_*"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "state_req_*"
output_ns = [0.0, 0.800]

[[timing.port]]
name = "state_rsp_*"
input_ns = [0.0, 0.700]

[[timing.port]]
name = "write_collision"
output_ns = [0.0, 0.800]

# Scan ports: in shift mode the chains run at 100 MHz from the top's scan pins.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.800]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties scan_out to 0"

# Reserved bits of the instruction word: bit 29 of each slice field and bit
# 31 of the tile field.
[[allow]]
what = "unread_input"
names = ["instr_word[29]", "instr_word[59]", "instr_word[89]", "instr_word[119]", "instr_word[149]", "instr_word[179]", "instr_word[209]", "instr_word[239]", "instr_word[271]", "instr_word[301]", "instr_word[331]", "instr_word[361]", "instr_word[391]", "instr_word[421]", "instr_word[451]", "instr_word[481]", "instr_word[511]"]
reason = "reserved instruction bits, written as 0 by the compiler and ignored by the tile"
