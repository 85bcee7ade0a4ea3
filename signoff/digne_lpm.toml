include = "signoff/digne_lpm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/digne_lpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/digne_lpm_shift.sdc"]

# MACROS
# The kit's model ORs writes into the old word; ours replaces it.
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39_model.v"]
