# Afton-TBU

Afton-TBU is the 4x MSAA tile buffer of one GPU shader core. It holds one
32 x 32 pixel tile with four samples a pixel, merges the shaded quads that the
core sends, and writes each finished tile out, resolved to one color a pixel,
as single samples, or as its compressed samples. It is one flat ASAP7 block at
1.1 GHz with ten SRAM macros. The resolve arithmetic, the extension allocator
and the extension memories sit on a switched rail, VDD_MSAA, which the PMIC
turns off when the GPU renders without MSAA.

<img src="runs/routed_block.png" alt="The routed block, switched region in orange" width="240">

The picture is the routed block after its timing ECO (flow variant `eco`, see
the [run table](runs/index.rst)), drawn without its fill: the four color and
four meta macros in their bank bands, the lane columns between them, the
switched region in the north-east corner with the two extension macros, and
the write-out below it. The blue cells inside the region are buffers that the
flow added there, which are on VDD_MSAA too.

## Targets and results

The block is **not signed off**. The whole `signoff run` on the routed block
ends in SIGNOFF FAIL on three checks: `slack` (removal in scan shift),
`clocks` (clock slew) and `electrical` (data slew). Every other check passes,
DRC and LVS included. With those three in signoff/pending, a second whole
run ends in SIGNOFF OPEN (26 passed, the record check included). The own
checks pass except idle power. Figures come
from flow run `base` (8 threads, flow of commit `5cab47b`) and its ECO,
flow variant `eco` (ECO scripts of commit `30fa6ec`), and from the whole
`signoff run signoff/tbu.toml --record` on `eco/6_final.odb` and
`eco/6_final.gds`, whose figures are in runs/signoff.csv. SRAM timing and
power rest on the macros' typical views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func and msaa_off | WNS >= 0 at SS, FF and TT | +10.6 ps SS, +123.3 ps TT, +169.6 ps FF; no failing endpoint (was -65.0 ps, 121 endpoints, before the ECO) | `signoff` slack |
| Setup, shift (100 MHz) | WNS >= 0 | +641.6 ps SS | `signoff` slack |
| Hold, func and msaa_off | >= 0 at every corner | +0.06 ps FF (a scan input in `u_writeout`), +6.0 ps TT, +5.0 ps SS | `signoff` slack |
| Hold and removal, shift | >= 0 | **-75.9 ps SS**, -63.5 ps TT, -54.7 ps FF: removal of `grst_n` at the reset synchronizer, 2 endpoints | `signoff` slack |
| Output setup (`out_*`, 455 ps) | >= 0 | passes after the ECO (was -7.5 ps at `out_data[9]`) | `signoff` slack |
| Port skew | within 45.45 ps of the mean (gclk) | 39.9 ps SS at `u_writeout/slot_data[149]` | `signoff` clocks |
| Clock slew | at most 60 ps at TT | **101.3 ps**, 23 of 7,836 clock pins over | `signoff` clocks |
| Data slew | at most 320 ps | **413 ps** SS, 48 pins over at SS, 45 at TT, 110 at FF | `signoff` electrical |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | `signoff` routing, drc, lvs |
| Placed cells | about 48,000 | 54,944 plus 5,545 taps and 10 macros, of which 6,576 are hold buffers on the scan chains (see Open) | flow run `base` |
| Starting utilization, outline | 54%, 1.6:1 | 54.0%, core 111.996 x 179.280 um, die 114.156 x 181.440 um (20,712.5 um2); 62.3% routed | flow run `base` |
| Static IR drop at 1.25 x peak | 3% on VDD and on VDD_MSAA | 1.49% VDD, 1.03% VDD_MSAA, 1.89% VSS at 101.01 mW (1.19%, 0.83%, 1.51% at 1.0 x) | scripts/ir_drop.tcl on `eco/6_final.odb` |
| Static IR drop at peak (sign-off) | 3% | 1.18% VDD, 0.82% VDD_MSAA, 1.50% VSS at 80.96 mW | `signoff` ir |
| SLVT share | at most 28% | 16.65% (9,148 of 54,944 cells) | scripts/slvt_share.tcl on `eco/6_final.odb` |
| Idle standard-cell power | at most 15% of full load | **17.65%** (2.148 of 12.167 mW), typical corner, zero-delay activity: a miss | scripts/idle_power.sh on `eco/6_final.odb` |
| Domain-off simulation | no always-on output or flop unknown while clamped | passes (3 of 3 with its two bad-input cases), and every domain output passes through a clamp | scripts/domain_off_sim.sh on `eco/6_final.odb` |
| Scan | 16 chains, one clock and one domain each | 12 gclk/VDD, 3 gclk/VDD_MSAA, 1 hclk; 18 of 18 pass (16 chains and two bad-input cases) | scripts/scan_shift_sim.sh on `eco/6_final.odb` |
| Four-state reset | no control output unknown after reset | 2 of 2 pass | scripts/reset_xsim.sh on `eco/6_final.odb` |
| Quad interval | at most 2.0 cycles | 1.993 | testbench `+test=workload` |
| Acceptance to write | at most 8 cycles without contention | 8, and 7 for a quad that skips I1 (RTL) | `scripts/test_latency.sh` (`+test=latency`) |
| Tile flush, R lanes | flush x R at most 1,024 | 256 x 4 = 1,024 | testbench `+test=workload` |
| Resolve lanes R | 2 to 4 | 4 | `CONFIG.RESOLVE_LANES` |
| Coverage | 90% lines and branches | 100% lines (900 of 900), 100% branches (375 of 375) | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 20 of 20, two survivors (see Open) | `signoff` mutants |
| Power at peak load | (no limit) | 80.96 mW on `+test=peak` at TT, 67.36 mW of it in the macros (the command adds the specification's macro figures to their Liberty power) | `signoff` power |

## Status

RTL freeze holds for the RTL of commit `58e9f2c`, the last commit that
changed rtl/ or memory/. Coverage is in CI. Any later RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification, the interface and the review table; the two Murphi
models; the full-size RTL at R = 4 and its testbench (12 runs, 100% coverage);
the constraints of the three modes and the UPF; the flow from synthesis to GDS
with the project's floorplan, power grid, scan swap and stitching, clock tree,
legalization around the switched region and timing repair; the timing ECO by
threshold-voltage swaps (`make eco`); the whole `signoff run` on the routed
block; the own checks on the final database; the hand-off views
(`make handoff`, all checks pass on `eco/6_final`). `make signoff` chains all
of them; its parts ran one by one for these figures, not as one command.

Open, each with its figure in signoff/pending where it is a miss:

- Removal in scan shift (`tbu:slack:removal/shift/*`). `grst_n` is a tester
  input in shift and reaches the reset synchronizer's asynchronous pins 55 to
  76 ps inside their removal time, because those two flops sit at the end of
  the long ungated clock branch. The fix is two HB4 delay cells on that net,
  which needs an ECO that routes.
- Clock slew (`tbu:clocks:slew/*`). Five leaf nets carry registers that
  detailed placement put 30 to 95 um from their leaf buffer. The fix is a copy
  of each leaf buffer at those registers (tried on the database, not routed).
- Data slew (`tbu:electrical:slew/*`). 48 pins at SS lie above 320 ps on long
  extracted nets, most in `u_msaa`. Faster driver flavors fixed too few
  (runs/routed_block.rst); they need buffers.
- The three above need an ECO that adds cells and routes again. The first
  such ECO (55 resized cells, 15 slew and 41 hold buffers) stopped in
  detailed routing on DRT-1231, a pin with no access point on an untouched
  net, after 75 minutes. The closing notes suggest unrouting those nets too
  and routing again.
- Idle power is 17.65% of full load against 15% (`idle_power`). 1.10 of the
  2.15 mW come from `u_gate_msaa`, which stays open while the domain is on:
  the sequencer's `domain_clock_enable` holds it, so the 402 ungated flops of
  `u_msaa` (the allocator's free map alone is 256) and the tree below the gate
  toggle in idle. Closing that gate while the domain has no work needs an RTL
  change and a new layout, and would leave about 8.7% (an estimate from the
  measured run). The 29 delay buffers that balance the ungated gclk branch
  take another 0.22 mW.
- Hold at the fast corner is +0.06 ps, on scan inputs and one macro input. The
  GPU top's flat timing reads hold inside a block a few picoseconds worse than
  the block alone, so the block should keep that margin.
- The scan chains need 6,576 hold buffers, because they are stitched by
  location before the tree and neighbours often sit on branches of very
  different latency. Ordering the chains by clock branch should remove most
  of them. They raise the cell count to 54,944.
- A stream in which most pixels keep three or four colors runs slower than one
  quad every two cycles, because four lanes share two extension macros (2.222
  cycles a quad on same-pixel bursts, 2.091 with concurrent flushes). The
  stated shading mix meets the target.
- R = 3 flushes in two steps a quad and misses 1,024/R cycles. R = 2 and 4 are
  the usable settings, and scripts/test_lanes.sh shows R = 3 failing.
- The scan chains are split 12/3/1 rather than the planned 11/4/1, because
  only about 1,060 of the 7,640 scan flops sit in `u_msaa`.
- Two mutants survive, and both change nothing that the ports show. One
  sticks `u_input`'s head-address reload when the queue holds one quad, which
  only rewrites the head register while the queue empties; the next push
  reloads it from the pins. The other holds one allocation clamp open, which
  matters only if the clamps close between a grant and its write, that is at
  a power fault, where the interface leaves the tile's data undefined. The
  four-state domain-off simulation catches that one.
- A tile lost at a power fault keeps its pixels' extension pointers. If that
  tile is flushed after the next power-up, its entries may be freed a second
  time, so the allocator's free count could exceed the free entries. This was
  found by reasoning and has not been tested.
- Detailed placement cannot legalize the switched region's group directly
  (DPL-0017), so each side of the region edge is legalized in its own pass
  (flow/legalize.tcl). The stock repair after global routing is skipped,
  since it stalled in the router's pin access.
- Detailed routing takes 2 h 33 min on 8 threads, most of it in the first
  four passes on M2 and M3, where the lane columns are packed close to full.
- Each call of `make final`, and so of every target after it, merges the
  base GDS again (about a minute), though nothing before it changed, because
  the stock flow's merged GDS depends on its phony `check-klayout` target.
- The timing models of the hand-off carry no derate, because the model writer
  ignores it (doc/integration.rst).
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
| `make test` | The CI run: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench`, `make mutants` | The testbench, and the testbench with mutants, under `signoff` |
| `make model` | The two Murphi models (outside CI) |
| `make test-memory`, `make test-lanes`, `make test-latency` | The macro model test, the lane-count test and the acceptance-to-write run, which is built with a probe of the bank macros |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | Flow stages into build/flow (flow variant `base`) |
| `make eco` | The timing ECO on the routed block, its finish stage and GDS (flow variant `eco`) |
| `make early`, `make check-floorplan` | The early sign-off and the floorplan check on the placed database |
| `make own-checks` | Scan shift, four-state reset, domain-off, SLVT share, idle power and IR drop on `eco/6_final.odb` |
| `make handoff` | The hand-off views of `eco/6_final` in build/handoff |
| `make signoff` | The block from a clean checkout to GDS and its ECO, the whole `signoff run`, the own checks and the hand-off views; it fails while any of them fails |

Make `build/` a link to a folder outside the checkout if you want the results
kept there. The flow runs at `NUM_CORES=8`, and its results repeat only at a
fixed thread count. The first full pass takes about four hours on 8 threads, 2 h 40 min of it in
detailed routing, and the ECO with its finish stage about 20 minutes.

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
