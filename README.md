# Afton-TBU

Afton-TBU is the 4x MSAA tile buffer of one GPU shader core. It holds one
32 x 32 pixel tile with four samples a pixel, merges the shaded quads that the
core sends, and writes each finished tile out, resolved to one color a pixel,
as single samples, or as its compressed samples. It is one flat ASAP7 block at
1.1 GHz with ten SRAM macros. The resolve arithmetic, the extension allocator
and the extension memories sit on a switched rail, VDD_MSAA, which the PMIC
turns off when the GPU renders without MSAA.

<img src="runs/second_pass_grt.png" alt="The placed block of the second pass, switched region in orange" width="240">

The picture is the block of the second full pass after global routing (flow
run `base`, see the [run record](runs/second_pass.rst)): the four color and
four meta macros in their bank bands, the lane columns between them, the
switched region in the north-east corner with the two extension macros, and
the write-out below it.

## State

The block is **not signed off**. The RTL changed after the first full pass
(the changes of the architecture's section "Changes after the first full
pass"), and the second full pass on that RTL has reached detailed routing.
Its routed block, its ECO, the whole `signoff run` and the own checks on the
final database have not run yet, so the targets that depend on them keep the
figures of the first pass, marked as such, in the table below. The second
pass's tree stage ran four times; the third broke equivalence through the
scan chain reorder and was found by an idle-power run and sign-off's
equivalence check before detailed routing had finished
(runs/second_pass.rst).

RTL freeze holds for the RTL of commit `4513b7e`, the last commit that changed
rtl/ or memory/. Any later RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

Figures marked *first pass* come from flow run `base_first` (RTL of `58e9f2c`,
flow of `5cab47b`) and its ECO, and from the whole `signoff run --record` on
that ECO's database (runs/signoff.csv). The other figures come from the
second pass (RTL of `4513b7e`, flow of `b638226` from the tree on) and from
`signoff run --only lock,design,bench,coverage,mutants` on commit `2efa515`.
SRAM timing and power rest on the macros' typical views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func and msaa_off | WNS >= 0 at SS, FF and TT | *first pass*: +10.6 ps SS after the VT-swap ECO. Second pass: +25.2 ps at SS after the repair at global routing (estimate; -21.2 ps before it) | `signoff` slack; flow log `5_1_grt` |
| Hold, func and msaa_off | >= 0 at every corner | *first pass*: +0.06 ps FF. Second pass: +13.2 ps after the repair at global routing (estimate, 15 ps margin) | `signoff` slack; flow log `5_1_grt` |
| Hold and removal, shift | >= 0 | *first pass*: **-75.9 ps SS** at the reset synchronizer. The second pass adds two HB4 delay cells on `grst_n` into it after the tree; not yet measured | `signoff` slack |
| Port skew | within 45.45 ps of the mean (gclk) | *first pass*: 39.9 ps. Second pass: 38.9 ps after the tree (estimate) | `signoff` clocks; scripts/clock_report.tcl |
| Clock slew | at most 60 ps at TT | *first pass*: **101.3 ps**. Second pass: 49.4 ps worst at SS after the tree (estimate) | `signoff` clocks; scripts/clock_report.tcl |
| Data slew | at most 320 ps | *first pass*: **413 ps** SS. The second pass repairs slew after global routing with a 20% margin; not yet measured | `signoff` electrical |
| Routing, DRC, LVS | clean | *first pass*: clean. Second pass: detailed routing started and stopped in its first pass | `signoff` routing, drc, lvs |
| Placed cells | about 48,000 | Second pass: 49,339 plus 5,579 taps and 10 macros after the tree, 1,488 of them hold buffers, and 49,519 after global routing (first pass: 54,944, 6,576 hold buffers) | flow run `base`, `4_1_cts.odb` and `5_1_grt.odb` |
| Starting utilization, outline | 54%, 1.6:1; die area at most 20,713 um2 | 54.0%, die 114.156 x 181.440 um (20,712.5 um2) in both passes | flow run `base` |
| Static IR drop at 1.25 x peak | 3% on VDD and on VDD_MSAA | *first pass*: 1.49% VDD, 1.03% VDD_MSAA, 1.89% VSS at 101.01 mW (the script now counts the macros as sign-off does, runs/ir_drop_model.rst) | scripts/ir_drop.tcl |
| Static IR drop at peak (sign-off) | 3% | *first pass*: 1.18% VDD, 0.82% VDD_MSAA, 1.50% VSS at 80.96 mW | `signoff` ir |
| SLVT share | at most 28% | *first pass*: 16.65%. Second pass: 18.97% (9,395 of 49,519 cells) after global routing | scripts/slvt_share.tcl on `5_1_grt.odb` |
| Idle standard-cell power | at most 15% of full load | *first pass*: **17.65%**. Second pass, with the domain clock gated by work: 10.16% (1.399 of 13.778 mW) on the globally routed database; its final database is not yet measured | scripts/idle_power.sh on `5_1_grt.odb` |
| Domain-off simulation | no always-on output or flop unknown while clamped | *first pass*: passes | scripts/domain_off_sim.sh |
| Scan | 16 chains, one clock and one domain each | 16 chains, each on one clock, one domain and one branch of the clock tree: 7 `u_gate_merge`, 4 `u_gate_flush`, 2 ungated gclk, 2 gclk/VDD_MSAA, 1 hclk; 18 of 18 pass (16 chains and two bad-input cases) on the second pass's globally routed database | scripts/scan_shift_sim.sh on `5_1_grt.odb` |
| Four-state reset | no control output unknown after reset | *first pass*: 2 of 2 pass | scripts/reset_xsim.sh |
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

Closed in the flow: scan chains by clock branch and then by clock leaf after
the tree (hold buffers from 6,576 to 1,488); copies of the clock driver for
registers with a slow clock and for each SRAM clock pin; HB delay cells for
hold repair; repair after global routing, with the switched region kept; a
placement wire estimate fitted to extraction (runs/wire_estimate.rst);
less M2 and M3 capacity for global routing; the IR-drop script, which now
matches sign-off at 1.0 x load; the cause of the routed ECO's DRT-1231
(runs/eco_route_stop.rst). The runs are in runs/closure_steps.rst and
runs/second_pass.rst.

Open:

- The second pass's detailed routing, ECO, whole `signoff run` and own
  checks on the final database. Detailed routing of the kept run started from
  `5_1_grt.odb`, which is equivalent to the synthesized netlist, and was
  stopped in its first pass; `make final` continues from that database. Until the routed block is signed
  off, signoff/pending keeps the first pass's misses: removal in shift, clock
  slew, data slew and idle power.
- gclk skew after the tree is 81.7 ps (registers from 395 to 477 ps at the
  slow corner), which misses the aim of a skew well inside the 45 ps port
  window, though the port registers stay within 38.9 ps of the mean. The
  tree builder balances each gated net on its own, and each branch keeps 34
  to 65 ps of skew inside it. A balance by delay cells at the leaves took
  1,214 cells and was dropped (runs/closure_steps.rst).
- Detailed routing took 2 h 33 min in the first pass. The runs to global
  routing moved demand from M2 and M3 to M4 and M5 and cut the hold buffers
  in the lane columns; a trial of detailed routing on run exp2 still showed
  7,217 violations at 60% of its first pass.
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
- The timing models of the hand-off carry no derate, because the model writer
  ignores it, and hold one clock-to-output delay for the earliest and the
  latest change. Against the block's own timing, the first pass's models match
  the input checks and the clock latency exactly, read setup on the outputs up
  to 12.6 ps worse and hold on the outputs up to 242 ps better, so hold on the
  paths from the block's outputs is signed off flat (Integration, Timing
  models).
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
fixed thread count. The first full pass took about four hours on 8 threads,
2 h 40 min of it in detailed routing, and the ECO with its finish stage about
20 minutes. The second pass reached detailed routing in 75 minutes.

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
