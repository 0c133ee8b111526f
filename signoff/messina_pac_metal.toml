# Release 1.6: a change in metal alone on release 1.4's final layout, which holds release 1.5's
# change and one more (make signoff)
include = "signoff/messina_pac.limits.toml"
design = "build/metal/source/design.json"

# The build folder of the change, and the folder of release 1.4's final layout, which make
# metal-base builds from release 1.4's own commit
[vars]
build = "build/metal/messina_pac"
release = "build/releases/release_1_4/source/build/messina_pac/final"

[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "7.142" }

# Port budgets in shift, as in the functional mode
[[timing.port]]
name = "rxa_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "rxb_in*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "rxb_out*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 8.6]
output_ns = [0.0, 8.6]

# Scan data against clk_core, in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

# Neighbors until the specification names them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
stages = 3
reason = "FIFO Gray pointers, one stage more than the ready levels so that a pointer torn by a reset arrives after the level that blocks it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overrun_toggle"]
stages = 3
reason = "overrun toggle, which moves once for each dropped beat and crosses with the pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_side_ready", "u_fifo.read_side_ready"]
reason = "reset levels of the two FIFO sides, which hold the far side's pointers at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level", "u_bridge.core_ack", "u_bridge.core_busy"]
reason = "request, acknowledge and busy levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry[*].word"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_we", "u_bridge.request_addr", "u_bridge.request_wdata", "u_bridge.reply_word"]
reason = "request and reply words, held stable while their synchronized level is up"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_reg_n"]
modes = ["func"]
reason = "reset pins, each released through its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds the reset pins inactive while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["rxa_i[0]", "rxa_i[1]", "rxa_i[6]", "rxa_i[7]", "rxa_i[12]", "rxa_i[13]", "rxa_i[18]", "rxa_i[19]", "rxa_q[0]", "rxa_q[1]", "rxa_q[6]", "rxa_q[7]", "rxa_q[12]", "rxa_q[13]", "rxa_q[18]", "rxa_q[19]"]
reason = "at SAMPLE_W = 3 the requantizer rounds with (v + 4) >> 3, which never reads the two low bits of a 6-bit component"

# The change keeps release 1.4's cells, fill, ports, pins and outline, and the power grid's top
# layers. It rewires spares on Metal1 to Metal5 and their vias, because the clock leaf that the
# spare flop joins and some of the tapped nets run on Metal4 and Metal5.
[frozen]
start = "$release/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.6 is a change in metal alone, so release 1.4's base layers, ports, pin shapes, pin order, outline and the grid's top layers are kept"

# Goals of a change in metal alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
