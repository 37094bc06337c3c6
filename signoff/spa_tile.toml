include = ["signoff/spa_tile.limits.toml", "signoff/spa_tile.common.toml"]
design = "designs/spa_tile.json"
patience = 4

[files]
synth = "build/spa_tile/results/asap7/spa_tile/base/1_2_yosys.v"
odb = "build/spa_tile/results/asap7/spa_tile/eco/6_final.odb"
gds = "build/spa_tile/results/asap7/spa_tile/eco/6_final.gds"
