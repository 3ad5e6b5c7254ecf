Mends of the release 2.0 sources
================================

Four faults were found in the sources of release 2.0 (``84541c2``). The first
three are also in the signed-off releases 1.0 and 1.1. Each was mended at its
cause, and each has a test in the project's own testbench that fails on
``84541c2`` and passes after the mend. The block was laid out from the
mended sources (run ``mends2``), again after an RTL mend of the shift mode
that its sign-off found (run ``mends3``), and the block of ``mends3``, with
two ECO stages added on the way, passed the whole sign-off at ``299fe38``.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - Fault
     - Cause and mend
     - Test
     - Before and after
   * - A quad loses colors 2 and 3 of its pixel when the older quad on that pixel forwards a state without them
     - In ``tbu_merge_lane``'s M4 state selection the forward replaced colors 2 and 3 that the younger quad had read in an earlier read slot, and cleared their known flag. The younger quad now keeps its own copy whenever the forward has none (``55a4254``).
     - ``forward_colors`` (paired after ``same_pixel``): the nine quads of the case back to back, a color equal to c[3], a sequence with two idle cycles before each quad, and the resolved tiles of the same quads
     - ``84541c2``: kind 5 word 2 is 0x01ff7f3c, expected 0, at R = 4 and R = 2. Mended: pass at both
   * - ``msaa_power_request`` moves against the power sequencer
     - The pin followed ``POWER.REQUEST`` on hclk while the sequencer acted on its own copy, and ``grst_n`` cleared what held it low. The sequencer now owns the request (``rail_request``), two hclk flops carry it to the pin, and it changes only once the pin, fed back, shows its last level (``d9c16c9``).
     - ``power_request`` (paired after ``power``): REQUEST 1 then 0 in OFF, ``grst_n`` in SAFE with good still high, and a rail failure with a lost tile open, against a PMIC that answers every edge
     - ``84541c2``: POWER_FAULT in OFF at 66.4 ns, a rise during ``grst_n`` before good fell, UP held for 3 us. Mended: pass
   * - ``OVERFLOW_COUNT`` can read a value that the count never held after ``grst_n``
     - The core clears the 16 Gray bits on one gclk edge and the read path hid only a written clear. A reset synchronizer of ``grst_n`` on hclk and a settle register now hide the count from the second hclk edge after the fall until three cycles after the release (``d9c16c9``).
     - The zero-window test's ``grst_n`` case: 0x5555 counted, then ``grst_n`` during back-to-back reads, in each of the eight seeds
     - ``84541c2``: 8 of 8 seeds read a mixed code (seed 2: 0x62b0). Mended: 8 of 8 pass, 0 wrong reads
   * - The sign-off configuration lost the crossing entry of the clear handshake
     - Release 1.1's entry was left behind with its ECO configuration. It is restored, the Gray entry gives the reason for both changes of many bits, and the new crossings of the request pin have entries (``a34ec6a``).
     - ``signoff`` crossings on the final netlist
     - Routed block of ``84541c2`` (run ``dry`` below): 3 unlisted crossings in func and msaa_off. Mended: see the sign-off run

Layout runs
-----------

Every run used 8 threads and the flow of release 2.0 (trial 2's gclk tree,
spare cells, tied-on gates) unchanged, from synthesis to the timing ECO and
GDS.

``dry``, the unmended sources of ``84541c2``, ran to GDS in 1 h 51 min (detailed
routing 69 min, 0 violations left) and through the layout and timing checks
of ``signoff run`` (``--only`` all but the function and record checks). Every
item passed apart from the rows that ``tb/pending`` still held open, and
crossings failed on the three unlisted crossings of the clear handshake
(fault 4). Setup +22.9 ps at SS, hold +12.4 ps at FF, port skew 26.7 ps,
clock slew 53.3 ps, DRC 0.

``mends1``, the first mended sources, was stopped in detailed routing. After
the tree's repair the flow reported::

    u_power_sequencer/u_hresetn_sync.first_stage$_DFF_P_/D   896.62  1442.33  -545.71 (VIOLATED)
    u_input/head_row[9]$_SDFFCE_PN0P_/D                     1237.62  1361.65  -124.03 (VIOLATED)

The first synchronizer of the request clear sampled the ``hresetn`` port
directly. ``hresetn`` is an AHB input with 1,250 ps of its hclk cycle spent
outside, so the path into gclk could not meet the 909 ps bound of a crossing.
With the design's worst slack at -546 ps, the hold repair also put a 148 ps
delay cell (``u_input/hold7073``, HB4xp67) on ``frag_valid``'s path to the
input queue's head pointer, which cost that path its setup margin. The mend
(``d9c16c9``) takes a register copy of ``hresetn`` on hclk
(``u_registers.fabric_reset_n``) into the synchronizer, so the crossing starts
from a register like every other.

``mends2``, the sources of ``e71684e``, reached after the tree's repair
+18.9 ps setup and +15.6 ps hold with 5,554 hold cells in its database, and
after global routing (0 overflow, 29.2% of the resources) +23.5 ps and
+17.6 ps with 5,651. (The flow's log gives 97 and 309 in its RSZ-0032 lines,
which count only the repair's last batch; the figures here are the cells
named ``hold*`` in each stage's database.) Detailed routing left 0 violations in 1 h 24 min. The ECO found no hold
miss to repair (worst 12.4 ps on the flow's extraction). Synthesis to GDS
took 2 h 12 min.

Sign-off of ``mends2``
----------------------

The whole ``signoff run --record -j 8`` ran on the block of ``mends2`` in a
copy of the sources equal to ``e71684e``. Its first call stopped after the
timing checks, which failed in the shift mode at every corner::

    fail recovery/shift/SS: -2.5838 ns (at least 0), grst_n to u_registers/u_core_reset_sync.u_first_stage/SETN
    fail setup/shift/SS: -2.6989 ns (at least 0), grst_n to u_registers/core_reset_settle[0]$_DFF_P_/D

The mended read path of ``OVERFLOW_COUNT`` adds a reset synchronizer of
``grst_n`` on hclk, which test mode bypasses. In the shift mode every port
carries the 3.0 ns budget, and the crossing from a gclk input into hclk is
bounded by 0.909 ns. The same call showed two faults of the project's own
scripts, both mended in ``fd7f5ba``: the clock report found 1,208 gclk pins
without an arrival behind the tied-on gates, whose enables are tied before
routing, and the domain-off probes stopped at the switched region's spare
flops, which have no RTL register.

The second call (``fd7f5ba``) bounded ``grst_n`` into hclk by the shift
period. The sdc check failed it, since the locked limits allow no
``set_max_delay`` above 0.909 ns::

    FAIL  sdc          32 of 33 items passed
            fail limits/shift: set_max_delay: 10 (at most 0.909)

That bound is withdrawn (``d5251de``), and the shift miss stays open in
``tb/pending`` with its figures. The mend is in the RTL (test mode must keep
``grst_n`` off the hclk flops), which needs a new layout.

Every other check of the second call that finished passed. drc, gatesim,
coverage, mutants, goals and record had not finished when the call was
stopped at the end of the session. Sign-off's timing, the worst of
func and msaa_off (the shift mode has setup +630.9 ps at SS and removal +33.5
ps at FF)::

    corner   setup (ps)   hold (ps)
    SS       +14.6        +25.2
    TT       +159.8       +21.3
    FF       +223.5       +12.4

Own checks on the same block: scan shift 18 of 18, four-state reset 2 of 2,
domain-off 3 of 3, SLVT 15.41% of 54,460 cells, idle power 1.449 mW against
12.396 mW at full load (11.69%). The ``Clock`` group reads 4.879 mW at full
load and 0.894 mW idle (1.1: 4.392 and 0.732). The idle-power script then
left the tied-on gates shut, and its tree walk stopped at the clock gates (65
tree cells). With the gates opened (``c8bc1e4``) the walk finds 1,452 tree
cells on the same database and activity, and the group reads 4.880 mW and
0.895 mW, since the activity of every net below the gates was annotated
already.

The hand-off views were not written from this block in this session.

Layout of the sources with the test-mode mend
---------------------------------------------

The shift miss needed an RTL mend (``065d9f3``): ``u_core_reset_sync`` now
takes ``grst_n`` ORed with ``scan_mode``, so test mode holds the hclk copy of
the core reset released and ``grst_n`` reaches no hclk flop. Functional
logic is unchanged. The block was laid out once more from these sources
(run ``mends3``, flow at ``065d9f3``, 8 threads) in a fresh build folder.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - After the tree's repair
     - +22.8
     - -19.9
     - 5,097 hold cells; the misses left are ``u_flush/entry_quad`` inputs at the fast corner
   * - After global routing and its repair
     - +27.5
     - +17.4
     - 5,212 hold cells, 0 overflow, 32.2% of the resources
   * - After detailed routing and the ECO swaps
     - +18.3
     - +12.9
     - 0 violations in 1 h 3 min; the ECO found nothing to repair

Hold cells are those named ``hold*`` in each stage's database; the flow's
RSZ-0032 lines (241 and 184) count only the repair's last batch. The block
ends with 5,213 hold cells against release 1.1's 1,544, and they are most of
what its 54,762 placed cells have over about 48,000 (45,656 cells are the
synthesized logic with its scan and tie cells, 1,399 the clock trees, 459
spare cells, 1,024 the flow's placement buffers, 427 input and output
buffers, 584 slew and wire buffers). All but five are HB4xp67 delay cells.
Of the 5,213, 4,653 drive a scan input (SI) directly, 525 a flop's D and the
rest logic or SRAM inputs; by the module of the cell they feed, 1,975 serve
``u_flush`` (whose root gate has the largest skew below it, 80.0 ps), 871
``u_input`` and 429 to 572 each merge lane. So the count is set by the scan
chains' Q-to-SI links, which carry no logic, against the tree's skew and the
flow's hold margin (20 ps, against 15 ps in release 1.x), and not by
functional paths. The chains are ordered by clock leaf after the tree
(``flow/scan_restitch.tcl``: 36 to 78 leaf segments a chain in this run), as
in release 1.1, so most of these links join flops of one leaf.

The scan inputs' hold slack was then read at FF with the func constraints,
one corner a session, the way ``scripts/clock_report.tcl`` loads a block (a
copy of its loading steps with a slack count added, not kept in the
repository). Counts of scan inputs by hold slack:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Database, parasitics
     - below 0 ps
     - 0 to 20 ps
     - 20 to 50 ps
     - 50 ps and more
   * - Before the tree's repair, placement estimate
     - 1,623
     - 4,005
     - 2,064
     - 159
   * - After the tree's repair, placement estimate
     - 0
     - 15
     - 3,546
     - 4,290
   * - Final block, sign-off's FF SPEF, inputs behind a hold cell
     - 0
     - 0
     - 282
     - 4,371
   * - Final block, sign-off's FF SPEF, other inputs
     - 0
     - 128
     - 3,035
     - 35

Before repair 5,628 of the 7,851 timed scan inputs read under 20 ps at FF
(54 more are not timed). On a link within one leaf the slack is only the
flop's clock-to-output less its hold time and the 8 ps of hold uncertainty
(reasoned from the constraints, not measured link by link), so the flow's
margin of 20 ps sends a delay cell to most links. The delay cell it takes (HB4xp67, about 35 to 60 ps at FF) then
overshoots: the inputs behind one read 50 to 70 ps at FF and 120 to 150 ps
at SS on the final block, against the goal of 10 ps. A smaller delay cell on
these links, or a margin for scan inputs of its own, would need far fewer
and smaller cells; neither was tried, since it is release 2.0 work.

Synthesis to GDS took 1 h 41 min. Sign-off of that block (``4126eb1``, whole
``signoff run --record -j 8``, 46 min) passed every check but one, shift
timing included::

    FAIL  clocks       21 of 24 items passed, 1779 s
            fail slew/func/TT: 82.723 ps (at most 60), u_merge_lane3/entry_pointer[1]$_DFFE_PP_/CLK; 2 of 7977 pins over

The tree had left ``u_merge_lane3/entry_pointer[1]`` and ``[6]`` on a leaf
of ``u_merge_lane3``'s clock gate whose driver (a long-wire buffer) stands
120 um away, beside that leaf's other sinks, while their six neighbouring
bits sit on a leaf of the same gate less than 4 um away. No other clock sink
of the block lies more than 66 um from its leaf driver. The ECO stage
``flow/eco_clock_sinks.tcl`` (``cc7a009``) moves every sink more than 80 um
from its driver onto the nearest leaf of the same root and polarity and
routes the changed nets again. On this block it moved the two registers.
The earlier clock on the new leaf cut hold on a scan path out of them to
+3.9 ps at the flow's extraction, so the routed repair then added one hold
buffer, and its slew repair (on wire-load estimates, since the stage has no
estimated parasitics) added 11 buffers on 10 nets, before routing again.
Each of the two ECO routings went over the whole block, 43 min each at 8
threads, and ended with 0 violations. The finished block reads +18.3 ps
setup and +12.9 ps hold at the flow's extraction.

The whole ``signoff run --record -j 8`` on that block (``cc7a009``, 53 min)
passed every check but one. Clocks, slack (shift included: recovery +6.61 ns
and setup +0.627 ns at SS), crossings, drc, gatesim, coverage, mutants and
the rest passed; setup +17.9 ps and hold +10.5 ps. LVS failed::

    FAIL  lvs          6 of 7 items passed, 148 s
            fail wells: 10663 n-wells reach no tap (fill every row)

The routed repair takes the fill out before it places its buffers, and the
flow's own fill step comes before the ECO, so the repaired block had no fill.
``flow/eco_fill.tcl`` (``299fe38``), a stage after the routed repair,
fills the rows again.

Sign-off of the filled block
----------------------------

At ``299fe38`` the routed repair writes ``5_6_eco_repaired.odb`` in place of
``5_route.odb`` and changes nothing else, so its database from the run at
``cc7a009`` was taken under the new name, and the ECO's last steps ran by
hand in the build of ``mends3``, as the Makefile's ``eco`` recipe gives them:
``eco_fill.tcl``, then the finish steps and the GDS (4 min at 8 threads; the
same steps in a scratch folder gave the same DEF, byte for byte). ``make eco``
itself was not run, since the new checkout's file dates would have made it
run the whole flow again. The fill stage placed 60,033 fill cells, and the
supply connection put 43,748 of them on VDD and 16,285 on VDD_MSAA.

The whole ``signoff run --record -j 8`` on that block (``299fe38``, 55 min)
passed::

    SIGNOFF PASS tbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's timing, the worst of func and msaa_off::

    corner   setup (ps)   hold (ps)
    SS       +17.9        +24.2
    TT       +152.3       +18.2
    FF       +210.6       +10.5

The worst hold is ``u_merge_lane3/entry_pointer[6]`` to the extension
allocator's ``returned_pointer[30]`` at FF, one of the two registers that the
clock sink stage moved. In shift, setup is +626.9 ps at SS, recovery
+6.61 ns and removal +51.2 ps at FF. Port skew of gclk is 36.8 ps at SS
(limit 45.45), clock slew 44.3 ps at TT, data slew 255 ps at SS. IR drop at
1.25 times peak reads 1.21% on VDD, 0.80% on VDD_MSAA and 1.48% on VSS.
Coverage is 100% of lines and 446 of 448 branches; 28 of 30 mutants and 20 of
20 control mutants were caught, and the two survivors are those of the open
items. ``runs/signoff.csv`` holds this run's record. ``signoff run
--release -j 6`` then ran on the same block and record (1 h 9 min)::

    SIGNOFF PASS tbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks and the tests built apart ran on the same block and sources,
beside the sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Scan shift (scripts/scan_shift_sim.sh)
     - 18 of 18, the broken chain caught
   * - Four-state reset (scripts/reset_xsim.sh)
     - 2 of 2, the cut core reset caught
   * - Domain-off (scripts/domain_off_sim.sh)
     - 3 of 3, the missing clamp caught
   * - SLVT share (scripts/slvt_share.tcl)
     - 15.92% of 54,762 cells (RVT 32,139, LVT 13,904, SLVT 8,719)
   * - Idle power (scripts/idle_power.sh)
     - 1.533 mW idle against 12.527 mW at full load, 12.24%; ``Clock`` group 4.951 mW at full load and 0.974 mW idle
   * - IR drop (scripts/ir_drop.tcl)
     - 1.52% on VDD, 1.02% on VDD_MSAA, 1.87% on VSS
   * - ``make test-latency``
     - acceptance to write 8 cycles
   * - ``make test-domain-clock``
     - 0 edges in ON idle, 0 queued, 199 through DOWN
   * - ``make test-clear-window``
     - 8 seeds, 48 clears and 8 ``grst_n`` cases, 0 wrong reads
   * - ``make model`` (on the sources of ``299fe38``)
     - 18 of 18

The clock report on the routed block is in :doc:`release_2_0` (Routed block),
and runs/clock_tree_2_0.txt keeps its figures at SS, TT and FF.

Hand-off views of the filled block
----------------------------------

``scripts/handoff.sh`` wrote the views from this block with sign-off's SPEF
(27 min, each corner's timing views in a session of their own). Its check
passed its 34 other items, and the timing views read no port better than the
flat block at any corner (0 of 444 rows failing at each). It failed on the
drop-in item::

    check_lef_pins: FAIL 433 differences from tests/lef/release_1_1_pins.lef
      pin frag_color[0]: port 1 item 1 is RECT 0 160.128 0.084 160.152 on M4, reference RECT 0 139.776 0.084 139.8 on M4
    handoff_check: FAIL the abstract is not a drop-in for release 1.1, see the differences above

The die, the supply pins, and each signal pin's edge, layer and direction
equal release 1.1's, but the flow's pin placement (``flow/pins.tcl`` with
the stock pin placer) sets each pin's place within its edge: 433 of the 454
signal pins moved, by up to 69.8 um (median 3.5 um), and the order along
every edge changed. Placing the pins at release 1.1's places needs a new
layout or a pin ECO, which is release 2.0 work and was not done here.
