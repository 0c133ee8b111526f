# An engineering change on a released layout (make eco-signoff). The [frozen] exceptions are
# those of the last change made, release 1.3's on release 1.2, until make eco-exceptions writes
# those of the change at hand.
include = "signoff/messina_pac.limits.toml"
design = "build/eco/source/design.json"

# The build folder of the change; a trial layout elsewhere is judged with -D build=FOLDER
[vars]
build = "build/eco/messina_pac"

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

# The change against release 1.2's final layout, rebuilt from its commit by make eco-base
[frozen]
start = "build/eco/base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 is an engineering change on release 1.2's routed layout, whose cells, pins and clock tree stay"
# Exceptions, written by scripts/frozen_exceptions.py from the change stage's report
except = [
  # Sinks added to the clk_core tree: the event time's registers, clock gates and select
  'u_regfile.event_time\[*',
  'u_regfile.kept_time\[*',
  'u_regfile.time_kept$_DFFE_PP0P_',
  'u_regfile.time_select$_DFF_P_',
  'u_regfile.u_event_time_gate.u_cell',
  'u_regfile.u_kept_time_gate.u_cell',
  'u_regfile.u_window_time_gate.u_cell',
  'u_regfile.window_time\[*',
  # Leaf buffers added under the new clock gates
  'eco_clkbuf_1',
  'eco_clkbuf_10',
  'eco_clkbuf_11',
  'eco_clkbuf_12',
  'eco_clkbuf_2',
  'eco_clkbuf_3',
  'eco_clkbuf_4',
  'eco_clkbuf_5',
  'eco_clkbuf_6',
  'eco_clkbuf_7',
  'eco_clkbuf_8',
  'eco_clkbuf_9',
  # Removed: gates and repair buffers of release 1.2's reply-word multiplexer, which
  # drove nothing once the reply word took the patch's multiplexer
  '_32240_',
  '_32249_',
  '_32250_',
  '_32263_',
  '_32264_',
  '_32270_',
  '_32276_',
  '_32285_',
  '_32291_',
  '_32295_',
  '_32296_',
  '_32298_',
  '_32303_',
  '_32310_',
  '_32314_',
  '_32315_',
  '_32324_',
  '_32329_',
  '_32334_',
  '_32344_',
  '_32348_',
  '_32349_',
  '_32350_',
  '_32352_',
  '_32356_',
  '_32364_',
  '_32367_',
  '_32368_',
  '_32373_',
  '_32378_',
  '_32383_',
  '_32386_',
  '_32387_',
  '_32390_',
  '_32395_',
  '_32398_',
  '_32404_',
  '_32405_',
  '_32409_',
  '_32417_',
  '_32424_',
  '_32427_',
  '_32428_',
  '_32431_',
  '_32432_',
  '_32433_',
  '_32434_',
  '_32437_',
  '_32440_',
  '_32442_',
  '_32445_',
  '_32446_',
  '_32449_',
  '_32450_',
  '_32451_',
  '_32452_',
  '_32453_',
  '_32454_',
  '_32455_',
  '_32456_',
  '_32457_',
  '_32458_',
  '_32459_',
  '_32461_',
  '_32464_',
  '_32468_',
  '_32478_',
  '_32481_',
  '_32485_',
  '_32492_',
  '_32495_',
  '_32499_',
  '_32506_',
  '_32507_',
  '_32510_',
  '_32514_',
  '_32519_',
  '_32520_',
  '_32525_',
  '_32529_',
  '_32535_',
  '_32536_',
  '_32539_',
  '_32543_',
  '_32548_',
  '_32549_',
  '_32552_',
  '_32553_',
  '_32555_',
  '_32563_',
  '_32564_',
  '_32567_',
  '_32573_',
  '_32574_',
  '_32575_',
  '_32578_',
  '_32581_',
  '_32587_',
  '_32588_',
  '_32592_',
  '_32595_',
  '_32600_',
  '_32601_',
  '_32604_',
  '_32607_',
  '_32612_',
  '_32613_',
  '_32616_',
  '_32619_',
  '_32625_',
  '_32626_',
  '_32629_',
  '_32630_',
  '_32632_',
  '_32637_',
  '_32638_',
  '_32641_',
  '_32644_',
  '_32649_',
  '_32650_',
  '_32653_',
  '_32660_',
  '_32661_',
  '_32662_',
  '_32664_',
  '_32665_',
  '_32666_',
  '_32672_',
  '_32673_',
  '_32674_',
  '_32677_',
  '_32678_',
  '_32680_',
  '_32685_',
  '_32686_',
  '_32689_',
  '_32690_',
  '_32692_',
  '_32697_',
  '_32698_',
  '_32701_',
  '_32704_',
  '_32709_',
  '_32710_',
  '_32713_',
  '_32714_',
  '_32716_',
  '_32721_',
  '_32722_',
  '_32725_',
  '_32728_',
  '_32733_',
  '_32734_',
  '_32737_',
  '_32740_',
  '_32744_',
  '_32747_',
  '_32748_',
  'fanout9314',
  'fanout9394',
  'rebuffer3775',
  'rebuffer3776',
  'rebuffer3777',
  'rebuffer3778',
  'rebuffer3779',
  'rebuffer3780',
  'rebuffer3867',
  'rebuffer3868',
  'rebuffer4068',
  'rebuffer4069',
  'rebuffer4070',
  'rebuffer4071',
  'rebuffer4072',
  'rebuffer4073',
  'rebuffer4074',
  'rebuffer4075',
  'rebuffer4076',
  'rebuffer4077',
  'rebuffer4078',
  'rebuffer4079',
  'rebuffer4080',
  'rebuffer4081',
  'rebuffer4082',
  'rebuffer4083',
  'rebuffer4084',
  'rebuffer4085',
  'rebuffer4302',
  'rebuffer4303',
  'rebuffer4304',
  'rebuffer4305',
  'rebuffer4308',
  'rebuffer4309',
  'rebuffer4310',
  'rebuffer4311',
  'rebuffer4312',
  'rebuffer4313',
  'rebuffer4314',
  'rebuffer4315',
  'rebuffer4316',
  'rebuffer4317',
  'rebuffer4318',
  'rebuffer4319',
  'rebuffer4320',
  'rebuffer4321',
  'rebuffer4322',
  'rebuffer4323',
  'rebuffer4325',
  'rebuffer4326',
  'rebuffer4327',
  'rebuffer4328',
  'rebuffer4329',
  'rebuffer4330',
  'rebuffer4331',
  'rebuffer4416',
  'rebuffer4425',
  'rebuffer7145',
  'rebuffer7146',
  'rebuffer7147',
  'rebuffer7148',
  'rebuffer7149',
  'rebuffer7150',
  'rebuffer7151',
  'rebuffer7152',
  'rebuffer7153',
  'rebuffer7154',
  'rebuffer7167',
  'rebuffer7168',
  'rebuffer7169',
  'rebuffer7170',
  'rebuffer7171',
  'remap9962',
  'remap9983',
  'remap9992',
]
# End of the exceptions
