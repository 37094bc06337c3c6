include = "signoff/spa_tile.limits.toml"
design = "designs/spa_tile.json"
patience = 4

[files]
synth = "build/spa_tile/results/asap7/spa_tile/base/1_2_yosys.v"
odb = "build/spa_tile/results/asap7/spa_tile/base/6_final.odb"
gds = "build/spa_tile/results/asap7/spa_tile/base/6_final.gds"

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
