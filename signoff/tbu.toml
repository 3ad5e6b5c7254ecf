include = "signoff/tbu.limits.toml"
design = "design.json"

# The flat block has 55,000 cells after repair, so every tool gets three
# times its default time.
patience = 3

# The routed block after its timing ECO (make eco)
[files]
synth = "build/flow/results/asap7/tbu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tbu/eco/6_final.odb"
gds = "build/flow/results/asap7/tbu/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["memory/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["memory/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["memory/fakeram7_128x64.v"]

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/tbu.sdc"]

[[mode]]
name = "msaa_off"
sdc = ["constraints/tbu.sdc", "constraints/msaa_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["grst_n"]
modes = ["func", "msaa_off"]
reason = "grst_n asserts without a clock and reaches only two reset synchronizers, the core's on gclk and the one on hclk that hides OVERFLOW_COUNT across the reset, each of which releases it on its own clock"

[[crossing]]
scheme = "other"
from = ["grst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the core reset synchronizer, so the tester drives grst_n directly into the gclk logic and holds it steady while the chains shift; the hclk copy that hides OVERFLOW_COUNT has its reset input held released by scan_mode, so grst_n reaches no hclk flop"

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
from = ["u_power_sequencer.fault"]
reason = "POWER_FAULT is a single status level, which hclk takes through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_sequencer.rail_request"]
reason = "the sequencer's request is a level, which two hclk flops carry to msaa_power_request, and it changes only once the pin, fed back, shows its last level, so every level reaches the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_power_request_sync.data_out"]
reason = "the pin returns to gclk through a two-flop synchronizer, so the sequencer acts on the level that the PMIC sees"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.fabric_reset_n"]
reason = "a register copy of hresetn, which the power sequencer takes through a two-flop synchronizer on gclk only to clear its request when both resets are asserted, as at power-on"

[[crossing]]
scheme = "synchroniser"
from = ["u_merge_control.overflow_count_gray"]
reason = "OVERFLOW_COUNT crosses in Gray code, and each bit has a two-flop synchronizer. A count step changes one bit, but a clear and grst_n each set all 16 bits to zero on one gclk edge, so the hclk copy can catch a mixed code then. The read path hides both. OVERFLOW_COUNT and STATUS.OVERFLOW read zero from a clear's write while the clear is requested or pending and for one more hclk cycle after its request falls, and a request cut by hresetn hides the count for four hclk cycles. From the first hclk edge after grst_n falls, the hclk copy of the core reset hides the count until three hclk cycles after that copy is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.overflow_clear_request", "u_merge_control.overflow_clear_acknowledge", "u_merge_control.u_overflow_clear_request_sync.data_out"]
reason = "the clear of OVERFLOW_COUNT is a four-phase level handshake, so the request enters gclk on ungated stages, and the acknowledge and the synchronized request return to hclk, each through a two-flop synchronizer"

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

# Power from the peak-load run
[power]
workload = "+test=peak"
