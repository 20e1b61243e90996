include = ["signoff/itp.limits.toml", "signoff/itp.common.toml"]
design = "build/src/eco_b/design.json"

# The patched RTL resynthesized for equiv, and the database of the ECO script
[files]
synth = "build/eco_synth/eco_b/results/asap7/itp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/itp/eco_b/6_final.odb"
gds = "build/flow/results/asap7/itp/eco_b/6_final.gds"

[frozen]
start = "build/flow/results/asap7/itp/eco_a/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO B adds no flip-flop, so the clock tree stays exactly as ECO A left it"

# The netlist change may add or move at most 400 cells
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400
