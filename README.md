# Afton-TBU

Afton-TBU is the 4x MSAA tile buffer of one GPU shader core. It holds one
32 x 32 pixel tile with four samples a pixel, merges the shaded quads that the
core sends, and writes each finished tile out, resolved to one color a pixel,
as single samples, or as its compressed samples. It is one flat ASAP7 block at
1.1 GHz with ten SRAM macros. The resolve arithmetic, the extension allocator
and the extension memories sit on a switched rail, VDD_MSAA, which the PMIC
turns off when the GPU renders without MSAA.

<img src="runs/placed.png" alt="Placed block, switched region in orange" width="240">

The picture is the block after global placement (flow run `base` at commit
`58e9f2c`, see the [run table](runs/index.rst)): the four color and four meta macros in their bank
bands, the switched region in the north-east corner with the two extension
macros, and the write-out below it.

## Targets and results

Figures come from commit `58e9f2c` unless the row names another run. The block
is **not signed off**: the clock tree, routing, GDS and the whole `signoff` run
are still to come, so every timing, IR and power figure below is from global
placement or earlier and is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| gclk, func, SS, setup | 909 ps: WNS >= 0 at sign-off, >= -45 ps at placement | WNS -40.7 ps, TNS -79.6 ps at global placement, ideal clocks, 4 endpoints below 0 (write-out head to `out_data`) | flow run `base`, `3_3_place_gp` |
| Placed cells | about 48,000 | 45,724 at synthesis, 44,318 at global placement plus 5,545 taps (no tree or hold cells yet) | flow run `base` |
| Starting utilization, outline | 54%, 1.6:1 | 54.0%, core 111.996 x 179.280 um, die 114.156 x 181.440 um; 57.0% after global placement | flow run `base`, floorplan report |
| Quad interval | at most 2.0 cycles | 1.993 | testbench `+test=workload` |
| Tile flush, R lanes | flush x R at most 1,024 | 256 x 4 = 1,024 | testbench `+test=workload` |
| Resolve lanes R | 2 to 4 | 4 | `CONFIG.RESOLVE_LANES` |
| Static IR drop at 1.25 x peak | 3% on VDD and on VDD_MSAA | 1.14% VDD, 0.72% VDD_MSAA, 1.45% VSS on the first floorplan; on this commit's placement the script stops at its own power check (signoff/pending `ir_drop`) | scripts/ir_drop.tcl, cell power an estimate (runs/power_grid.rst) |
| SLVT share | at most 28% | 19.7% at global placement (25.2% at synthesis) | flow run `base`, scripts/slvt_share.tcl |
| Idle standard-cell power | at most 15% of full load | 9.4% (0.667 of 7.10 mW) | scripts/idle_power.sh on a placed database of an earlier RTL round, no clock tree, typical corner |
| Domain-off simulation | no always-on output or flop unknown while clamped | passes on the synthesized netlist, and catches a missing clamp | scripts/domain_off_sim.sh; not yet on a final netlist |
| Scan | 16 chains, one clock and one domain each | 13 gclk/VDD, 2 gclk/VDD_MSAA, 1 hclk; the floorplan check traces all 16, and the shift simulation passes all 16 and holds `msaa_power_request` high throughout | flow/scan_stitch.tcl, scripts/check_floorplan.tcl, scripts/scan_shift_sim.sh |
| Port budgets | 410, 455 and 1,250 ps | in the SDC, held by `signoff --early` | constraints/ |
| Coverage | 90% lines and branches | 100% lines, 100% branches | `signoff --only coverage` |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | scripts/reset_xsim.sh |
| Mutants | 26 of 30, 14 of 20 control | passes, two survivors (see Open) | `signoff --only mutants` |

## Status

Closed at commit `58e9f2c`: the specification, the interface and the review
table; the two Murphi models; the full-size RTL at R = 4 and its testbench (12
runs, all passing, 100% coverage); the constraints of the three modes and the
UPF; the flow through global placement with the project's floorplan, power
grid, scan swap and stitching; placed timing within the milestone goal of
-45 ps. CI (`make test`) passed on a clean clone of the previous commit in 28
minutes.

Open:

- The clock tree, timing repair, routing, GDS and hand-off views are not built,
  so the whole `signoff run` has not been made and nothing is signed off.
- A quad that reaches its lane stage I1 in a read slot waits there a cycle,
  so it is written nine cycles after it is accepted, against the requirements'
  eight (signoff/pending key `accept_to_write`).
- A stream in which most pixels keep three or four colors runs slower than one
  quad every two cycles, because four lanes share two extension macros (2.222
  cycles a quad on same-pixel bursts, 2.091 with concurrent flushes). The
  stated shading mix meets the target.
- R = 3 flushes in two steps a quad and misses 1,024/R cycles. R = 2 and 4 are
  the usable settings, and scripts/test_lanes.sh shows R = 3 failing.
- The scan chains are split 13/2/1 rather than the planned 11/4/1, because
  only 1,062 of the 7,640 scan flops sit in `u_msaa`; the split keeps the
  longest chain short.
- Two mutants survive: a clamp input stuck open in `tbu_clamp`, which only
  the four-state domain-off simulation can show, and the flush's read-ahead
  request for resolved quads stuck at 0, which changes no beat and no flush
  time that the testbench measures.
- The IR script stops on this commit's placement: scaling the default cell
  activity (62.4 mW) down to the 35 mW estimate leaves 64 cells below their
  own leakage, which the script refuses (signoff/pending `ir_drop`). The IR
  figures in the table are from the first floorplan.
- The IR, idle-power and domain-off figures rest on placement without a clock
  tree or extraction, and the SRAM views are typical only.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command, which
judges everything that this project builds), OpenROAD-flow-scripts at
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout and Python 3. `make model` also needs Rumur (Debian package
`rumur`).

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: `signoff run --only lock,design,bench,mutants`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench`, `make mutants` | The testbench, and the testbench with mutants, under `signoff` |
| `make model` | The two Murphi models (outside CI) |
| `make test-memory`, `make test-lanes` | The macro model test and the lane-count test |
| `make synth`, `make floorplan`, `make global-place`, `make place` | Flow stages into build/flow |
| `make early`, `make check-floorplan` | The early sign-off and the floorplan check on the placed database |
| `make own-checks` | Scan shift, four-state reset, domain-off, SLVT share and IR drop on the synthesized and placed design; `make idle-power` after detailed placement |

Make `build/` a link to a folder outside the checkout if you want the results
kept there. The flow runs at `NUM_CORES=8`, and its results repeat only at a
fixed thread count.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, models, design review |
| rtl/ | the RTL, one module per file |
| memory/ | the project's simulation models of the three macros |
| tb/ | the self-checking testbench and its reference model |
| model/ | the Murphi models and their runner |
| constraints/, upf/ | SDC of the three modes, and the power intent |
| flow/ | ORFS settings and the project's floorplan, power grid, scan and placement hooks |
| scripts/, tests/ | the project's own checks and their test inputs |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, their records and the layout picture |
