include = ["signoff/nprach_bank.limits.toml", "signoff/feeds.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# workload power of release 1.2, the specification's (a fifth below 1.1's 62.1 mW)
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# the block is over 10,000 cells, so the deck runs as at a release: the
# extra rules took 4 h 16 min on one core for release 1.0 and 114 min in six
# parts for release 1.1 (records r06 and r11)
[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["u_lfifo.read_gray", "u_lfifo.ready", "u_lfifo.run", "u_lfifo.write_gray"]
reason = "link FIFO Gray pointers and the run/ready handshake flags, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lfifo.overrun_link"]
reason = "link overrun flag, set in clk_link by a word refused at a full FIFO and taken by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n"]
to = ["u_link_rst.first", "u_link_rst.second", "u_ptr_core_rst.first", "u_ptr_core_rst.second", "u_ptr_link_rst.first", "u_ptr_link_rst.second"]
reason = "asynchronous link reset, captured by a reset synchronizer in each domain that it reaches, which asserts and releases it at that domain's clock edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_rst.first", "u_core_rst.second", "u_ptr_core_rst.first", "u_ptr_core_rst.second", "u_ptr_link_rst.first", "u_ptr_link_rst.second", "u_report_rst.first", "u_report_rst.second"]
reason = "asynchronous core reset, captured by a reset synchronizer in each domain that it reaches, which asserts and releases it at that domain's clock edges; u_report_rst clears rpt_valid as soon as it asserts"

[[crossing]]
scheme = "qualified"
from = ["u_lfifo.storage"]
to = ["u_lfifo.head_word"]
reason = "FIFO storage words are read only behind the synchronized write pointer"
