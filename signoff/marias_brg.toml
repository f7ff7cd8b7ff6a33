include = "signoff/marias_brg.limits.toml"
design = "design.json"

# The timing audit of the routed block (about 165,000 cells) ran past the
# stock time-out of 60 minutes in the release run, so every tool gets three
# times as long.
patience = 3

# clk_fab is divided from the controller PLL that gives clk_tl, with rising
# edges aligned, and the two are timed together as one synchronous pair.
related_clocks = [["clk_fab", "clk_tl"]]

[vars]
build = "build/marias_brg"

[files]
synth = "$build/synth/synth.v"
def = "$build/route/final.def"
gds = "$build/route/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_tl_n", "rst_fab_n", "rst_noc_n", "rst_apb_n"]
modes = ["func"]
reason = "each domain's reset pin is asynchronous and enters only its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_tl.chain[1]", "u_rst_fab.chain[1]", "u_rst_apb.chain[1]"]
reason = "the reset state of clk_tl, clk_fab and clk_apb is read on the other side of the APB bridge as a level, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.cfg_ack", "u_apb.snapshot_req", "u_apb.snapshot_ack"]
reason = "request and acknowledge levels of the configuration copy and counter snapshot handshakes between clk_apb and clk_tl"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_enable", "u_apb.hold_req_id", "u_apb.hold_timeout"]
reason = "the configuration copy is held while the request level crosses, and clk_tl loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_index", "u_apb.snapshot_data"]
reason = "the counter index and the snapshot are held while the request and acknowledge levels cross, and each side loads them on the synchronized level"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fab_s_tkeep", "fab_s_tuser", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the fab_s descriptor's length field decides which bytes a packet carries, so tkeep and the reserved descriptor bits are not read; the register map reads only the privileged bit of the APB protection attributes"

# OUTLINE
# Revision C's netlist (128,459 cells and 31,285 flops in synthesis) at its
# routed size, with the spare cells, taps and macros, at 50% of a 2:1 core on
# whole rows and sites, and an eight-row margin to the die. The estimate asks
# for 50.1%, so the die-area goal sets the core: 674 rows, as for the frozen
# netlist of release 1.1 (130,152 cells).
[[goal]]
figure = "core_width_um"
min = 364.17
max = 364.18

[[goal]]
figure = "core_height_um"
min = 181.97
max = 181.99

[[goal]]
figure = "die_width_um"
min = 368.49
max = 368.50

[[goal]]
figure = "die_height_um"
min = 186.29
max = 186.31

# COVERAGE
[[coverage.exclude]]
module = "brg_apb_regs"
text = ["default: begin"]
reason = "apb_state holds three codes in two bits, reset loads APB_IDLE and every transition names one of the three, so the default item of the state case is never taken"

[[coverage.exclude]]
module = "brg_apb_regs"
text = ["if (apb_psel & apb_penable) begin"]
reason = "APB_RESPOND lasts the one clk_apb cycle in which the registered pready is high, and an APB4 master holds psel and penable until it samples pready high, so the else arm of this test is never taken"

[[coverage.exclude]]
module = "brg_req_split"
text = ["cut_line <= pkt_open ? pkt_line : wr_line;"]
reason = "the select is loaded only when cut_start is high, and cut_start has pkt_open as a factor, so it always takes pkt_line"
