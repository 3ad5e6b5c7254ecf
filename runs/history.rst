Release history
===============

Releases 1.0, 1.0.1 and 1.1 were built from the RTL of ``4513b7e``, release
1.1 through a patch applied to a copy of the sources. Release 2.0 is built on
main from sources that hold ECO 1, so main no longer builds releases 1.0 and
1.1. They rebuild by ``make signoff`` at ``81c1c57`` and ``8bbaae3``. This
page keeps how they were built and signed off, their figures and the state of
the work at release 1.1. Each release has its own record with the reports.

Release 1.0
-----------

Release 1.0 (commit ``81c1c57``, flow and ECO ``db1e6b3``, RTL ``4513b7e``)
was rebuilt by ``make signoff`` from a clean clone (the release run of
:doc:`release_1_0`). The clone's first call stopped in the ECO stage (commit
``8ae498c``), whose threshold-voltage repair chose a buffer of another
outline for a delay cell, and the second call, after the fix (commits
``1b5f2d4`` and ``db1e6b3``), went on from the routed database. A single call
in a new clean clone of commit ``81c1c57`` then passed all ten steps in
2 h 24 min with the same figures, the lock check included.

RTL freeze held for the RTL of commit ``4513b7e``, the last commit before
release 2.0's sources that changed rtl/ or memory/. Any RTL change after it
needed a reason from a report, a review or a failing test.

Release 1.0.1
-------------

Release 1.0.1 (commit ``3dfeca4``) keeps that block and replaces its timing
views by an early and a late view a corner, with the block's derates, which a
top can sign off against at every port (:doc:`release_1_0_1`).
``make handoff-check`` times every port flat and against the views. At the
sign-off condition the views read setup and hold at least 1.07 ps (SS),
1.05 ps (TT) and 1.04 ps (FF) worse than the block, and at most 8.07 ps
worse.

Release 1.1
-----------

Release 1.1 (commit ``8bbaae3``, record and README in later commits) is an
ECO on the released routed block (:doc:`release_1_1`). ECO 1 makes a write
to ``OVERFLOW_COUNT`` clear the count. The RTL, testbench, specification and
control-model changes were eco/release_1_1.patch, which make applied to a
copy of the sources, so that the checkout of release 1.1 still built release
1.0. Its release run was one call of ``make signoff`` in a new clean clone of
``3bfefb1``, brought to ``8bbaae3`` while the ECO stage ran (the changed
files are the marker check's confirmation, which only the later marker stage
calls, a comment and files that no step reads). It passed all 23 steps in
4 h 4 min. Release 1.0 was signed off again with the figures of its record,
and for release 1.1 the recorded ``signoff run signoff/tbu_eco1.toml`` gave
SIGNOFF PASS (29 passed), ``--release`` gave SIGNOFF PASS (30 passed), and
every own check, the clock report, the hand-off views, acceptance to write
and the zero-window test passed. The ECO stage took 25 minutes. Its rule
check with every net released and its repair passes (eco/markers.tcl,
63 minutes) took the new markers from 67 to 23, 15, 10, 5, 4 and 0, each
marker kept only if the router's check found it again in a box of its own.
The ECO's figures were 295 cells added, 218 removed, 0 moved and 696 nets
rerouted (goals 312, 218, 0 and 700).

Four attempts came before it (:doc:`release_1_1`). The first run missed the
goal on rerouted nets (915 against 700) and failed DRC on well-width markers.
The second (``85710fa``) held every released wire while the router ran and
met the goals, but left 7 shorts and spacing faults beside new cells. The
third (``d1f8edb`` to ``4611b1e``) added the rule check with every net
released and its repair passes. The fourth (``8317df4`` to ``3bfefb1``)
checked every net routed otherwise, kept the router off held wires beside
each marker and routed long released nets again only for short spans. Its
one release trial was lost when the machine was shut down.

At ``8bbaae3``, ``make eco1-handoff`` wrote the views of release 1.1 in the
same way as ``make handoff`` writes those of ``eco/6_final`` (from
sign-off's parasitics of the same database), and its LEF kept the pins of
release 1.0. In the release run of release 1.1 (``8bbaae3``), its views
passed the check at every port and corner, with a pessimism at the sign-off
condition of 1.04 to 8.07 ps (the largest at the output setup of
``scan_out[13]`` at SS), and at least 0.28 ps under a ``BUFx2_ASAP7_75t_R``
with 30 fF.

Run times
---------

Both release runs ran the flow at ``NUM_CORES=8``.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Steps
   * - Release 1.0, two calls of ``make signoff``
     - 2 h 41 min on 8 threads
     - About 1 h 50 min from synthesis to the routed block, 1 h 13 min of it
       in detailed routing, then about 10 minutes for the ECO with its finish
       stage, 15 minutes for the recorded ``signoff run`` at 8 cores, and
       20 minutes for the release run at 6 cores beside the own checks and
       the hand-off
   * - Release 1.1, one call of ``make signoff`` that builds and signs off
       both releases (release run of ``8bbaae3``)
     - 4 h 4 min on 8 threads
     - 1 h 33 min to release 1.0's GDS (56 minutes of detailed routing), then
       ECO 1 beside release 1.0's sign-off (its stage 25 minutes, its marker
       stage 63), 19 minutes for its recorded ``signoff run``, and 38 minutes
       for its own checks and views

Targets and results
-------------------

Release 1.0's figures come from its release run: the recorded
``signoff run`` on ``eco/6_final.odb`` (runs/signoff.csv), the own checks on
the same database, the clock report and the hand-off. Release 1.1's come from
its release run (``make signoff`` of ``8bbaae3`` in a clean clone): the
recorded ``signoff run signoff/tbu_eco1.toml`` on ``eco1/6_final.odb``
(runs/signoff.csv), the own checks, the clock report and the hand-off on that
database, and ``make model`` on the patched sources (outside
``make signoff``). SRAM timing and power rest on the macros' typical views
and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.0
     - Source
   * - Setup, func and msaa_off
     - WNS >= 0 at SS, TT and FF
     - +15.6 ps SS, +160.3 TT, +223.0 FF; TNS 0
     - +15.1 ps SS, +162.2 TT, +223.8 FF; TNS 0
     - ``signoff`` slack
   * - Hold, every mode
     - >= 0 at every corner
     - +24.9 ps SS, +11.9 TT, +3.1 FF
     - +24.2 ps SS, +20.1 TT, +10.8 FF
     - ``signoff`` slack
   * - Setup and removal, shift
     - >= 0
     - setup +637.7 ps SS, +724.7 TT, +769.5 FF; removal +165.4 SS, +93.8 TT, +56.3 FF
     - setup +637.7 ps SS, +724.8 TT, +769.6 FF; removal at the reset synchronizer +178.2 SS, +102.5 TT, +63.3 FF
     - ``signoff`` slack
   * - Port skew
     - within 45.45 ps of the mean (gclk)
     - 33.9 ps SS, 32.7 TT, 31.9 FF
     - 29.3 ps SS, 31.3 TT, 31.4 FF
     - ``signoff`` clocks
   * - Clock slew
     - at most 60 ps at TT
     - 37.5 ps
     - 36.5 ps
     - ``signoff`` clocks
   * - Data slew
     - at most 320 ps
     - 308 ps SS, 275 TT, 288 FF
     - 308 ps SS, 275 TT, 288 FF
     - ``signoff`` electrical
   * - Routing, DRC, LVS
     - clean
     - clean: 0 routing violations, 0 shorts, 0 opens; 0 DRC markers in the 46 sampled windows; LVS clean. The marker stage took its new markers from 67 to 0 in six passes
     - clean; detailed routing converged in 1 h 13 min in eight passes
     - ``signoff`` routing, drc, lvs
   * - ECO 1 goals
     - cells added at most 312, removed at most 218, moved 0, nets rerouted at most 700
     - 295 added, 218 removed, 0 moved, 696 nets rerouted: all goals met
     -
     - ``signoff`` goals
   * - Frozen design
     - ports, pins, pin order, outline and placement of release 1.0
     - kept, with the removed cells named
     -
     - ``signoff`` frozen
   * - Die area
     - at most 20,713 um2
     - 20,712 um2
     - 20,712 um2 (114.156 x 181.440 um)
     - ``signoff`` goals
   * - Starting utilization, outline
     - 54%, 1.6:1
     - as release 1.0
     - 54.5% and 1.601:1
     - scripts/check_floorplan.tcl
   * - Placed cells
     - about 48,000
     - 49,743 routed (295 added, 218 removed)
     - 45,146 placed and 49,666 routed, plus 5,545 taps and 10 macros; 1,544 hold cells (first pass 54,944 with 6,576)
     - flow runs ``base`` and ``eco1``, scripts/slvt_share.tcl
   * - Static IR drop at peak (sign-off)
     - 3%
     - 1.180% VDD, 0.797% VDD_MSAA, 1.489% VSS at 79.97 mW
     - 1.179% VDD, 0.797% VDD_MSAA, 1.489% VSS at 79.95 mW
     - ``signoff`` ir
   * - Static IR drop at 1.25 x peak
     - 3% on VDD and on VDD_MSAA
     - 1.49% VDD, 1.02% VDD_MSAA, 1.89% VSS at 100.35 mW
     - 1.49% VDD, 1.02% VDD_MSAA, 1.89% VSS at 100.3 mW, 1.25 times the command's load (1.26 to 1.28 times its drop)
     - scripts/ir_drop.tcl
   * - SLVT share
     - at most 28%
     - 19.03% (9,467 of 49,743 cells)
     - 18.97% (9,423 of 49,666 cells)
     - scripts/slvt_share.tcl
   * - Idle standard-cell power
     - at most 15% of full load
     - 10.48% (1.232 of 11.758 mW)
     - 10.39% (1.221 of 11.745 mW; first pass 17.65%)
     - scripts/idle_power.sh
   * - Domain-off simulation
     - no always-on output or flop unknown while clamped
     - 3 of 3 pass
     - 3 of 3 pass
     - scripts/domain_off_sim.sh
   * - Scan
     - 16 chains, one clock and one domain each
     - 16 chains, the eight new scan flops in chains 5, 12 and 15 of their own clock and domain; 18 of 18 pass
     - 16 chains, each on one clock, one domain and one branch of the clock tree; 18 of 18 pass (16 chains and two bad-input cases)
     - scripts/scan_shift_sim.sh
   * - Four-state reset
     - no control output unknown after reset
     - 2 of 2 pass
     - 2 of 2 pass
     - scripts/reset_xsim.sh
   * - Quad interval
     - at most 2.0 cycles
     - 1.993
     - 1.993
     - testbench ``+test=workload``
   * - Acceptance to write
     - at most 8 cycles without contention
     - 8 (the same run on the patched RTL)
     - 8 (isolated quads, streams at spacings of 1 to 4 cycles, with a running flush)
     - ``make test-latency`` (``+test=latency``)
   * - Tile flush, R lanes
     - flush x R at most 1,024
     - 256 x 4 = 1,024
     - 256 x 4 = 1,024, and 256 cycles for a resolved tile with all 256 extension entries in use
     - testbench ``+test=workload``, ``+test=overflow``
   * - Resolve lanes R
     - 2 to 4
     - 4
     - 4
     - ``CONFIG.RESOLVE_LANES``
   * - Coverage
     - 90% lines and branches
     - 100% lines (1,029 of 1,029), 100% branches (439 of 439)
     - 100% lines (1,000 of 1,000), 100% branches (424 of 424)
     - ``signoff`` coverage
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 29 of 30 and 20 of 20, the same survivor
     - 29 of 30 and 20 of 20, one survivor (see Open)
     - ``signoff`` mutants
   * - Zero window of the clear
     - no mixed count read
     - 48 of 48 clears over 8 seeds
     -
     - scripts/test_clear_window.sh
   * - Models
     - every model holds, every fault variant fails
     - 17 of 17
     - 12 of 12
     - ``make model``

The first clean clone of release 1.0 had no locked limits beside it, so its
runs judged the lock as not applicable. The single call, whose clone had
them, passed it, and so did both calls of release 1.1's clone.

Closed items
------------

Closed for release 1.1, on the patched sources: the clear of
``OVERFLOW_COUNT`` in the specification and the interface, the review rows
DR-25 to DR-27 and DR-29 to DR-32 with their tests, the control model with
the clear handshake and a reset of either side at every step (its four fault
variants fail), the new bench cases in four of the twelve runs, each seen
failing first (:doc:`checks_seen_failing`), and the zero-window test.
On the ECO's block: SIGNOFF PASS in the recorded ``signoff run
signoff/tbu_eco1.toml`` and in its ``--release`` run, all four ECO goals, the
frozen design, every own check, the clock report with the four ``u_flush``
leaf buffers gone, and the hand-off views with their check (release run of
``8bbaae3``).

Closed on the RTL of ``4513b7e``: the specification, the interface and the
review table (rows up to DR-24, and DR-28 for the surviving mutant); the two
Murphi models; the testbench (12 runs) and the latency run; coverage and mutants. The four RTL changes after
the first full pass are in, each with the test that failed on ``58e9f2c``
first:

- A quad at I0 in a write slot with I1 empty skips I1, so every uncontended
  quad is written eight cycles after acceptance (DR-17, DR-22).
- The clock of the switched domain runs only while the domain has work, and
  through power-up and power-down (DR-20). The enable is registered beside
  ``u_gate_msaa``.
- A tile that had started merging or was flushing at a power fault is marked
  lost, frees no entries and is closed with one bypass beat that carries
  ``out_last``. A power-up waits for lost tiles (DR-21, DR-23).
- Each clamp group has its own copy of the clamp-enable register, since the
  first pass's worst path ran from the single register through the clamps.

Closed in the flow: scan chains by clock branch and then by clock leaf after
the tree (hold cells from 6,576 to 1,544); copies of the clock driver for
registers with a slow clock and for each SRAM clock pin (clock slew from
101.3 to 36.5 ps); two HB4 delay cells on ``grst_n`` into the reset
synchronizer (removal in shift at SS from -75.9 to +178.2 ps); repair after
global routing, with the switched region kept (data slew from 413 to 308
ps); a placement wire estimate fitted to extraction
(:doc:`wire_estimate`); the IR-drop script (:doc:`ir_drop_model`); the
cause of the routed ECO's DRT-1231 and a routed repair stage that unroutes
those nets (:doc:`eco_route_stop`); the outline of RTL freeze (die area
from 20,934 to 20,712 um2); a trim of the tree builder's delay chains on late
branches, which keeps the port registers within 29.3 ps of the mean; a hold
mend with delay cells at the D pins that repair leaves; and an ECO of nine
threshold-voltage swaps that closes the routed block without a new route
(:doc:`third_pass`).

Open items at release 1.1
-------------------------

The open items stood as follows when release 1.1 was signed off. The README
keeps each of them as one line, beside release 2.0's own.

- Detailed routing takes 1 h 13 min on the current machine, which runs the
  same work about 2.2 times faster than the one on which the second pass
  took 2 h 13 min. The router's passes leave about the same violations as
  before (18,604 after the first), so the aim of about an hour on the older
  machine is still missed. Three attempts (layer adjustments with fewer hold
  buffers, cell padding, a sparser M5 grid) cut it by 17% at best; the
  violations sit at the cells' M2 pins and on M3 in the bins with the most
  pins (:doc:`routing_runtime`).
- Hold at the fast corner is +10.8 ps after sign-off's derate, where the
  flow repairs to 15 ps before routing, so flat timing at the top can read a
  few picoseconds of that margin away (Integration, Flat timing and hold).
- gclk skew is 68.8 ps in release 1.0 and 78.1 ps in release 1.1 (registers
  from 370 to 439 ps, and from 364.8 to 442.8 ps, at the slow corner; second
  pass 82.8 ps) on the routed block, which misses the aim of a skew well
  inside the 45 ps port window, though the port registers stay
  within 29.3 ps of the mean. The tree builder balances each gated net on its
  own, and the trim only takes delay buffers out, so the early branches stay
  early.
- In release 1.0, four clock leaf buffers of ``u_flush`` drive nothing after
  the tree stage. The copies of the clock driver for registers with a slow
  clock (flow/post_cts.tcl) take every register of those leaves, and the
  emptied leaf buffer is left in place. ECO 1 removes them in release 1.1;
  the flow of release 1.0 still leaves them.
- One mutant survives: clamp gate 75 of ``u_clamp_extension`` held open. The
  bit is bit 11 of the read data of extension macro 1, which a lane takes as
  bit 11 of color 2 of a pixel whose entry is on that macro, and it carries
  no allocation. The clamps are open in ON, DOWN and scan mode, and no lane
  reads an entry while they are closed in a normal power-down, in UP or after
  ``grst_n``. After a power fault a later quad of the lost tile can read an
  entry with the clamps closed and see the level that the unpowered macro
  leaves instead of 0, which can change the slot that the quad's color takes.
  The interface leaves a lost tile's data undefined, and the beat count,
  addresses, ``out_last``, ``OVERFLOW_COUNT``, ``STATUS`` and the tile after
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
- Each call of ``make final``, and so of every target after it, merges the
  base GDS again (about a minute), because the stock flow's merged GDS
  depends on its phony ``check-klayout`` target.
- The timing views are checked at every port under two drivers and loads
  only: sign-off's ``BUFx4_ASAP7_75t_R`` with 4 fF, and a ``BUFx2_ASAP7_75t_R``
  with 60 ps at its input and 30 fF. Other drivers and loads rest on the
  views' guard, and outside the tables' range the timer extrapolates, which
  nothing checks. The guard's margin of 1.0 ps was set after the second
  condition had read up to 0.72 ps better than the block without it, so it
  is not independent of the check. Output transitions carry only the
  interpolation guard. Only OpenSTA 3.1 was used to read the views.
- The SRAM views are typical only, so every figure that involves them is an
  estimate.
- Release 1.1's release run began in a clean clone of ``3bfefb1``, which
  was brought to ``8bbaae3`` while ECO 1's stage ran, before any step read a
  changed file (:doc:`release_1_1`). A second, uninterrupted call of
  ``8bbaae3`` in a clean clone was started after it and stopped in release
  1.0's detailed routing, since it could not end within the session (about
  four hours), so no uninterrupted call of the release commit has run.
- ECO 1's held route leaves spacing faults where held released wires meet
  new wires, because the detailed router applies no corner or end-of-line
  rule against held shapes, and releasing the wires makes it route every
  net again. The marker stage mends them by routing the nets of each marker
  again, pass by pass (six passes and 63 minutes in the release run); it
  converged there, but nothing bounds the number of passes it needs, and a
  block with more markers left after six passes would go to sign-off with
  them. The stage's check uses the router's ``check_drc`` in tiles, whose
  false markers at its inner tile edges are left out only because a check
  in a box of the marker's own does not find them again.
- ECO 1 rerouted 696 nets against the goal of at most 700. The stage copies
  whole synthesized cones, 278 new gates for 214 swept ones, where a patch
  sized by hand to the count, the gate enable and the read multiplexer would
  touch far fewer nets; a later ECO on this block has little room under
  such a goal.
- The worst hold of release 1.1 at FF is +3.1 ps in its release run, on the
  released scan path from ``u_flush/entry_msaa[1]`` to
  ``u_flush/entry_quad[852]/SI``, against +10.8 ps in release 1.0. The ECO
  holds its new paths to the flow's 15 ps margin but not the released paths
  beside them, so flat timing at the top, which reads hold inside the block
  4 to 6 ps worse, can take this path below zero.
- The zero window after a clear is derived at the 909 ps gclk period. After a
  clear cut by ``hresetn`` it keeps one hclk cycle of margin up to a gclk period
  of 1,060 ps and none beyond 1,894 ps (DR-30). The random-delay test runs at
  909 ps only, delays a bit by at most one cycle, and so does not show the
  need for the second refill cycle. A single clear catches the short-window
  fault in about 40% of its runs; the test runs 48.
- The control model catches bits launched on one edge on one hclk edge, so it
  does not cover the echo and the acknowledge crossing on different edges
  after ``grst_n`` (DR-32), which is harmless only because ``grst_n`` has just
  cleared the count.
- In the release 1.1 testbench, the bound on a held clear (20 hclk cycles)
  lets an extra clear inside it pass, so the write served twice is caught by
  the single-write cases only, and the ``grst_n`` cases check only the first
  reads and later writes, since no overflow can be counted soon after the
  reset. The count bounds in mid-stream rest on quads being counted 7 to 9
  gclk edges after acceptance.
- No locked limit was found to misstate the requirements.
