# Afton-TBU

Afton-TBU is the 4x MSAA tile buffer of one GPU shader core. It holds one
32 x 32 pixel tile with four samples a pixel, merges the shaded quads that the
core sends, and writes each finished tile out, resolved to one color a pixel,
as single samples, or as its compressed samples. It is one flat ASAP7 block at
1.1 GHz with ten SRAM macros. The resolve arithmetic, the extension allocator
and the extension memories sit on a switched rail, VDD_MSAA, which the PMIC
turns off when the GPU renders without MSAA.

<img src="runs/routed_block.png" alt="The routed block of release 1.0" width="240">

The picture is release 1.0's routed block after its ECO ([release_1_0.rst]),
without fill, with the switched region (orange) in the north-east corner.

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | `81c1c57` | The block | Signed off |
| 1.0.1 | `3dfeca4` | Early and late timing views a corner | Signed off |
| 1.1 | `8bbaae3` | ECO 1: a write to `OVERFLOW_COUNT` clears the count | Signed off |
| 2.0 | main | Every layer again, from sources with ECO 1: gclk distributed before it is gated, 10 ps of hold margin, spare cells | In progress on main, not signed off |

Releases 1.0 and 1.1 rebuild by `make signoff` at `81c1c57` and `8bbaae3`
([history.rst]).

## Targets and results

Release 1.1's figures come from its release run ([release_1_1.rst]).
Release 2.0's come from the runs that the cells name ([release_2_0.rst]);
function figures are on the RTL of commit `eee4949`. Figures of the SRAMs
are estimates from typical views.

| Target | Limit | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, func and msaa_off | >= 0 at every corner | not yet measured | +15.6 ps SS, +160.3 TT, +223.0 FF; TNS 0 | `signoff` slack |
| Hold, every mode | at least +10 ps (0 in 1.1) | not yet measured | +24.9 ps SS, +11.9 TT, +3.1 FF | `signoff` slack |
| Setup and removal, shift | >= 0 | not yet measured | setup +637.7 ps SS, removal +56.3 ps FF | `signoff` slack |
| Port skew | within 45.45 ps of the mean (gclk) | not yet measured | 33.9 ps SS, 32.7 TT, 31.9 FF | `signoff` clocks |
| gclk tree at SS | insertion at most 300 ps, skew at most 40 ps (2.0) | trial 2 after the tree: 364.8 to 430.0 ps, skew 65.2 ps (run `tree2`, placement estimate) | 364.8 to 442.8 ps, skew 78.1 ps | `make clock-report`, flow/clock_balance.tcl |
| Clock slew | at most 60 ps at TT | not yet measured | 37.5 ps | `signoff` clocks |
| Data slew | at most 320 ps | not yet measured | 308 ps SS, 275 TT, 288 FF | `signoff` electrical |
| Routing, DRC, LVS | clean | not yet measured | clean | `signoff` routing, drc, lvs |
| Die area | at most 20,713 um2 | not yet measured | 20,712 um2 | `signoff` goals |
| Cells | about 48,000 | not yet measured | 49,743 routed | scripts/slvt_share.tcl |
| IR drop at 1.25 x peak | 3% on VDD and on VDD_MSAA | not yet measured | 1.49% VDD, 1.02% VDD_MSAA, 1.89% VSS | scripts/ir_drop.tcl |
| SLVT share | at most 28% | not yet measured | 19.03% | scripts/slvt_share.tcl |
| Idle power | at most 15% of full load | not yet measured | 10.48% | scripts/idle_power.sh |
| Domain-off | no always-on output or flop unknown while clamped | not yet measured | 3 of 3 pass | scripts/domain_off_sim.sh |
| Scan | 16 chains, one clock and one domain each | not yet measured | 18 of 18 pass | scripts/scan_shift_sim.sh |
| Four-state reset | no control output unknown after reset | not yet measured | 2 of 2 pass | scripts/reset_xsim.sh |
| Quad interval | at most 2.0 cycles | not yet measured | 1.993 | testbench |
| Acceptance to write | at most 8 cycles | 8 (`eee4949`) | 8 | `make test-latency` |
| Tile flush, R lanes | flush x R at most 1,024 | not yet measured | 256 x 4 = 1,024 | testbench |
| Coverage | 90% lines and branches | 100% lines (1,036 of 1,036), 100% branches (441 of 441) on `eee4949` | 100% lines, 100% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20, the same survivor (`eee4949`) | 29 of 30 and 20 of 20 | `signoff` mutants |
| Clear's zero window | no mixed count read | 48 of 48 clears (`eee4949`) | 48 of 48 clears | scripts/test_clear_window.sh |
| Models | every model holds, every fault variant fails | 17 of 17 (`eee4949`) | 17 of 17 | `make model` |

## Open items

- Release 2.0 is not built or signed off: trial 2 has run through global routing only ([release_2_0.rst]).
- The gclk tree of trial 2 misses its targets: 364.8 to 430.0 ps at SS after the tree, skew 65.2 ps, balancing chains of up to 10 cells, against at most 300 ps, 40 ps and two cells ([release_2_0.rst]).
- Hold of at least +10 ps and the clock network power of 2.0 are not measured on a routed block yet; the port registers lie 29.8 ps from the mean after the tree of trial 2 ([release_2_0.rst]).
- The spare cells and the tied-on gates have not run through routing and sign-off, and sign-off's structure check has not yet judged the spares ([release_2_0.rst]).
- Release 2.0's hand-off views, with the LEF's pins and supplies compared with 1.1's, are not written yet ([release_2_0.rst]).
- No uninterrupted `make signoff` of a release commit has run ([release_1_1.rst]).
- Detailed routing takes 1 h 13 min against an aim of about an hour ([routing_runtime.rst]).
- Worst hold at FF is +10.8 ps in 1.0 and +3.1 ps in 1.1 ([release_1_1.rst]).
- gclk skew (68.8 ps in 1.0, 78.1 ps in 1.1) is not well inside the 45 ps port window ([release_1_1.rst]).
- 1.0's flow leaves four unloaded `u_flush` clock leaf buffers ([release_1_1.rst]).
- The mutant of clamp gate 75 of `u_clamp_extension` survives (DR-28, [release_1_0_1.rst]).
- Pixels with three or four colors slow a stream below one quad every two cycles ([history.rst]).
- R = 3 misses 1,024/R flush cycles ([history.rst]).
- The acceptance-to-write run needs its own build for its probe ([history.rst]).
- The switched region is legalized one side at a time (DPL-0017, [first_placement.rst]).
- Each `make final` merges the base GDS again ([history.rst]).
- The timing views are checked under two drivers and loads only ([release_1_0_1.rst]).
- The SRAM views are typical only ([release_1_0.rst]).
- Nothing bounds the passes of ECO 1's marker stage ([release_1_1.rst]).
- ECO 1 rerouted 696 nets against at most 700 ([release_1_1.rst]).
- The zero-window test runs at 909 ps only (DR-30, [history.rst]).
- The control model misses crossings on different edges after `grst_n` (DR-32, [history.rst]).
- The 1.1 testbench passes an extra clear inside a held clear's 20 hclk cycles ([history.rst]).

[first_placement.rst]: runs/first_placement.rst
[history.rst]: runs/history.rst
[release_1_0.rst]: runs/release_1_0.rst
[release_1_0_1.rst]: runs/release_1_0_1.rst
[release_1_1.rst]: runs/release_1_1.rst
[release_2_0.rst]: runs/release_2_0.rst
[routing_runtime.rst]: runs/routing_runtime.rst

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command, which
judges everything that this project builds), OpenROAD-flow-scripts at
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout and Python 3. `make model` also needs Rumur (Debian package
`rumur`).

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: `signoff run --only lock,design,bench,coverage,mutants`, the zero-window test, the LEF pin check's test inputs, the flow through global placement, the floorplan and scan check, `signoff run --early` on the placed database, and the acceptance-to-write run |
| `make bench`, `make mutants` | The testbench, and the testbench with mutants, under `signoff` |
| `make model` | The Murphi models, the control model with the clear handshake among them (outside CI) |
| `make test-clear-window` | The zero-window test of the `OVERFLOW_COUNT` clear, with a synchronizer model that takes each changing bit one cycle late at random |
| `make test-memory`, `make test-lanes`, `make test-latency` | The macro model test, the lane-count test and the acceptance-to-write run, which is built with a probe of the bank macros |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | Flow stages into build/flow (flow variant `base`) |
| `make eco` | The timing ECO on the routed block, its finish stage and GDS (flow variant `eco`) |
| `make early`, `make check-floorplan` | The early sign-off and the floorplan, scan and spare-cell check on the placed database |
| `make test-lef-pins`, `make test-spares` | The LEF pin comparison with release 1.1, and the spare-cell check, each on good and bad inputs |
| `make own-checks` | Scan shift, four-state reset, domain-off, SLVT share, idle power and IR drop on `eco/6_final.odb` |
| `make clock-report` | Insertion delay and skew of each clock and each root gate's registers, after the tree and on the routed block at SS, TT and FF, against release 1.1 |
| `make handoff` | The hand-off views of `eco/6_final` in build/handoff, with sign-off's parasitics of that database, and their check |
| `make handoff-check` | The check that the hand-off views in build/handoff agree with each other and with the layout, that the LEF's pins and supply pins equal release 1.1's, and that at every port and corner the timing views read setup and hold no better than the flat block (model_check.txt) |
| `make signoff` | The block from a clean checkout: to GDS and its timing ECO, the whole `signoff run --record`, the own checks, the clock report, the hand-off views, the acceptance-to-write run, the zero-window test and `signoff run --release`; it fails while any of them fails |

Make `build/` a link to a folder outside the checkout if you want the results
kept there. The flow runs at `NUM_CORES=8`, and its results repeat only at a
fixed thread count. `.ci/run`, which installs what it needs and calls
`make test`, passed in 9 min 23 s with an empty HOME in a clean clone of
commit `14dd379`.
