include = ["signoff/rdm_chip.limits.toml", "signoff/rdm_chip_common.toml"]
design = "design.json"
# Every tool's time-out at 16 times its default, for the chip's size
patience = 16

# The database to judge; -D stage=3_place looks at the placed design
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/rdm_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rdm_chip/base/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/rdm_chip/base/6_final_filled.gds"

# Virus power over the whole run at the typical corner, 15% below the
# 42.99 mW of run r29 (release 1.4)
[[goal]]
figure = "power_mw"
max = 36.5
