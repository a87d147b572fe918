include = "signoff/tfu_top.limits.toml"
design = "designs/tfu_top_revb.json"
name = "tfu_top-revb"

# Revision B is a functional ECO on revision A's routed top. Its netlist is
# the patched RTL synthesised alone (make revb-synth), which the ECO database
# must equal.
[vars]
# The flow variant of revision A's final database, which the ECO starts
# from. make signoff passes TOP_FINAL_STAGE here.
reva_stage = "eco"

[files]
synth = "build/revb/synth/results/asap7/tfu_top/base/1_2_yosys.v"
odb = "build/tfu_top/results/asap7/tfu_top/revb_slew/6_final.odb"
gds = "build/tfu_top/results/asap7/tfu_top/revb_slew/6_final.gds"

# FROZEN
# The start is the database that revision A signs off. The banks, the clock
# tree, the ports, the outline and the supply mesh stay as it has them. The
# ECO adds two flops on existing clock leaves and renames the six rate
# registers of S2 to S4 in place.
[frozen]
start = "build/tfu_top_reva/results/asap7/tfu_top/$reva_stage/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["cfg_coalesce_narrow$_SDFFE_PN0P_", "u_front.u_coalescer.narrow_en$_DFF_P_",
          "u_front.s*_coarse_*", "u_front.s*_rate_*", "_31544_"]
reason = "CTRL[1] and its copy at the coalescer are new flops on existing clock leaves; the rate registers keep their cells, places and clocks under revision B's names; _31544_, the OR4 that ends the read mux on bit 1 of the read data, is replaced by the OR5 eco_ctrl_read, which takes CTRL[1]'s read-back on its last input"

# At most 300 top-level cells added or moved by the ECO
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/tfu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfu_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "tfu_bank"
lef = "build/tfu_bank/tfu_bank.lef"
gds = "build/tfu_bank/results/asap7/tfu_bank/eco/6_final.gds"
lib = { slow = "build/tfu_bank/tfu_bank_slow.lib", typical = "build/tfu_bank/tfu_bank_typ.lib", fast = "build/tfu_bank/tfu_bank_fast.lib" }
# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["req_x[0]", "req_x[1]", "req_x[2]", "req_x[3]", "req_y[0]", "req_y[1]", "req_y[2]", "req_y[3]"]
reason = "the rate image holds one code per 16 x 16 pixels, so only the tile bits [8:4] of the pixel position select it"

[[allow]]
what = "unread_input"
names = ["req_lod[0]", "req_lod[1]"]
reason = "the mip is the floor of the level of detail plus a bias in quarter levels, so the two bits below a quarter level never change it"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a 32-bit word, so the byte lanes of the address are not decoded; htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# CROSSINGS
# Each entry names registers as the synthesised netlist does. Synthesis
# keeps one register of equal registers, named after one of its nets. Bit 2
# of each read pointer is named rd_binary[2], since the Gray pointer's top
# bit equals the binary pointer's. Each write pointer is named after its
# synchroniser's input. The reset flags of the two FIFOs that come from the
# same side's reset are one register, with one synchroniser: the command
# FIFO's read-side flag serves the response FIFO's write side, and its
# write-side flag serves the response FIFO's read side.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset is synchronised into both clock domains by two flops, in every mode, since no scan flop has an asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_rst_core.rst_stage1", "u_fabric_rst_fabric.rst_stage1"]
reason = "the fabric reset is synchronised into both clock domains by two flops, in every mode"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["hreadyout", "hresp", "u_ahb_slave.state"]
reason = "AHB-Lite releases hresetn synchronously to hclk (ARM AMBA 3 AHB-Lite Protocol Specification, section 7.1.2); the AHB-Lite slave takes it from the port as a synchronous reset on hclk, so that it takes a transfer in the first cycle after the release, and the SDC times it on hclk with the AHB-Lite input budget"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.rd_gray", "u_cmd_fifo.rd_binary[2]", "u_cmd_fifo.rd_drain", "u_cmd_fifo.rd_in_reset", "u_cmd_fifo.u_wr_gray_sync.d", "u_cmd_fifo.wr_stop", "u_cmd_fifo.wr_in_reset", "u_resp_fifo.rd_gray", "u_resp_fifo.rd_binary[2]", "u_resp_fifo.rd_drain", "u_resp_fifo.u_wr_gray_sync.d", "u_resp_fifo.wr_stop"]
reason = "Gray read and write pointers of the command and response FIFOs and the reset handshake flags that ride with them, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.mem"]
to = ["u_regs.command_wdata", "u_regs.command_word", "u_regs.command_write"]
reason = "command FIFO words, read on the core side only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_resp_fifo.mem"]
to = ["hrdata"]
reason = "response FIFO words, read on the fabric side only once the synchronised write pointer shows them written"
