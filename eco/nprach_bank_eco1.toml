include = ["signoff/nprach_bank.limits.toml", "signoff/feeds.toml"]
name = "nprach_bank_eco1"
design = "build/eco/src/design.json"
patience = 4

[vars]
flow = "build/eco/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# A metal-only change on release 1.2.1's final layout. TopVia1 and TopMetal1
# carry only the grid, which the change leaves as it is; the grid's Metal1
# rails and Metal5 stripes share their layers with signal wires.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.3 changes release 1.2.1 on Metal1 to Metal5 and their vias alone, on its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# workload power of release 1.2, the specification's
[[goal]]
figure = "power_mw"
max = 50.0

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco/src/constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# the block is over 10,000 cells, so the deck runs as at a release (records
# r06 and r11)
[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["u_lfifo.read_gray", "u_lfifo.ready", "u_lfifo.run", "u_lfifo.write_gray"]
reason = "link FIFO Gray pointers and the run/ready handshake flags, each taken by a two-flop synchronizer"

# the ECO's flag and synchronizer are spare flip-flops, named as in the layout
[[crossing]]
scheme = "synchroniser"
from = ["spare_r05c02_flop_0"]
to = ["spare_r05c03_flop_0"]
reason = "link overrun flag, set in clk_link by a word refused at a full FIFO and taken by a two-flop synchronizer of spare flip-flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n"]
to = ["u_link_rst.first", "u_link_rst.second", "u_ptr_core_rst.first", "u_ptr_core_rst.second", "u_ptr_link_rst.first", "u_ptr_link_rst.second"]
reason = "asynchronous link reset, released through a reset synchronizer in each domain that it reaches"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_rst.first", "u_core_rst.second", "u_ptr_core_rst.first", "u_ptr_core_rst.second", "u_ptr_link_rst.first", "u_ptr_link_rst.second"]
reason = "asynchronous core reset, released through a reset synchronizer in each domain that it reaches"

[[crossing]]
scheme = "qualified"
from = ["u_lfifo.storage"]
to = ["u_lfifo.head_word"]
reason = "FIFO storage words are read only behind the synchronized write pointer"
