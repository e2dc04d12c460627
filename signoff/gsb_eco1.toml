include = "signoff/gsb_eco1.limits.toml"
design = "eco/eco1/design.json"
patience = 3

[vars]
build = "build/gsb_eco1"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gsb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsb.sdc"]

[[timing.port]]
name = "st_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "st_overflow"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass gsb_reset_sync"

[[allow]]
what = "latch"
names = ["u_scan_lockup7"]
reason = "DLLx1 lockup latch between the cfg_clk and clk flip-flops of scan chain 7"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.ctrl_req*", "u_cfg_crossing.ctrl_ack*", "u_cfg_crossing.count_req*", "u_cfg_crossing.count_ack*"]
reason = "four-phase request and acknowledge bits, each into a two-flop gsb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.hold_*"]
reason = "held CTRL, clears and counter snapshots, read only while the synchronized request stands"

[[allow]]
what = "unread_input"
names = ["st_req_addr[0]", "st_req_addr[1]", "st_req_addr[2]", "ld0_req_addr[0]", "ld0_req_addr[1]", "ld0_req_addr[2]", "ld1_req_addr[0]", "ld1_req_addr[1]", "ld1_req_addr[2]"]
reason = "stores and loads address one aligned word, so the byte address bits below it are ignored"

# ECO 1 on the released final database of gsb: only the counters' cones change
[frozen]
start = "build/gsb/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells of the replay counters' old next-state cones, replaced by the cones of the patched netlist"
# written by scripts/frozen_except.py --write from the patch's list of removed cells, which make compares with it
except = [
  "_33505_", "_33506_", "_33507_", "_33574_", "_33575_", "_33576_", "_33643_", "_33644_",
  "_33645_", "_43506_", "_43512_", "_43513_", "_43514_", "_43515_", "_43516_", "_43519_",
  "_43520_", "_43521_", "_43524_", "_43525_", "_43526_", "_43529_", "_43530_", "_43531_",
  "_43534_", "_43535_", "_43536_", "_43539_", "_43540_", "_43541_", "_43542_", "_43543_",
  "_43544_", "_43545_", "_43547_", "_43548_", "_43549_", "_43550_", "_43551_", "_43553_",
  "_43554_", "_43555_", "_43557_", "_43558_", "_43559_", "_43560_", "_43561_", "_43562_",
  "_43563_", "_43564_", "_43565_", "_43566_", "_43567_", "_43568_", "_43569_", "_43570_",
  "_43571_", "_43572_", "_43573_", "_43574_", "_43575_", "_43576_", "_43577_", "_43578_",
  "_43579_", "_43580_", "_43581_", "_43582_", "_43583_", "_43584_", "_43585_", "_43586_",
  "_43587_", "_43588_", "_43589_", "_43590_", "_43591_", "_43592_", "_43593_", "_43594_",
  "_43595_", "_43596_", "_43597_", "_43598_", "_43599_", "_43600_", "_43601_", "_43602_",
  "_43603_", "_43604_", "_43605_", "_43606_", "_43607_", "_43608_", "_43609_", "_43610_",
  "_43611_", "_43612_", "_43613_", "_43614_", "_43615_", "_43616_", "_43617_", "_43618_",
  "_43619_", "_43620_", "_43621_", "_43622_", "_43623_", "_43624_", "_43625_", "_43626_",
  "_43633_", "_43634_", "_43635_", "_43636_", "_43639_", "_43640_", "_43641_", "_43644_",
  "_43645_", "_43646_", "_43649_", "_43650_", "_43651_", "_43654_", "_43655_", "_43656_",
  "_43659_", "_43660_", "_43661_", "_43668_", "_43669_", "_43670_", "_43672_", "_43673_",
  "_43674_", "_43675_", "_43676_", "_43677_", "_43678_", "_43679_", "_43680_", "_43682_",
  "_43683_", "_43684_", "_43685_", "_43686_", "_43687_", "_43688_", "_43689_", "_43690_",
  "_43692_", "_43693_", "_43694_", "_43695_", "_43696_", "_43697_", "_43698_", "_43699_",
  "_43700_", "_43701_", "_43702_", "_43703_", "_43704_", "_43705_", "_43706_", "_43707_",
  "_43708_", "_43709_", "_43710_", "_43711_", "_43712_", "_43713_", "_43714_", "_43715_",
  "_43716_", "_43717_", "_43718_", "_43719_", "_43720_", "_43721_", "_43722_", "_43723_",
  "_43724_", "_43725_", "_43726_", "_43727_", "_43728_", "_43729_", "_43730_", "_43731_",
  "_43732_", "_43733_", "_43734_", "_43735_", "_43736_", "_43737_", "_43738_", "_43739_",
  "_43740_", "_43741_", "_43742_", "_43743_", "_43744_", "_43745_", "_43746_", "_43747_",
  "_43748_", "_43749_", "_43750_", "_43751_", "_43752_", "_43753_", "_43754_", "_43755_",
  "_43762_", "_43763_", "_43764_", "_43765_", "_43768_", "_43769_", "_43770_", "_43773_",
  "_43774_", "_43775_", "_43778_", "_43779_", "_43780_", "_43783_", "_43784_", "_43785_",
  "_43788_", "_43789_", "_43790_", "_43797_", "_43798_", "_43799_", "_43802_", "_43803_",
  "_43804_", "_43805_", "_43806_", "_43807_", "_43808_", "_43809_", "_43810_", "_43812_",
  "_43813_", "_43814_", "_43815_", "_43816_", "_43817_", "_43818_", "_43819_", "_43820_",
  "_43822_", "_43823_", "_43824_", "_43825_", "_43826_", "_43827_", "_43828_", "_43829_",
  "_43830_", "_43831_", "_43832_", "_43833_", "_43834_", "_43835_", "_43836_", "_43837_",
  "_43838_", "_43839_", "_43840_", "_43841_", "_43842_", "_43843_", "_43844_", "_43845_",
  "_43846_", "_43847_", "_43848_", "_43849_", "_43850_", "_43851_", "_43852_", "_43853_",
  "_43854_", "_43855_", "_43856_", "_43857_", "_43858_", "_43859_", "_43860_", "_43861_",
  "_43862_", "_43863_", "_43864_", "_43865_", "_43866_", "_43867_", "_43868_", "_43869_",
  "_43870_", "_43871_", "_43872_", "_43873_", "_43874_", "_43875_", "_43876_", "_43877_",
  "_43878_", "_43879_", "_43880_", "_43881_", "_43882_", "_43883_", "_43884_", "_43885_",
  "place3893", "place3894", "place3895", "place3953", "place3954", "place3955",
]

# the patch's own bounds: the new cones' cells and no more, the old cones' exclusive cells and no more, no kept
# cell moved or resized
[[goal]]
figure = "cells_added"
max = 357

[[goal]]
figure = "cells_removed"
max = 326

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch routes about 530 changed nets and the 290 kept nets over its cells, and the router moves some
# neighbours too: 1,130 and 1,132 nets in two builds
[[goal]]
figure = "nets_rerouted"
max = 1200
