include = ["signoff/rdm_chip.limits.toml", "signoff/rdm_chip_common.toml"]
name = "rdm_chip-eco"
design = "$design"
# Every tool's time-out at 16 times its default, for the chip's size
patience = 16

# The functional ECO's database, flow variant eco. design=... points the
# bench at another copy of the sources (make eco-bench-frozen).
[vars]
stage = "6_final"
design = "eco/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/rdm_chip/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rdm_chip/eco/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/rdm_chip/eco/6_final_filled.gds"

# The released database keeps every cell in place, its pins, outline and
# clock tree; the ECO's gate is the only cell added
[frozen]
start = "build/flow/results/ihp-sg13g2/rdm_chip/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]

# The change is one gate and the nets whose pins it moved. The router also
# rewires some neighbours of those four nets (26 nets in all on r19's
# database), so the bound on nets routed again leaves room for that.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
