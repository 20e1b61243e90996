include = ["signoff/itp.limits.toml", "signoff/itp.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/itp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/itp/base/6_final.odb"
gds = "build/flow/results/asap7/itp/base/6_final.gds"
