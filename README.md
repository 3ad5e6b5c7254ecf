# Afton-TBU

Afton-TBU is the 4x MSAA tile buffer of one GPU shader core. It holds one
32 x 32 pixel tile with four samples a pixel, merges the shaded quads that the
core sends, and writes each finished tile out, resolved to one color a pixel,
as single samples, or as its compressed samples. It is one flat ASAP7 block at
1.1 GHz with ten SRAM macros. The resolve arithmetic, the extension allocator
and the extension memories sit on a switched rail, VDD_MSAA, which the PMIC
turns off when the GPU renders without MSAA.

<img src="runs/global_route.png" alt="Block at global routing, switched region in orange" width="240">

The picture is the block at global routing (flow run `base`, see the
[run table](runs/index.rst)): the four color and four meta macros in their
bank bands, the lane columns between them, the switched region in the
north-east corner with the two extension macros, and the write-out below it.

## Targets and results

The block is **not signed off**. Detailed routing of the first full pass was
still running when these figures were taken, so there is no GDS, no extracted
timing and no whole `signoff run` yet. Figures come from flow run `base`
(8 threads) with the flow of commit `5cab47b`, unless the row names another
source. Every timing, IR and power figure below is an estimate from placement
or global routing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| gclk, func, setup | WNS >= 0 at sign-off (909 ps, SS) | -38.2 ps, TNS -530 ps at global routing, propagated clocks; +0.73 ps after the repair of the clock tree stage (placement estimate) | flow run `base`, `5_1_grt` report |
| Hold | >= 0 at sign-off (fast corner) | -2.1 ps at global routing; +11.96 ps after the clock tree stage's repair, margin 15 ps | flow run `base`, `5_1_grt` report |
| Placed cells | about 48,000 | 54,944 plus 5,545 taps after the tree, of which 6,576 are hold buffers on the scan chains (see Open); 44,325 at detailed placement | flow run `base` |
| Starting utilization, outline | 54%, 1.6:1 | 54.0%, core 111.996 x 179.280 um, die 114.156 x 181.440 um (20,712.5 um2); 62.3% at global routing | flow run `base` |
| Global routing | no overflow | 0 overflow; M3 48.7%, M2 37.6% | flow run `base`, `5_1_grt` |
| Quad interval | at most 2.0 cycles | 1.993 | testbench `+test=workload` |
| Tile flush, R lanes | flush x R at most 1,024 | 256 x 4 = 1,024 | testbench `+test=workload` |
| Resolve lanes R | 2 to 4 | 4 | `CONFIG.RESOLVE_LANES` |
| Static IR drop at 1.25 x peak | 3% on VDD and on VDD_MSAA | 1.14% VDD, 0.72% VDD_MSAA, 1.45% VSS on the first floorplan; the script stops on later placements at its own power check (signoff/pending `ir_drop`) | scripts/ir_drop.tcl at commit `58e9f2c`, cell power an estimate (runs/power_grid.rst) |
| SLVT share | at most 28% | 16.52% (9,076 of 54,944 cells) at global routing; 25.2% at synthesis | flow run `base`, scripts/slvt_share.tcl on `5_1_grt.odb` |
| Idle standard-cell power | at most 15% of full load | **16.49%** (2.330 of 14.131 mW), placement estimate, typical corner, zero-delay activity: a miss | scripts/idle_power.sh on `5_1_grt.odb` |
| Domain-off simulation | no always-on output or flop unknown while clamped | passes on `5_1_grt.odb`, and every domain output passes through a clamp (the earlier clock tree run had 37 unclamped inputs, fixed by joining the buffer chains to the region) | scripts/domain_off_sim.sh |
| Scan | 16 chains, one clock and one domain each | 12 gclk/VDD, 3 gclk/VDD_MSAA, 1 hclk; the shift simulation passes all 16 chains on `5_1_grt.odb` (18 of 18 with its own bad-input cases) | scripts/scan_shift_sim.sh |
| Four-state reset | no control output unknown after reset | passes on `5_1_grt.odb` | scripts/reset_xsim.sh |
| Coverage | 90% lines and branches | 100% lines (900 of 900), 100% branches (375 of 375) | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | passes, two survivors (see Open) | `signoff --only mutants`, commit `58e9f2c` |
| Logic checks on the routed netlist | equiv, rtl, structure, crossings, size, gatesim | all pass on `5_1_grt.odb` (detailed routing adds no cell) | `signoff --only` runs with `files.odb` set to `5_1_grt.odb` |

## Status

RTL freeze is declared at this landing for the RTL of commit `58e9f2c`, the
last commit that changed rtl/ or memory/. Coverage is in CI from this landing
on. Any later RTL change needs a reason from a report, a review or a failing
test.

Closed: the specification, the interface and the review table; the two Murphi
models; the full-size RTL at R = 4 and its testbench (12 runs, 100% coverage);
the constraints of the three modes and the UPF; the flow through global
routing with the project's floorplan, power grid, scan swap and stitching,
clock tree, legalization around the switched region and timing repair; the
own checks on the final database (scan shift, reset, domain-off with a
crossing check, idle power, SLVT), run on the globally routed database. The
IR script still stops at its own power check (see Open).
The hand-off script (`make handoff`) has run on the placed and clock tree
databases only, and `make signoff` has not run yet, since both need the
routed block.

Open:

- Detailed routing of the first full pass was still running, so there is no
  GDS, no hand-off view from a routed block and no whole `signoff run`. Its
  passes left 20,194, 3,260, 2,580, 100, 5, 4 and 4 violations, mostly
  end-of-line keep-out on M2 and spacing on M3; the first four took 34, 47,
  29 and 23 minutes on 8 threads (runs/clock_tree.rst). The lane columns are packed close to full, and the
  global router reserves only the platform's 25% of each layer: spreading
  those columns and reserving more of M2 and M3 is the next step.
- Idle power is 16.49% of full load at global routing, against 15%
  (signoff/pending `idle_power`). On the previous clock tree run the tree
  alone took 1.11 mW of the 2.33 mW in idle, and the ungated flops 0.88 mW.
- The scan chains need 6,576 hold buffers, because they are stitched by
  location before the tree and neighbours often sit on branches of very
  different latency. Ordering the chains by clock branch should remove most
  of them. They raise the cell count to 54,944.
- A quad that reaches its lane stage I1 in a read slot waits there a cycle,
  so it is written nine cycles after it is accepted, against the requirements'
  eight (signoff/pending `accept_to_write`).
- A stream in which most pixels keep three or four colors runs slower than one
  quad every two cycles, because four lanes share two extension macros (2.222
  cycles a quad on same-pixel bursts, 2.091 with concurrent flushes). The
  stated shading mix meets the target.
- R = 3 flushes in two steps a quad and misses 1,024/R cycles. R = 2 and 4 are
  the usable settings, and scripts/test_lanes.sh shows R = 3 failing.
- The scan chains are split 12/3/1 rather than the planned 11/4/1, because
  only about 1,060 of the 7,640 scan flops sit in `u_msaa`.
- Two mutants survive: a clamp input stuck open in `tbu_clamp`, which only
  the four-state domain-off simulation can show, and the flush's read-ahead
  request for resolved quads stuck at 0, which changes no beat and no flush
  time that the testbench measures.
- Detailed placement cannot legalize the switched region's group directly
  (DPL-0017), so each side of the region edge is legalized in its own pass
  (flow/legalize.tcl). The stock repair after global routing is skipped,
  since it stalled in the router's pin access; timing is repaired after the
  tree and is to be finished by ECO on the routed database.
- The timing models of the hand-off carry no derate, because the model writer
  ignores it (doc/integration.rst).
- The SRAM views are typical only, so every figure that involves them is an
  estimate.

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
| `make test-memory`, `make test-lanes` | The macro model test and the lane-count test |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | Flow stages into build/flow |
| `make early`, `make check-floorplan` | The early sign-off and the floorplan check on the placed database |
| `make own-checks` | Scan shift, four-state reset, domain-off, SLVT share, IR drop and idle power on the final database |
| `make handoff` | The hand-off views in build/handoff |
| `make signoff` | The block from a clean checkout to GDS, the whole `signoff run`, the own checks and the hand-off views; it fails while any of them fails |

Make `build/` a link to a folder outside the checkout if you want the results
kept there. The flow runs at `NUM_CORES=8`, and its results repeat only at a
fixed thread count. The first full pass takes several hours, most of it in
detailed routing.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, models, design review |
| rtl/ | the RTL, one module per file |
| memory/ | the project's simulation models of the three macros |
| tb/ | the self-checking testbench and its reference model |
| model/ | the Murphi models and their runner |
| constraints/, upf/ | SDC of the three modes, and the power intent |
| flow/ | ORFS settings and the project's floorplan, power grid, scan, placement, clock tree and finishing hooks |
| scripts/, tests/ | the project's own checks, the hand-off and sign-off scripts, and their test inputs |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, their records and the layout picture |
