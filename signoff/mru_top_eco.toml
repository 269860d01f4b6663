include = "signoff/mru_top.limits.toml"
name = "mru_top-eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/mru_top_eco/orfs/results/asap7/mru_top/base/1_2_yosys.v"
odb = "build/mru_top_eco/8_final.odb"
gds = "build/mru_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties the top's scan_out bits low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded, and AXI4-Lite protection is ignored (doc/interface.rst, AXI4-Lite)"

# The partitions are black boxes here: each synchronizes cell_rst_n on its own clk_cell, and its scan_in pins
# lead to the SI pins of its first scan flops; the partition's own sign-off checks both.
[[crossing]]
scheme = "other"
from = ["cell_rst_n"]
to = ["u_port*.cell_rst_n"]
modes = ["func"]
reason = "each partition takes cell_rst_n into a two-flop synchronizer on its own clk_cell, checked by the partition's sign-off"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan data for the partitions' chains, captured only in shift mode; scan_en = 0 in the functional mode keeps the SI pins unused"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a two-flop synchronizer"

[[macro]]
name = "mru_port"
lef = "build/mru_port_eco/mru_port.lef"
gds = "build/mru_port_eco/final.gds"
lib = { SS = "build/mru_port_eco/mru_port_SS.lib", TT = "build/mru_port_eco/mru_port_TT.lib", FF = "build/mru_port_eco/mru_port_FF.lib" }

[[timing.port]]
name = ["cell_phase*", "cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# release 1.3: the change is made on release 1.1's routed database
[frozen]
start = "build/mru_top/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the spare flops and the patch's new registers, new sinks of the clock tree, and the cells that the patch
# removes, as the patch stage lists them in build/mru_top_eco/reports/9_1_patch.patch.txt; added cells are no
# change to the kept items. The names after "spare_*" are written by eco/frozen_except.py (make eco-frozen-list)
# from release 1.3's patch stage (6 new registers and 506 removed cells)
except = [
  "spare_*",
  "u_bridge.request_select*0*$_DFFE_PN_",
  "u_bridge.request_select*1*$_DFFE_PN_",
  "u_bridge.request_select*2*$_DFFE_PN_",
  "u_bridge.request_select*3*$_DFFE_PN_",
  "u_bridge.request_select*4*$_DFFE_PN_",
  "u_bridge.request_select*5*$_DFFE_PN_",
  "_40939_", "_40941_", "_40942_", "_40946_", "_40947_", "_40948_", "_40951_", "_40952_", "_40953_", "_40954_",
  "_40956_", "_40957_", "_40958_", "_40959_", "_40960_", "_40961_", "_40963_", "_40964_", "_40965_", "_40966_",
  "_40967_", "_40968_", "_40969_", "_40970_", "_41435_", "_41436_", "_41437_", "_41438_", "_41439_", "_41440_",
  "_41441_", "_41442_", "_41443_", "_41444_", "_41445_", "_41446_", "_41447_", "_41449_", "_41450_", "_41451_",
  "_41452_", "_41453_", "_41454_", "_41455_", "_41456_", "_41457_", "_41458_", "_41459_", "_41460_", "_41461_",
  "_41462_", "_41463_", "_41464_", "_41465_", "_41466_", "_41467_", "_41468_", "_41469_", "_41470_", "_41471_",
  "_41472_", "_41473_", "_41474_", "_41475_", "_41476_", "_41477_", "_41478_", "_41479_", "_41480_", "_41481_",
  "_41482_", "_41483_", "_41484_", "_41485_", "_41486_", "_41487_", "_41488_", "_41489_", "_41490_", "_41491_",
  "_41492_", "_41493_", "_41494_", "_41495_", "_41496_", "_41497_", "_41498_", "_41499_", "_41500_", "_41501_",
  "_41502_", "_41503_", "_41504_", "_41505_", "_41506_", "_41507_", "_41508_", "_41509_", "_41510_", "_41511_",
  "_41512_", "_41513_", "_41514_", "_41515_", "_41516_", "_41517_", "_41518_", "_41519_", "_41520_", "_41521_",
  "_41522_", "_41523_", "_41524_", "_41525_", "_41526_", "_41527_", "_41528_", "_41529_", "_41530_", "_41531_",
  "_41532_", "_41533_", "_41534_", "_41535_", "_41536_", "_41537_", "_41538_", "_41539_", "_41540_", "_41541_",
  "_41542_", "_41543_", "_41544_", "_41545_", "_41546_", "_41547_", "_41548_", "_41549_", "_41550_", "_41551_",
  "_41552_", "_41553_", "_41554_", "_41555_", "_41556_", "_41557_", "_41558_", "_41559_", "_41560_", "_41561_",
  "_41562_", "_41563_", "_41564_", "_41565_", "_41566_", "_41567_", "_41568_", "_41569_", "_41570_", "_41571_",
  "_41572_", "_41573_", "_41574_", "_41575_", "_41576_", "_41577_", "_41578_", "_41579_", "_41580_", "_41581_",
  "_41582_", "_41583_", "_41584_", "_41585_", "_41586_", "_41587_", "_41588_", "_41589_", "_41590_", "_41591_",
  "_41592_", "_41593_", "_41594_", "_41595_", "_41596_", "_41597_", "_41598_", "_41599_", "_41600_", "_41601_",
  "_41602_", "_41603_", "_41604_", "_41605_", "_41606_", "_41607_", "_41608_", "_41609_", "_41610_", "_41611_",
  "_41612_", "_41613_", "_41614_", "_41615_", "_41997_", "_41999_", "_42000_", "_42001_", "_42003_", "_42004_",
  "_42005_", "_42006_", "_42007_", "_42008_", "_42009_", "_42011_", "_42012_", "_42013_", "_42014_", "_42015_",
  "_42016_", "_42017_", "_42018_", "_42019_", "_42020_", "_42023_", "_42024_", "_42025_", "_42026_", "_42027_",
  "_42030_", "_42031_", "_42032_", "_42033_", "_42035_", "_42036_", "_42037_", "_42038_", "_42039_", "_42040_",
  "_42041_", "_42042_", "_42043_", "_42044_", "_42045_", "_42046_", "_42047_", "_42048_", "_42049_", "_42050_",
  "_42052_", "_42053_", "_42054_", "_42055_", "_42057_", "_42058_", "_42059_", "_42060_", "_42061_", "_42062_",
  "_42063_", "_42064_", "_42065_", "_42066_", "_42067_", "_42068_", "_42069_", "_42070_", "_42071_", "_42072_",
  "_42074_", "_42075_", "_42076_", "_42077_", "_42078_", "_42079_", "_42080_", "_42081_", "_42082_", "_42083_",
  "_42085_", "_42086_", "_42087_", "_42088_", "_42090_", "_42091_", "_42092_", "_42093_", "_42095_", "_42096_",
  "_42097_", "_42098_", "_42099_", "_42101_", "_42102_", "_42103_", "_42105_", "_42106_", "_42107_", "_42109_",
  "_42110_", "_42111_", "_42112_", "_42113_", "_42114_", "_42116_", "_42117_", "_42118_", "_42119_", "_42122_",
  "_42123_", "_42124_", "_42125_", "_42126_", "_42127_", "_42128_", "_42129_", "_42131_", "_42132_", "_42133_",
  "_42135_", "_42138_", "_42139_", "_42141_", "_42142_", "_42146_", "_42147_", "_42148_", "_42149_", "_42150_",
  "_42152_", "_42155_", "_42156_", "_42157_", "_42159_", "_42160_", "_42161_", "_42162_", "_42163_", "_42164_",
  "_42166_", "_42167_", "_42168_", "_42169_", "_42170_", "_42171_", "_42172_", "_42173_", "_42174_", "_42175_",
  "_42176_", "_42177_", "_42178_", "_42179_", "_42180_", "_42181_", "_42182_", "_42183_", "_42184_", "_42185_",
  "_42186_", "_42187_", "_42188_", "_42189_", "_42190_", "_42191_", "_42192_", "_42193_", "_42194_", "_42195_",
  "_42196_", "_42197_", "_42199_", "_42200_", "_42201_", "_42202_", "_42203_", "_42204_", "_42205_", "_42206_",
  "_42207_", "_42208_", "_42209_", "_42210_", "_42211_", "_42212_", "_42213_", "_42214_", "_42215_", "_42216_",
  "_42217_", "_42218_", "_42219_", "_42220_", "_42221_", "_42222_", "_42223_", "_42224_", "_42225_", "_42226_",
  "_42227_", "_42228_", "_42229_", "_42230_", "_42231_", "_42232_", "_42233_", "_42235_", "_42236_", "_42237_",
  "_42238_", "_42239_", "_42241_", "_42242_", "_42243_", "_42244_", "_42245_", "_42247_", "_42248_", "_42249_",
  "_42250_", "_42251_", "_42252_", "_42253_", "_42254_", "_42255_", "_42256_", "_58688_", "_58689_", "_58692_",
  "_58693_", "_58694_", "_58695_", "_58696_", "_58697_", "_58715_", "_58716_", "_58717_", "_58750_", "_58751_",
  "_58752_", "_58755_", "_58756_", "_58757_", "_58758_", "_58761_", "_58766_", "_58767_", "_58768_", "_58769_",
  "_58770_", "_58771_", "_58772_", "_58773_", "_58774_", "_58775_", "_58776_", "_58777_", "_58778_", "_58779_",
  "_58780_", "_58781_", "_60502_", "_60503_", "_60504_", "_60505_", "_60506_", "_60507_", "_60508_", "_60509_",
  "_60510_", "_60511_", "_60512_", "_60513_", "_60514_", "_60515_", "_60516_", "_60517_", "_60518_", "hold16074",
  "hold17131", "hold17156", "hold17179", "place10624", "place10625", "place10632", "place10633", "place10634", "place9134", "place9135",
  "place9136", "place9137", "place9365", "place9366", "place9367", "place9368", "place9369", "place9370", "place9371", "place9372",
  "place9373", "place9389", "place9428", "place9497", "place9616", "wire17904"
]
reason = "the changed registers' old cones are replaced by the patch's cells; the spares are new cells in free sites, and each spare flop and each new register of the patch is a new sink of a clk_core leaf"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000
