# The tile after its functional ECO (eco/), judged against the patched RTL.
include = ["signoff/spa_tile.limits.toml", "signoff/spa_tile.common.toml"]
design = "build/eco/designs/spa_tile.json"
patience = 4

[files]
synth = "build/spa_tile/results/asap7/spa_tile/functional_eco/1_2_yosys.v"
odb = "build/spa_tile/results/asap7/spa_tile/functional_eco/6_final.odb"
gds = "build/spa_tile/results/asap7/spa_tile/functional_eco/6_final.gds"

# The ECO adds one gate ahead of state_req_write and routes its three nets.
# Nothing else may change.
[frozen]
start = "build/spa_tile/results/asap7/spa_tile/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the signed-off tile, so that the top keeps its abstract"

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_moved"
max = 0
