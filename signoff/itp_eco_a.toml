include = ["signoff/itp.limits.toml", "signoff/itp.common.toml"]
design = "build/src/eco_a/design.json"

# The patched RTL resynthesized for equiv, and the database of the ECO script
[files]
synth = "build/eco_synth/eco_a/results/asap7/itp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/itp/eco_a/6_final.odb"
gds = "build/flow/results/asap7/itp/eco_a/6_final.gds"

[frozen]
start = "build/flow/results/asap7/itp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_update.preference_q*",
  "u_update.work_record_q[366]*",
  "u_select.l4_ovf_replaced*",
  "u_select.l5_overflow_pick*",
  "u_select.l5_record[366]*",
  "u_result.predict_meta[31]*",
  "u_checkpoints.g_entry*.g_live.ovf_replaced_q*",
]
reason = "ECO A adds 25 flip-flops (the preference counter, the replaced-candidate bit of the record and of each checkpoint entry, the overflow pick, and main_hit split from the provider bit), each on an existing leaf of its clock-gate group"

# The netlist change may add or move at most 400 cells
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400
