# Afton-TBU

Afton-TBU is the 4x MSAA tile buffer of one GPU shader core. It holds one
32 x 32 pixel tile with four samples a pixel, merges the shaded quads that the
core sends, and writes each finished tile out, resolved to one color a pixel,
as single samples, or as its compressed samples. It is one flat ASAP7 block at
1.1 GHz with ten SRAM macros. The resolve arithmetic, the extension allocator
and the extension memories sit on a switched rail, VDD_MSAA, which the PMIC
turns off when the GPU renders without MSAA.

<img src="runs/routed_block_2_0.png" alt="The routed block of the 2.0 sources" width="240">

The picture is the signed-off block of the mended 2.0 sources (run `mends3`,
[mends_2_0.rst]), with its fill cells left out and the switched region
(orange) in the north-east corner.

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | `81c1c57` | The block | Signed off |
| 1.0.1 | `3dfeca4` | Early and late timing views a corner | Signed off |
| 1.1 | `8bbaae3` | ECO 1: a write to `OVERFLOW_COUNT` clears the count | Signed off |
| 2.0 | main | Every layer again, from sources with ECO 1 and four mends: gclk distributed before it is gated, 10 ps of hold margin, spare cells | `signoff run --record` and `--release` pass (SIGNOFF PASS, run `mends3`, block of `299fe38`); not released: the signal pins are not 1.1's, and the gclk tree targets are missed |

Releases 1.0 and 1.1 rebuild by `make signoff` at `81c1c57` and `8bbaae3`
([history.rst]). ECO 1's stage, patch and sign-off configuration, which the
2.0 layout no longer needs, are kept in eco/, outside the build and CI. They
run at `8bbaae3` (`make eco1`, with the configuration at
signoff/tbu_eco1.toml).

## Targets and results

Release 1.1's figures come from its release run ([release_1_1.rst]).
Release 2.0's come from run `mends3`: the flow of `065d9f3` with the ECO
stages of `299fe38`, signed off by `signoff run --record -j 8` at `299fe38`,
with the own checks, the clock report and the tests built apart run on the
same block and sources ([mends_2_0.rst]). Figures of the SRAMs are estimates
from typical views.

| Target | Limit | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, func and msaa_off | >= 0 at every corner | +17.9 ps SS, +152.3 TT, +210.6 FF; no endpoint below 0 | +15.6 ps SS, +160.3 TT, +223.0 FF; TNS 0 | `signoff` slack |
| Hold, every mode | at least +10 ps (0 in 1.1) | +24.2 ps SS, +18.2 TT, +10.5 FF | +24.9 ps SS, +11.9 TT, +3.1 FF | `signoff` slack |
| Setup and removal, shift | >= 0 | setup +626.9 ps SS, removal +51.2 ps FF | setup +637.7 ps SS, removal +56.3 ps FF | `signoff` slack |
| Port skew | within 45.45 ps of the mean (gclk) | 36.8 ps SS, 29.3 TT, 25.1 FF | 33.9 ps SS, 32.7 TT, 31.9 FF | `signoff` clocks |
| gclk tree at SS | insertion at most 300 ps, skew at most 40 ps (2.0) | 341.7 to 436.4 ps, skew 94.7 ps, 101 delay cells, chains up to 10 (routed, sign-off extraction) | 364.8 to 442.8 ps, skew 78.1 ps | `make clock-report` |
| Clock slew | at most 60 ps at TT | 44.3 ps | 37.5 ps | `signoff` clocks |
| Data slew | at most 320 ps | 255 ps SS, 241 TT, 245 FF | 308 ps SS, 275 TT, 288 FF | `signoff` electrical |
| Routing, DRC, LVS | clean | clean | clean | `signoff` routing, drc, lvs |
| Die area | at most 20,713 um2 | 20,712 um2 | 20,712 um2 | `signoff` goals |
| Cells | about 48,000 | 54,762 placed (43,270 logic cells) | 49,743 routed | scripts/slvt_share.tcl, `signoff` size |
| IR drop at 1.25 x peak | 3% on VDD and on VDD_MSAA | 1.52% VDD, 1.02% VDD_MSAA, 1.87% VSS (`signoff` ir: 1.21%, 0.80%, 1.48%) | 1.49% VDD, 1.02% VDD_MSAA, 1.89% VSS | scripts/ir_drop.tcl |
| SLVT share | at most 28% | 15.92% | 19.03% | scripts/slvt_share.tcl |
| Idle power | at most 15% of full load | 12.24% (1.533 of 12.527 mW) | 10.48% | scripts/idle_power.sh |
| Domain-off | no always-on output or flop unknown while clamped | 3 of 3 pass | 3 of 3 pass | scripts/domain_off_sim.sh |
| Scan | 16 chains, one clock and one domain each | 18 of 18 pass | 18 of 18 pass | scripts/scan_shift_sim.sh |
| Four-state reset | no control output unknown after reset | 2 of 2 pass | 2 of 2 pass | scripts/reset_xsim.sh |
| Quad interval | at most 2.0 cycles | 1.993 | 1.993 | testbench |
| Acceptance to write | at most 8 cycles | 8 | 8 | `make test-latency` |
| Tile flush, R lanes | flush x R at most 1,024 | 256 x 4 = 1,024 | 256 x 4 = 1,024 | testbench |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches (446 of 448) | 100% lines, 100% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 20 of 20, two survivors | 29 of 30 and 20 of 20 | `signoff` mutants |
| Clear's zero window | no mixed count read | 48 of 48 clears, 8 of 8 `grst_n` cases | 48 of 48 clears | scripts/test_clear_window.sh |
| Models | every model holds, every fault variant fails | 18 of 18 | 17 of 17 | `make model` |

## Open items

- Release 2.0's signal pins are not release 1.1's: the flow places them within 1.1's edges and layers, and 433 of 454 lie elsewhere on their edge (up to 69.8 um), so the abstract is not a drop-in, and `make handoff-check`, and with it `make signoff`, fails on that item alone; every other item of the check passes ([mends_2_0.rst]).
- The gclk tree (trial 2) misses the 2.0 targets on the routed block: 341.7 to 436.4 ps at SS, skew 94.7 ps, 101 delay cells, chains of up to 10; the port registers' mean falls 19.8 ps at SS against 1.1, where 100 ps was planned ([release_2_0.rst]).
- Four leaf nets of the 2.0 gclk tree have no load ([release_2_0.rst]).
- The 2.0 block has 5,213 hold cells against 1.1's 1,544, most of what its 54,762 placed cells have over about 48,000; 4,653 of them sit on scan inputs, whose links read under the flow's 20 ps hold margin before repair and 50 to 70 ps at FF after one delay cell ([mends_2_0.rst]).
- No uninterrupted `make signoff` of a 2.0 commit in a clean clone has run; run `mends3`'s ECO tail and its sign-off ran the Makefile's steps by hand in a copy of the sources ([mends_2_0.rst]).
- The mutant `state == DOWN` inverted in `power_changing` of `u_power_sequencer` survives the bench; `make test-domain-clock`, built apart with a probe, fails on it.
- Two implicit else arms of `u_power_sequencer` (lines 105 and 141, the pin not yet following the request) are uncovered.
- Detailed routing takes about an hour and each ECO routing goes over the whole block (run `mends3`: 1 h 3 min, then 43 min twice) ([routing_runtime.rst], [mends_2_0.rst]).
- 1.0's flow leaves four unloaded `u_flush` clock leaf buffers ([release_1_1.rst]).
- The mutant of clamp gate 75 of `u_clamp_extension` survives (DR-28, [release_1_0_1.rst]).
- Pixels with three or four colors slow a stream below one quad every two cycles ([history.rst]).
- R = 3 misses 1,024/R flush cycles ([history.rst]).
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
[mends_2_0.rst]: runs/mends_2_0.rst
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
| `make test` | The CI run: `signoff run --only lock,design,bench,coverage,mutants`, the zero-window test, the LEF pin check's test inputs, the flow through global placement, the floorplan and scan check, `signoff run --early` on the placed database, the acceptance-to-write run and the domain clock test |
| `make bench`, `make mutants` | The testbench, and the testbench with mutants, under `signoff` |
| `make model` | The Murphi models, the control model with the clear handshake among them (outside CI) |
| `make test-clear-window` | The zero-window test of the `OVERFLOW_COUNT` clear, with a synchronizer model that takes each changing bit one cycle late at random |
| `make test-memory`, `make test-lanes`, `make test-latency` | The macro model test, the lane-count test and the acceptance-to-write run, which is built with a probe of the bank macros |
| `make test-domain-clock` | The domain clock test, built with an edge counter on the output of the VDD_MSAA clock gate, which checks that the gate stays closed in ON while the domain is idle and open through DOWN |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | Flow stages into build/flow (flow variant `base`) |
| `make eco` | The timing ECO on the routed block, its finish stage and GDS (flow variant `eco`) |
| `make early`, `make check-floorplan` | The early sign-off and the floorplan, scan and spare-cell check on the placed database |
| `make test-lef-pins`, `make test-spares` | The LEF pin comparison with release 1.1, and the spare-cell check, each on good and bad inputs |
| `make own-checks` | Scan shift, four-state reset, domain-off, SLVT share, idle power and IR drop on `eco/6_final.odb` |
| `make clock-report` | Insertion delay and skew of each clock and each root gate's registers, after the tree and on the routed block at SS, TT and FF, against release 1.1 |
| `make handoff` | The hand-off views of `eco/6_final` in build/handoff, with sign-off's parasitics of that database, and their check |
| `make handoff-check` | The check that the hand-off views in build/handoff agree with each other and with the layout, that the LEF's pins and supply pins equal release 1.1's, and that at every port and corner the timing views read setup and hold no better than the flat block (model_check.txt) |
| `make signoff` | The block from a clean checkout: to GDS and its timing ECO, the whole `signoff run --record`, the own checks, the clock report, the hand-off views, the acceptance-to-write run, the domain clock test, the zero-window test and `signoff run --release`; it fails while any of them fails |

Make `build/` a link to a folder outside the checkout if you want the results
kept there. The flow runs at `NUM_CORES=8`, and its results repeat only at a
fixed thread count. `.ci/run`, which installs what it needs and calls
`make test`, passed in 20 min 16 s with an empty HOME in a clean clone of
commit `8995b09`.
