include = ["signoff/rdm_chip.limits.toml", "signoff/rdm_chip_common.toml"]
name = "rdm_chip-window"
design = "design.json"
# Every tool's time-out at 16 times its default, for the chip's size
patience = 16

# The released database's power and drop over the virus run's search window
# alone (120 to 240 us), where its toggle rate is flat and highest. Run with
# --only power,ir (make ir-window).
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/rdm_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rdm_chip/base/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/rdm_chip/base/6_final_filled.gds"

[power]
from_ns = 120000
to_ns = 240000
