# Afton-TBU

Afton-TBU is the 4x MSAA tile buffer of one GPU shader core. It holds one
32 x 32 pixel tile with four samples a pixel, merges the shaded quads that the
core sends, and writes each finished tile out, resolved to one color a pixel,
as single samples, or as its compressed samples. It is one flat ASAP7 block at
1.1 GHz with ten SRAM macros. The resolve arithmetic, the extension allocator
and the extension memories sit on a switched rail, VDD_MSAA, which the PMIC
turns off when the GPU renders without MSAA.

<img src="runs/routed_block.png" alt="The routed block of the second pass, switched region in orange" width="240">

The picture is the routed block of the second full pass after its ECO (flow
runs `base` and `eco`, see the [run record](runs/second_pass.rst)), without
fill and decap cells: the four color and four meta macros in their bank
bands, the lane columns between them, the switched region in the north-east
corner with the two extension macros, and the write-out below it.

## State

The block is **not signed off**. The second full pass, on the RTL of
`4513b7e`, is routed with its ECO, and the whole `signoff run --record` on it
(commit `b6aabb3`) passes every check but one: its die is 20,934 um2 against
the die-area goal of at most 20,713 um2, because its floorplan sized the core
at 54% of the new RTL instead of keeping the outline of RTL freeze. The flow
now keeps that outline (commit `e004755`), and a third pass on it (flow
variant `base3`) has reached detailed routing but misses hold from the
fragment inputs (below), so signoff/pending lists the die area. The own
checks pass on the second pass's final database.

RTL freeze holds for the RTL of commit `4513b7e`, the last commit that changed
rtl/ or memory/. Any later RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

The figures come from the second pass (RTL of `4513b7e`, flow of `b638226`
from the tree on, ECO of `b6aabb3`): the whole `signoff run --record` on
`eco/6_final.odb` (runs/signoff.csv), the own checks on the same database,
and `signoff run --only lock,design,bench,coverage,mutants` on commit
`2efa515`. SRAM timing and power rest on the macros' typical views and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func and msaa_off | WNS >= 0 at SS, TT and FF | +18.9 ps SS, +141.1 TT, +213.2 FF; TNS 0 | `signoff` slack |
| Hold, every mode | >= 0 at every corner | +24.9 ps SS, +13.5 TT, +5.3 FF | `signoff` slack |
| Setup and removal, shift | >= 0 | setup +632.1 ps SS; removal at the reset synchronizer +135.1 SS, +70.6 TT, +38.1 FF (first pass -75.9 SS) | `signoff` slack |
| Port skew | within 45.45 ps of the mean (gclk) | 43.3 ps SS, 39.8 TT, 36.7 FF | `signoff` clocks |
| Clock slew | at most 60 ps at TT | 45.9 ps (first pass 101.3) | `signoff` clocks |
| Data slew | at most 320 ps | 298 ps SS, 263 TT, 276 FF (first pass 413 SS) | `signoff` electrical |
| Routing, DRC, LVS | clean | clean; detailed routing converged in 2 h 13 min | `signoff` routing, drc, lvs |
| Die area | at most 20,713 um2 | **20,934 um2** (114.696 x 182.520 um); the flow now keeps 114.156 x 181.440 um | `signoff` goals |
| Starting utilization, outline | 54%, 1.6:1 | 53.9% and 1.603:1 in the second pass; 54.5% and 1.601:1 in the frozen outline | scripts/check_floorplan.tcl |
| Placed cells | about 48,000 | 49,519 plus 5,579 taps and 10 macros, 1,488 of them hold buffers (first pass 54,944 with 6,576) | flow run `base`, `scripts/slvt_share.tcl` |
| Static IR drop at peak (sign-off) | 3% | 1.171% VDD, 0.695% VDD_MSAA, 1.804% VSS at 80.09 mW | `signoff` ir |
| Static IR drop at 1.25 x peak | 3% on VDD and on VDD_MSAA | 1.48% VDD, 0.89% VDD_MSAA, 2.28% VSS at 100.6 mW | scripts/ir_drop.tcl |
| SLVT share | at most 28% | 18.98% (9,397 of 49,519 cells) | scripts/slvt_share.tcl |
| Idle standard-cell power | at most 15% of full load | 10.71% (1.278 of 11.928 mW; first pass 17.65%) | scripts/idle_power.sh |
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

Closed in the flow, each shown by the second pass's sign-off: scan chains by
clock branch and then by clock leaf after the tree (hold buffers from 6,576
to 1,488); copies of the clock driver for registers with a slow clock and
for each SRAM clock pin (clock slew from 101.3 to 45.9 ps); two HB4 delay
cells on `grst_n` into the reset synchronizer (removal in shift from -75.9 to
+135.1 ps); repair after global routing, with the switched region kept (data
slew from 413 to 298 ps); a placement wire estimate fitted to extraction
(runs/wire_estimate.rst), so that the ECO needed only two threshold-voltage
swaps; the IR-drop script (runs/ir_drop_model.rst); the cause of the routed
ECO's DRT-1231 and a routed repair stage that unroutes those nets
(runs/eco_route_stop.rst). The runs are in runs/closure_steps.rst and
runs/second_pass.rst.

Open:

- The die area. The second pass's die is 20,934 um2 against at most 20,713.
  The third pass with the frozen outline (flow variant `base3`, commit
  `e004755`) starts at 54.5% utilization, places with setup at -17.4 ps and
  reaches +25.7 ps at global routing, but misses hold by 71.5 ps at the fast
  corner from `frag_quad` to `u_input/entry_address` (runs/third_pass.rst).
  The tree put those port registers behind twelve delay buffers ahead of
  their clock gate, about 58 ps after the register at the mean arrival to
  which the port budgets refer, and hold repair left them. A mend with delay
  cells at each D pin (flow/hold_mend.tcl, now in the tree and global-route
  stages) took it to -12.9 ps after the tree; the rest needs that branch
  clocked nearer the mean. Its routed block,
  ECO, sign-off and own checks are still to come, and the hand-off and
  release wait for them.
- Detailed routing takes 2 h 13 min against an aim of about an hour. Three
  attempts (layer adjustments with fewer hold buffers, cell padding, a
  sparser M5 grid) cut it by 17% at best; the violations sit at the cells' M2
  pins and on M3 in the bins with the most pins (runs/routing_runtime.rst).
- Hold at the fast corner is +5.3 ps after sign-off's derate, where the flow
  repairs to 15 ps before routing. A routed repair to 15 ps took 279 hold
  buffers and a detailed route over the whole block, and was stopped; the
  ECO now repairs only real misses.
- gclk skew is 82.8 ps on the routed block (registers from 366 to 449 ps at
  the slow corner), which misses the aim of a skew well inside the 45 ps port
  window, though the port registers stay within 43.3 ps of the mean. The tree
  builder balances each gated net on its own, and each branch keeps 30 to 61
  ps of skew inside it. A balance by delay cells at the leaves took 1,214
  cells and was dropped (runs/closure_steps.rst). Five clock leaf buffers of
  `u_flush` drive nothing after the tree stage; their cause was not traced.
- One mutant survives: an allocation clamp of `u_clamp_extension` held open
  (bit 75). It changes nothing that the ports show while the domain is on,
  and matters only at a power fault, where the interface leaves the lost
  tile's data undefined.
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
- `make handoff` passes on the second pass's block (runs/handoff_views.rst),
  whose die misses the goal; the views of the block to release are still to
  be written. The timing models carry no derate, because
  the model writer ignores it, and hold one clock-to-output delay for the
  earliest and the latest change. Against the block's own timing, the first
  pass's models match the input checks and the clock latency exactly, read
  setup on the outputs up to 12.6 ps worse and hold on the outputs up to
  242 ps better (278 ps on the second pass), so hold on the paths from the block's outputs is signed off
  flat (Integration, Timing models).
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
| `make handoff-check` | The check that the hand-off views in build/handoff agree with each other and with the layout, and the table of the timing models against the block |
| `make signoff` | The block from a clean checkout to GDS and its ECO, the whole `signoff run`, the own checks and the hand-off views; it fails while any of them fails |

Make `build/` a link to a folder outside the checkout if you want the results
kept there. The flow runs at `NUM_CORES=8`, and its results repeat only at a
fixed thread count. The second pass took about 3 h 20 min on 8 threads from
synthesis to the routed block, 2 h 13 min of it in detailed routing; the ECO
with its finish stage took about 20 minutes and the whole `signoff run` 40
minutes at 10 cores.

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
