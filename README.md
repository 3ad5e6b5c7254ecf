# Afton-TBU

Afton-TBU is the 4x MSAA tile buffer of one GPU shader core. It holds one
32 x 32 pixel tile with four samples a pixel, merges the shaded quads that the
core sends, and writes each finished tile out, resolved to one color a pixel,
as single samples, or as its compressed samples. It is one flat ASAP7 block at
1.1 GHz with ten SRAM macros. The resolve arithmetic, the extension allocator
and the extension memories sit on a switched rail, VDD_MSAA, which the PMIC
turns off when the GPU renders without MSAA.

<img src="runs/routed_block.png" alt="The routed block of the third pass, switched region in orange" width="240">

The picture is the routed block of the third full pass after its ECO (flow
runs `base` and `eco` of the release run, see the
[run record](runs/release_1_0.rst)), without fill and decap cells: the four
color and four meta macros in their bank bands, the lane columns between
them, the switched region in the north-east corner with the two extension
macros, and the write-out below it.

## State

The block is **signed off**. `make signoff` from a clean clone (the release
run of [runs/release_1_0.rst](runs/release_1_0.rst), flow and ECO of commit
`db1e6b3`, RTL of `4513b7e`) gave SIGNOFF PASS in its whole, recorded
`signoff run`, and every own check passed on the same database. The
release run (`signoff run --release`) also gave SIGNOFF PASS. signoff/pending is empty.

The clean clone's first `make signoff` stopped in the ECO stage (commit
`8ae498c`), whose threshold-voltage repair chose a buffer of another outline
for a delay cell. The ECO was fixed (commits `1b5f2d4` and `db1e6b3`) and
`make signoff` was called again in the same clone, which went on from the
routed database. A single call in a new clean clone of commit `81c1c57` then
passed all ten steps in 2 h 24 min with the same figures, the lock check
included.

Release 1.0.1 keeps that block and replaces its timing views by an early and
a late view a corner, with the block's derates, which a top can sign off
against at every port ([runs/release_1_0_1.rst](runs/release_1_0_1.rst)).
`make handoff-check` times every port flat and against the views: at the
sign-off condition the views read setup and hold at least 1.07 ps (SS),
1.05 ps (TT) and 1.04 ps (FF) worse than the block, and at most 8.07 ps
worse. `signoff run --release` on the released database gave SIGNOFF PASS
again (29 checks), and `make handoff` and `make handoff-check` passed on it.

RTL freeze holds for the RTL of commit `4513b7e`, the last commit that changed
rtl/ or memory/. Any later RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

The figures come from the release run: the recorded `signoff run` on
`eco/6_final.odb` (runs/signoff.csv), the own checks on the same database,
the clock report and the hand-off. SRAM timing and power rest on the
macros' typical views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func and msaa_off | WNS >= 0 at SS, TT and FF | +15.1 ps SS, +162.2 TT, +223.8 FF; TNS 0 | `signoff` slack |
| Hold, every mode | >= 0 at every corner | +24.2 ps SS, +20.1 TT, +10.8 FF | `signoff` slack |
| Setup and removal, shift | >= 0 | setup +637.7 ps SS, +724.8 TT, +769.6 FF; removal at the reset synchronizer +178.2 SS, +102.5 TT, +63.3 FF | `signoff` slack |
| Port skew | within 45.45 ps of the mean (gclk) | 29.3 ps SS, 31.3 TT, 31.4 FF | `signoff` clocks |
| Clock slew | at most 60 ps at TT | 36.5 ps | `signoff` clocks |
| Data slew | at most 320 ps | 308 ps SS, 275 TT, 288 FF | `signoff` electrical |
| Routing, DRC, LVS | clean | clean; detailed routing converged in 1 h 13 min in eight passes | `signoff` routing, drc, lvs |
| Die area | at most 20,713 um2 | 20,712 um2 (114.156 x 181.440 um) | `signoff` goals |
| Starting utilization, outline | 54%, 1.6:1 | 54.5% and 1.601:1 | scripts/check_floorplan.tcl |
| Placed cells | about 48,000 | 45,146 placed and 49,666 routed, plus 5,545 taps and 10 macros; 1,544 hold cells (first pass 54,944 with 6,576) | flow run `base`, scripts/slvt_share.tcl |
| Static IR drop at peak (sign-off) | 3% | 1.179% VDD, 0.797% VDD_MSAA, 1.489% VSS at 79.95 mW | `signoff` ir |
| Static IR drop at 1.25 x peak | 3% on VDD and on VDD_MSAA | 1.49% VDD, 1.02% VDD_MSAA, 1.89% VSS at 100.3 mW, 1.25 times the command's load (1.26 to 1.28 times its drop) | scripts/ir_drop.tcl |
| SLVT share | at most 28% | 18.97% (9,423 of 49,666 cells) | scripts/slvt_share.tcl |
| Idle standard-cell power | at most 15% of full load | 10.39% (1.221 of 11.745 mW; first pass 17.65%) | scripts/idle_power.sh |
| Domain-off simulation | no always-on output or flop unknown while clamped | 3 of 3 pass | scripts/domain_off_sim.sh |
| Scan | 16 chains, one clock and one domain each | 16 chains, each on one clock, one domain and one branch of the clock tree; 18 of 18 pass (16 chains and two bad-input cases) | scripts/scan_shift_sim.sh |
| Four-state reset | no control output unknown after reset | 2 of 2 pass | scripts/reset_xsim.sh |
| Quad interval | at most 2.0 cycles | 1.993 | testbench `+test=workload` |
| Acceptance to write | at most 8 cycles without contention | 8 (isolated quads, streams at spacings of 1 to 4 cycles, with a running flush) | `make test-latency` (`+test=latency`) |
| Tile flush, R lanes | flush x R at most 1,024 | 256 x 4 = 1,024, and 256 cycles for a resolved tile with all 256 extension entries in use | testbench `+test=workload`, `+test=overflow` |
| Resolve lanes R | 2 to 4 | 4 | `CONFIG.RESOLVE_LANES` |
| Coverage | 90% lines and branches | 100% lines (1,000 of 1,000), 100% branches (424 of 424) | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20, one survivor (see Open) | `signoff` mutants |
| Models | every model holds, every fault variant fails | 12 of 12 | `make model` |

The first clean clone had no locked limits beside it, so its runs judged
the lock as not applicable. The single call, whose clone had them, passed
it.

## Hand-off views

`make handoff` writes the views of `eco/6_final` into build/handoff, from
sign-off's parasitics of the same database, and `make handoff-check` checks
them. The integration notes (doc/integration.rst) describe how the GPU top
places, powers and times the block.

| View | Contents |
|---|---|
| `tbu.gds` | The routed block with the cells and macros merged |
| `tbu.lef` | The abstract, with pins on the plan's edges and layers, M1 to M7 obstructions and the M9 supply pins at the bump sites |
| `tbu_slow_early.lib`, `tbu_typical_early.lib`, `tbu_fast_early.lib` | Early timing views at SS, TT and FF, read with `read_liberty -min`: the earliest clock-to-output of every output, with the block's derates |
| `tbu_slow_late.lib`, `tbu_typical_late.lib`, `tbu_fast_late.lib` | Late timing views, read with `read_liberty -max`: the latest clock-to-output. A corner's two views carry the same input checks and clock latency |
| `tbu.v`, `tbu_pg.v` | The final netlist, and the same netlist with supply pins, as sign-off checks it by LVS |
| `tbu_slow.spef`, `tbu_typical.spef`, `tbu_fast.spef` | Sign-off's extraction of the routed block |
| `tbu_func.sdc`, `tbu_msaa_off.sdc`, `tbu_shift.sdc` | The constraints of each mode |
| `tbu.upf` | The two power domains, the clamps, the power states and the supply ports |
| `model_check.txt` | Every port's setup and hold slack against the views and in the flat block, at each corner |

## Status

Closed on the RTL of `4513b7e`: the specification, the interface and the
review table (rows up to DR-24); the two Murphi models; the testbench (12
runs) and the latency run; coverage and mutants. The four RTL changes after
the first full pass are in, each with the test that failed on `58e9f2c`
first:

- A quad at I0 in a write slot with I1 empty skips I1, so every uncontended
  quad is written eight cycles after acceptance (DR-17, DR-22).
- The clock of the switched domain runs only while the domain has work, and
  through power-up and power-down (DR-20). The enable is registered beside
  `u_gate_msaa`.
- A tile that had started merging or was flushing at a power fault is marked
  lost, frees no entries and is closed with one bypass beat that carries
  `out_last`. A power-up waits for lost tiles (DR-21, DR-23).
- Each clamp group has its own copy of the clamp-enable register, since the
  first pass's worst path ran from the single register through the clamps.

Closed in the flow: scan chains by clock branch and then by clock leaf after
the tree (hold cells from 6,576 to 1,544); copies of the clock driver for
registers with a slow clock and for each SRAM clock pin (clock slew from
101.3 to 36.5 ps); two HB4 delay cells on `grst_n` into the reset
synchronizer (removal in shift at SS from -75.9 to +178.2 ps); repair after
global routing, with the switched region kept (data slew from 413 to 308
ps); a placement wire estimate fitted to extraction
(runs/wire_estimate.rst); the IR-drop script (runs/ir_drop_model.rst); the
cause of the routed ECO's DRT-1231 and a routed repair stage that unroutes
those nets (runs/eco_route_stop.rst); the outline of RTL freeze (die area
from 20,934 to 20,712 um2); a trim of the tree builder's delay chains on late
branches, which keeps the port registers within 29.3 ps of the mean; a hold
mend with delay cells at the D pins that repair leaves; and an ECO of nine
threshold-voltage swaps that closes the routed block without a new route
(runs/third_pass.rst).

Open:

- Detailed routing takes 1 h 13 min on the current machine, which runs the
  same work about 2.2 times faster than the one on which the second pass
  took 2 h 13 min. The router's passes leave about the same violations as
  before (18,604 after the first), so the aim of about an hour on the older
  machine is still missed. Three attempts (layer adjustments with fewer hold
  buffers, cell padding, a sparser M5 grid) cut it by 17% at best; the
  violations sit at the cells' M2 pins and on M3 in the bins with the most
  pins (runs/routing_runtime.rst).
- Hold at the fast corner is +10.8 ps after sign-off's derate, where the
  flow repairs to 15 ps before routing, so flat timing at the top can read a
  few picoseconds of that margin away (Integration, Flat timing and hold).
- gclk skew is 68.8 ps (registers from 370 to 439 ps at the slow corner, second pass 82.8 ps) on the routed block, which misses the aim
  of a skew well inside the 45 ps port window, though the port registers stay
  within 29.3 ps of the mean. The tree builder balances each gated net on its
  own, and the trim only takes delay buffers out, so the early branches stay
  early.
- Four clock leaf buffers of `u_flush` drive nothing after the tree stage.
  The copies of the clock driver for registers with a slow clock
  (flow/post_cts.tcl) take every register of those leaves, and the emptied
  leaf buffer is left in place. The clock report lists them. They cost four
  cells and a little clock power, and were left in the released block.
- One mutant survives: clamp gate 75 of `u_clamp_extension` held open. The
  bit is bit 11 of the read data of extension macro 1, which a lane takes as
  bit 11 of color 2 of a pixel whose entry is on that macro, and it carries
  no allocation. The clamps are open in ON, DOWN and scan mode, and no lane
  reads an entry while they are closed in a normal power-down, in UP or after
  `grst_n`. After a power fault a later quad of the lost tile can read an
  entry with the clamps closed and see the level that the unpowered macro
  leaves instead of 0, which can change the slot that the quad's color takes.
  The interface leaves a lost tile's data undefined, and the beat count,
  addresses, `out_last`, `OVERFLOW_COUNT`, `STATUS` and the tile after
  power-up are the same with and without the mutant, so no test written from
  the interface can catch it. The cases are worked in the review table
  (DR-28). The bench also never reads an extension entry with the clamps
  closed, and a two-state bench cannot show an unknown from an off domain,
  which only the domain-off simulation on the netlist can.
- A stream in which most pixels keep three or four colors runs slower than
  one quad every two cycles, because four lanes share two extension macros
  (2.095 cycles a quad on same-pixel bursts, 2.091 with concurrent flushes).
  The stated shading mix meets the target.
- R = 3 flushes in two steps a quad and misses 1,024/R cycles. R = 2 and 4
  are the usable settings, and scripts/test_lanes.sh shows R = 3 failing.
- The acceptance-to-write run binds a probe into the design, so it is built
  apart from the bench (which allows no probe and at most 12 runs); CI runs
  it as its own step.
- Detailed placement cannot legalize the switched region's group directly
  (DPL-0017), so each side of the region edge is legalized in its own pass
  (flow/legalize.tcl). The stock repair after global routing is replaced by
  the project's, for the same reason.
- Each call of `make final`, and so of every target after it, merges the
  base GDS again (about a minute), because the stock flow's merged GDS
  depends on its phony `check-klayout` target.
- The timing views are checked at every port under two drivers and loads
  only: sign-off's `BUFx4_ASAP7_75t_R` with 4 fF, and a `BUFx2_ASAP7_75t_R`
  with 60 ps at its input and 30 fF. Other drivers and loads rest on the
  views' guard, and outside the tables' range the timer extrapolates, which
  nothing checks. The guard's margin of 1.0 ps was set after the second
  condition had read up to 0.72 ps better than the block without it, so it
  is not independent of the check. Output transitions carry only the
  interpolation guard. Only OpenSTA 3.1 was used to read the views.
- The SRAM views are typical only, so every figure that involves them is an
  estimate.
- No locked limit was found to misstate the requirements.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command, which
judges everything that this project builds), OpenROAD-flow-scripts at
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout and Python 3. `make model` also needs Rumur (Debian package
`rumur`).

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan and scan check, `signoff run --early` on the placed database, and the acceptance-to-write run |
| `make bench`, `make mutants` | The testbench, and the testbench with mutants, under `signoff` |
| `make model` | The two Murphi models (outside CI) |
| `make test-memory`, `make test-lanes`, `make test-latency` | The macro model test, the lane-count test and the acceptance-to-write run, which is built with a probe of the bank macros |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | Flow stages into build/flow (flow variant `base`) |
| `make eco` | The timing ECO on the routed block, its finish stage and GDS (flow variant `eco`) |
| `make early`, `make check-floorplan` | The early sign-off and the floorplan check on the placed database |
| `make own-checks` | Scan shift, four-state reset, domain-off, SLVT share, idle power and IR drop on `eco/6_final.odb` |
| `make clock-report` | Insertion delay and skew of each clock and each root gate's branch, after the tree and on the routed block |
| `make handoff` | The hand-off views of `eco/6_final` in build/handoff, with sign-off's parasitics of that database, and their check |
| `make handoff-check` | The check that the hand-off views in build/handoff agree with each other and with the layout, and that at every port and corner the timing views read setup and hold no better than the flat block (model_check.txt) |
| `make signoff` | The block from a clean checkout to GDS and its ECO, the whole `signoff run --record`, the own checks, the clock report, the hand-off views and then `signoff run --release`; it fails while any of them fails |

Make `build/` a link to a folder outside the checkout if you want the results
kept there. The flow runs at `NUM_CORES=8`, and its results repeat only at a
fixed thread count. The release run took 2 h 41 min on 8 threads in two
calls of `make signoff`: about 1 h 50 min from synthesis to the routed block,
1 h 13 min of it in detailed routing, then about 10 minutes for the ECO with
its finish stage, 15 minutes for the recorded `signoff run` at 8 cores, and
20 minutes for the release run at 6 cores beside the own checks and the hand-off.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, models, design review |
| rtl/ | the RTL, one module per file |
| memory/ | the project's simulation models of the three macros |
| tb/ | the self-checking testbench and its reference model |
| model/ | the Murphi models and their runner |
| constraints/, upf/ | SDC of the three modes, and the power intent |
| flow/ | ORFS settings and the project's floorplan, power grid, scan, placement, clock tree, finishing and ECO scripts |
| scripts/, tests/ | the project's own checks, the hand-off and sign-off scripts, and their test inputs |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, their records and the layout picture |
