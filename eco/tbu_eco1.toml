include = "signoff/tbu.limits.toml"
# The patched copy of the sources, written by make eco1-source
design = "build/eco1/design.json"

# The flat block has 55,000 cells after repair, so every tool gets three
# times its default time.
patience = 3

# Release 1.1: the released routed block after ECO 1 (make eco1)
[files]
synth = "build/flow/results/asap7/tbu/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/tbu/eco1/6_final.odb"
gds = "build/flow/results/asap7/tbu/eco1/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/memory/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/memory/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/memory/fakeram7_128x64.v"]

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/tbu.sdc"]

[[mode]]
name = "msaa_off"
sdc = ["build/eco1/src/constraints/tbu.sdc", "build/eco1/src/constraints/msaa_off.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/shift.sdc"]

# Crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["grst_n"]
modes = ["func", "msaa_off"]
reason = "grst_n asserts without a clock and reaches only the two stages of the reset synchronizer, which release it on gclk"

[[crossing]]
scheme = "other"
from = ["grst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so the tester drives the core reset directly and holds it steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["msaa_power_good"]
reason = "the PMIC drives power good without a clock, and a two-flop synchronizer takes it in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apply_sync.request", "u_apply_sync.acknowledge", "u_apply_sync.u_request_sync.data_out"]
reason = "the apply handshake is four-phase, so the request enters gclk and the acknowledge and the synchronized request return to hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apply_sync.held_set"]
reason = "the held set does not change from APPLY until the acknowledge returns, and gclk copies it into the set queue only on a push, which follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.power_request"]
reason = "POWER.REQUEST is a level, which the power sequencer samples through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_sequencer.state", "u_apply_sync.set_count"]
reason = "POWER_STATE and SETS_QUEUED are synchronized bit by bit, and hclk copies them only when two successive samples agree"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_sequencer.fault", "u_power_sequencer.keep_power"]
reason = "single status levels for STATUS and for the power request pin, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.overflow_clear_request", "u_merge_control.overflow_clear_acknowledge", "u_merge_control.u_overflow_clear_request_sync.data_out"]
reason = "the clear of OVERFLOW_COUNT is a four-phase level handshake, so the request enters gclk on ungated stages, and the acknowledge and the synchronized request return to hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_merge_control.overflow_count_gray"]
reason = "OVERFLOW_COUNT crosses in Gray code, and each bit has a two-flop synchronizer. A count step changes one bit, but a clear sets all 16 bits to zero on one gclk edge, so the hclk copy can catch a mixed code then. OVERFLOW_COUNT and STATUS.OVERFLOW therefore read zero from the write while the clear is requested or pending, and for one more hclk cycle after the request falls, which is after the synchronized acknowledge has risen and the count synchronizer holds the cleared value. A request cut by hresetn hides the count for four hclk cycles"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp", "out_address[0]", "out_address[1]", "out_address[2]", "out_address[3]"]
reason = "every AHB transfer completes with no wait state and an OKAY response, and every beat address is a multiple of 16 bytes"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "hburst", "hprot", "htrans[0]"]
reason = "accesses are 32-bit at word addresses, so the byte address and the size are ignored, and a transfer is taken on htrans[1] alone, so NONSEQ and SEQ are alike and bursts need no count"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and both test controls are 0 in functional operation"

# The released block as the ECO's start
[frozen]
start = "build/flow/results/asap7/tbu/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  # clock leaf buffers of u_flush that drove nothing
  "clkbuf_leaf_16_u_flush*_4616_", "clkbuf_leaf_15_u_flush*_4617_",
  "clkbuf_leaf_16_u_flush*_4618_", "clkbuf_leaf_16_u_flush*_4619_",
  # repair buffers of the count's old next state, swept
  "load_slew6094", "place5899",
  # gates of the count's old next state and clock enable, swept
  "u_merge_control._0966_", "u_merge_control._0967_", "u_merge_control._0968_", "u_merge_control._0969_", "u_merge_control._0970_",
  "u_merge_control._0971_", "u_merge_control._0974_", "u_merge_control._0975_", "u_merge_control._0976_", "u_merge_control._0977_",
  "u_merge_control._0978_", "u_merge_control._0979_", "u_merge_control._0980_", "u_merge_control._0981_", "u_merge_control._0982_",
  "u_merge_control._0984_", "u_merge_control._0985_", "u_merge_control._0986_", "u_merge_control._0987_", "u_merge_control._0988_",
  "u_merge_control._0989_", "u_merge_control._0990_", "u_merge_control._0991_", "u_merge_control._0992_", "u_merge_control._0993_",
  "u_merge_control._0994_", "u_merge_control._0995_", "u_merge_control._0996_", "u_merge_control._0997_", "u_merge_control._0998_",
  "u_merge_control._0999_", "u_merge_control._1000_", "u_merge_control._1001_", "u_merge_control._1004_", "u_merge_control._1005_",
  "u_merge_control._1006_", "u_merge_control._1007_", "u_merge_control._1008_", "u_merge_control._1009_", "u_merge_control._1010_",
  "u_merge_control._1011_", "u_merge_control._1012_", "u_merge_control._1014_", "u_merge_control._1015_", "u_merge_control._1016_",
  "u_merge_control._1017_", "u_merge_control._1018_", "u_merge_control._1019_", "u_merge_control._1020_", "u_merge_control._1021_",
  "u_merge_control._1022_", "u_merge_control._1024_", "u_merge_control._1025_", "u_merge_control._1026_", "u_merge_control._1028_",
  "u_merge_control._1030_", "u_merge_control._1031_", "u_merge_control._1032_", "u_merge_control._1033_", "u_merge_control._1034_",
  "u_merge_control._1035_", "u_merge_control._1036_", "u_merge_control._1037_", "u_merge_control._1038_", "u_merge_control._1039_",
  "u_merge_control._1040_", "u_merge_control._1041_", "u_merge_control._1042_", "u_merge_control._1043_", "u_merge_control._1044_",
  "u_merge_control._1045_", "u_merge_control._1046_", "u_merge_control._1047_", "u_merge_control._1048_", "u_merge_control._1049_",
  "u_merge_control._1050_", "u_merge_control._1051_", "u_merge_control._1052_", "u_merge_control._1053_", "u_merge_control._1054_",
  "u_merge_control._1055_", "u_merge_control._1056_", "u_merge_control._1057_", "u_merge_control._1058_", "u_merge_control._1059_",
  "u_merge_control._1060_", "u_merge_control._1061_", "u_merge_control._1062_", "u_merge_control._1063_", "u_merge_control._1065_",
  "u_merge_control._1066_", "u_merge_control._1067_", "u_merge_control._1068_", "u_merge_control._1069_", "u_merge_control._1070_",
  "u_merge_control._1071_", "u_merge_control._1072_", "u_merge_control._1073_", "u_merge_control._1074_", "u_merge_control._1076_",
  "u_merge_control._1077_", "u_merge_control._1078_", "u_merge_control._1079_", "u_merge_control._1080_", "u_merge_control._1081_",
  "u_merge_control._1082_", "u_merge_control._1170_", "u_merge_control._1171_",
  # gates of the old read multiplexer of OVERFLOW_COUNT and STATUS, swept
  "u_registers._0624_", "u_registers._0626_", "u_registers._0628_", "u_registers._0629_", "u_registers._0630_",
  "u_registers._0643_", "u_registers._0644_", "u_registers._0647_", "u_registers._0648_", "u_registers._0649_",
  "u_registers._0650_", "u_registers._0651_", "u_registers._0652_", "u_registers._0653_", "u_registers._0654_",
  "u_registers._0656_", "u_registers._0657_", "u_registers._0658_", "u_registers._0659_", "u_registers._0660_",
  "u_registers._0661_", "u_registers._0663_", "u_registers._0664_", "u_registers._0665_", "u_registers._0666_",
  "u_registers._0667_", "u_registers._0669_", "u_registers._0670_", "u_registers._0671_", "u_registers._0673_",
  "u_registers._0674_", "u_registers._0675_", "u_registers._0676_", "u_registers._0677_", "u_registers._0678_",
  "u_registers._0679_", "u_registers._0681_", "u_registers._0682_", "u_registers._0683_", "u_registers._0684_",
  "u_registers._0685_", "u_registers._0686_", "u_registers._0687_", "u_registers._0688_", "u_registers._0689_",
  "u_registers._0690_", "u_registers._0691_", "u_registers._0692_", "u_registers._0693_", "u_registers._0694_",
  "u_registers._0695_", "u_registers._0696_", "u_registers._0697_", "u_registers._0698_", "u_registers._0699_",
  "u_registers._0700_", "u_registers._0701_", "u_registers._0702_", "u_registers._0704_", "u_registers._0705_",
  "u_registers._0706_", "u_registers._0707_", "u_registers._0708_", "u_registers._0709_", "u_registers._0710_",
  "u_registers._0711_", "u_registers._0712_", "u_registers._0713_", "u_registers._0714_", "u_registers._0715_",
  "u_registers._0716_", "u_registers._0717_", "u_registers._0718_", "u_registers._0719_", "u_registers._0721_",
  "u_registers._0722_", "u_registers._0723_", "u_registers._0724_", "u_registers._0725_", "u_registers._0727_",
  "u_registers._0728_", "u_registers._0729_", "u_registers._0730_", "u_registers._0731_", "u_registers._0732_",
  "u_registers._0734_", "u_registers._0735_", "u_registers._0736_", "u_registers._0737_", "u_registers._0738_",
  "u_registers._0961_", "u_registers._0962_", "u_registers._0963_", "u_registers._0964_", "u_registers._0965_",
  "u_registers._0966_", "u_registers._0967_", "u_registers._0968_", "u_registers._0969_", "u_registers._0970_",
  "u_registers._0971_", "u_registers._0972_", "u_registers._0973_", "u_registers._0974_",
]
reason = "The four u_flush clock leaf buffers have driven nothing since the tree stage, and the ECO removes them. The other names are released gates and repair buffers of the old next state of the overflow count and of the old read multiplexer. They drive nothing once their endpoints take the patched logic, and the ECO sweeps them (eco1_removed.txt in the stage's reports lists each). Fill and decap cells removed under new cells, and the fill that the stage puts in the sites of the swept gates and removed buffers so that no row is left with an empty span, are not compared by this check."

# Targets of the ECO
# The stage copies 292 cells from the patched synthesis (278 gates and 14
# flops) and may add a delay cell for each new hold miss, of which 20 are
# allowed. It sweeps 214 released gates and removes four clock buffers, and
# it moves no released cell. It changes the pins of 640 nets, and the check
# for wires cut over their own pins unroutes 35 more, so at most 700 nets
# may be routed again. The stage holds every other routed net as fixed
# shapes while the router runs, so the router rips up no neighbour.
[[goal]]
figure = "cells_added"
max = 312

[[goal]]
figure = "cells_removed"
max = 218

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

# Power from the peak-load run
[power]
workload = "+test=peak"
