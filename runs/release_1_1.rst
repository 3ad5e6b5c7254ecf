Release 1.1: ECO 1
==================

Release 1.1 makes a write of any value to ``OVERFLOW_COUNT`` clear the
overflow count (Specification, Overflow count clear). It is an ECO on the
released routed block of release 1.0 (``eco/6_final.odb``, flow and ECO of
``db1e6b3``). The RTL, testbench, specification and control model of the
change are ``eco/release_1_1.patch``, which ``make eco1-source`` applies to a
copy of the sources, and ``make eco1`` runs the ECO stage on that database.

Release run: ``make signoff`` in a clean clone, ECO 1 signed off (commit ``8bbaae3``)
-------------------------------------------------------------------------------------

Release 1.1 is signed off by this run. A new clean clone of ``3bfefb1``,
with the locked limits beside it and an empty build folder, ran one call of
``make signoff`` from 04:50 to 08:54 (4 h 4 min) and exited 0. At 06:27, while the ECO stage ran, the
clone was brought to ``8bbaae3``, which changes ``eco/hold.tcl`` (the marker
check's confirmation, a procedure that only the marker stage calls, and the
stage had not yet read the file), a comment of ``eco/marker_pass.tcl``, and
files that no step reads (README, this record, and ``signoff/pending``,
which is empty in both commits). The marker stage, fill, GDS and every
release 1.1 step ran at ``8bbaae3``; release 1.0's steps read no changed
file. A second, uninterrupted call of ``8bbaae3`` in another clean clone,
started at 08:30 as a confirmation, was stopped in release 1.0's detailed
routing at 09:10, since it could not end within the session. The first
call's outcomes, with the time at which each step ended::

    release 1.0 to its timing-ECO'd block and GDS    04:50 to 06:23 (detailed route 56 min)
    PASS command       06:37   SIGNOFF PASS tbu: 28 passed
    PASS scan-shift    06:39   PASS reset-sim   06:40   PASS domain-off  06:41
    PASS slvt          06:41   PASS idle-power  06:48   PASS ir-drop     06:55
    PASS release       06:55   SIGNOFF PASS tbu: 29 passed (--release, beside the own checks)
    PASS clock-report  06:56   PASS handoff     07:18
    PASS eco1          06:23 to 07:57   patched synthesis, ECO stage 25 min, marker stage 63 min, fill and GDS
    PASS eco1-command  08:16   SIGNOFF PASS tbu_eco1: 29 passed
    PASS eco1-scan-shift 08:17 PASS eco1-reset-sim 08:17 PASS eco1-domain-off 08:18
    PASS eco1-slvt     08:18   PASS eco1-idle-power 08:23 PASS eco1-ir-drop 08:29
    PASS eco1-clock-report 08:29
    PASS eco1-handoff  08:49   PASS eco1-test-latency 08:52 PASS test-clear-window 08:52
    PASS eco1-release  08:39   SIGNOFF PASS tbu_eco1: 30 passed (--release, beside the own checks)
    23 passed, 0 failed

Release 1.0 was signed off again with the figures of its record
(runs/signoff.csv kept its release 1.0 rows unchanged).

The ECO stage (``eco/eco1.tcl``) added 292 cells, 14 of them flops, reused
28 released gates, rewired 33 endpoints, changed 640 nets and held the new
paths to the 15 ps hold margin with three delay cells (round 1: 3 register
inputs missed hold; round 2: none). Its held route left 0 violations.

The marker stage (``eco/markers.tcl``) compared the wires with the released
block and found 462 nets routed otherwise; its first check covered 676 nets
in 42 of the 60 tiles of 20 um. Each pass's check, the markers found again
in a box of their own, and the pass's repair:

====  ======  ==========  ====================  =============  ==================
Pass  Tiles   Markers     Found again           Nets routed    Released nets
                                                again          routed again
====  ======  ==========  ====================  =============  ==================
1     42      72          67 (5 left out)       36             6
2     29      28          23 (5 left out)       20             0
3     18      20          15 (5 left out)       15             2
4     9       10          10                    6              1
5     7       5           5                     4              0
6     8       4           4                     4              1
7     7       0           0                     (clean)
====  ======  ==========  ====================  =============  ==================

The five markers left out in the first three passes were the single-net
markers of ``u_merge_control/eco1_net173`` on M4 at (12.881, 23.952); with
that net no longer routed again, its tile left the check. The router ended
its passes with 2, 5, 0, 3, 0 and 0 violations of its own, which the next
check judged. The stage took 63 minutes and wrote the clean block of the
seventh check; 10 released nets without changed pins were routed again in
all.

The recorded ``signoff run signoff/tbu_eco1.toml --record`` ended::

    SIGNOFF PASS tbu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

* Goals: ``cells_added`` 295 (at most 312), ``cells_removed`` 218 (at most
  218), ``cells_moved`` 0 (at most 0), ``nets_rerouted`` 696 (at most 700).
* Frozen: ports, pins, pin order, outline and placement unchanged, with
  the 218 removed cells named under ``except``.
* Routing: 0 violations, 0 shorts, 0 of 50,124 signal nets open, 379,115 um
  of wire; DRC: 0 markers in the deck's 46 sampled windows; LVS: 0 shorts,
  0 of 50,127 nets open.
* Equivalence with the patched synthesis, crossings, the bench, coverage
  and mutants passed.

``signoff run signoff/tbu_eco1.toml --release`` then gave ``SIGNOFF PASS
tbu_eco1: 30 passed``, its record comparison among them (26 of 26 figures).

Timing of the recorded run (ps), before the ECO (release 1.0's record) and
after it; func and msaa_off are equal:

=============================  ===============  ===============  ===============
Check                          SS               TT               FF
=============================  ===============  ===============  ===============
Setup, func and msaa_off       +15.1 / +15.6    +162.2 / +160.3  +223.8 / +223.0
Hold, every mode               +24.2 / +24.9    +20.1 / +11.9    +10.8 / +3.1
Setup, shift                   +637.7 / +637.7  +724.8 / +724.7  +769.6 / +769.5
Removal, shift                 +178.2 / +165.4  +102.5 / +93.8   +63.3 / +56.3
=============================  ===============  ===============  ===============

TNS is 0 at every corner in every mode. The worst hold at TT and FF is the
released scan path from ``u_flush/entry_msaa[1]`` to
``u_flush/entry_quad[852]/SI``, as in the second run; the worst setup at SS
ends at ``u_msaa/u_extension_ram1.u_macro/wd_in[32]``.

Own checks of release 1.1 on ``eco1/6_final.odb``: scan shift through all
16 chains with the new flops and the broken-chain case (18 of 18), four-state
reset (2 of 2), domain-off on its final netlist (3 of 3), SLVT 19.03% (9,467
of 49,743 cells), idle power 10.48% (1.232 of 11.758 mW), IR drop at 1.25
times peak 1.49% on VDD, 1.02% on VDD_MSAA and 1.89% on VSS, and the clock
report with the four ``u_flush`` leaf buffers gone (gclk register skew
78.1 ps at SS, the port registers 33.9 ps from their mean), acceptance to
write on the patched RTL and the zero-window test. The hand-off views of
release 1.1 (``make eco1-handoff``, build/handoff_eco1) passed their check at
every port and corner: at the sign-off condition the views read setup and
hold 1.04 to 8.07 ps worse than the flat block (the largest, 8.07 ps, at
the output setup of ``scan_out[13]`` at SS), and at least 0.28 ps worse under
a ``BUFx2_ASAP7_75t_R`` with 30 fF.

The confirmation of the marker check was tried first on the released block
(development run, not recorded): in four 20 um tiles of ``eco/6_final.odb``,
which sign-off passes, the router's check found 49 markers on signal nets,
and none of them was found again in a box of its own; with one cell of that
block moved by two sites (``u_registers/_0823_``), the 3 markers at its
pins were all found again (runs/checks_seen_failing.rst).

The picture runs/eco1_block.png (``make eco1-picture``) shows the block of
this run with ECO 1's 295 new cells in red; the cells sit where they sat in
the second run, so the file is unchanged.

Fourth attempt: keep-outs, and a check of every changed net (commits ``8317df4`` to ``3bfefb1``)
------------------------------------------------------------------------------------------------

No sign-off of ECO 1 was recorded in this attempt either; its stage, with
the marker confirmation of ``8bbaae3``, is the one that the release run
above signed off. Its inputs were
the stage's block of the ``29b17cb`` call and the development trial of
``4611b1e`` above.

The trial block of ``4611b1e`` (four passes) was filled and streamed in the
development build and judged by ``signoff run signoff/tbu_eco1.toml --only
routing,drc,lvs,goals,frozen`` (development run, not recorded): ``frozen``
passed; LVS found no short (its only failure was a pending row that no
longer held); the goals read 295 cells added, 218 removed, 0 moved and 696
nets rerouted (at most 700); routing failed on 16 markers (corner spacing 5
on M2, 5 on M3 and 2 on M4; end-of-line keep-out 3 and end-of-line spacing
1 on M4, the latter between ``eco1_net3`` and ``net5978`` at (43.795,
46.140)); DRC failed on 3 M2.S.6 and 3 M3.S.6 markers in its 46 sampled
windows, at the same places. Compared with the stage's last check of that
block (18 markers):

* 13 of sign-off's 16 routing markers were among the stage's.
* The stage's other 5 are single-net markers of
  ``u_merge_control/eco1_net173`` on M4 at (12.881, 23.952), 12 nm above the
  edge of a global-routing cell (y = 23.940 um, 42 cells of 0.57 um), which
  sign-off does not report. They came back in every pass.
* Sign-off's other 3 lie on released nets whose wires cross the pins of a
  new cell (``net4966``, ``domain_extension_data[86]`` and
  ``u_valid_map2/_0204_``), which the first pass did not check, since it
  checked only the tiles of the nets that the ECO stage had routed.

A comparison of the wires of both blocks (``eco/wire_digest.tcl``, a digest
of each net's path shapes) found 185 released nets routed otherwise and the
295 new nets; 39 of the 185 had neither changed pins nor been freed by the
stage, so the router had moved them as neighbours.

The changes:

* ``8317df4``: the first pass checks the tiles of every net whose wires
  differ from the released block, with the released block's markers of
  those tiles checked once and kept; the nets of a marker are routed again
  with keep-outs (routing blockages on the marker's layer) over the held
  wires beside the marker, so that the router, which does not apply spacing
  rules against held shapes, keeps its own wires out of their reach. In a
  development trial, keep-outs over the M2 pins of ``net4966`` and
  ``u_registers/_0011_`` left 2 shorts that 64 iterations did not remove,
  and the stage stopped.
* ``8dfd185``: no keep-out within a pitch of a pin of a net to route (that
  marker's held nets are routed plainly instead); a marker that comes back
  with the same nets has all its nets routed again; a violation left by the
  router no longer stops the stage, since the next pass checks the block;
  24 router iterations at most and up to six passes. A development trial
  found 16, 9, 5 and 16 markers of sign-off's kinds: the third pass freed
  the long net ``u_merge_lane1/net4289`` (55 um of wire), and its new route
  brought 13 corner spacings along it.
* ``3bfefb1``: a released net is routed again for a repeated marker only if
  its wires span at most 20 um (the sum of the width and height of the box
  of its path shapes), and the stage writes the block of the pass with the
  fewest markers unless a check is clean. A development trial of this rule
  found 21, 15, 14 and 12 markers (the 5 of ``eco1_net173`` each time); the
  net ``u_merge_lane0/net4097``, loose beside a marker, was routed anew with
  4 markers along it.

Two other ways of keeping the released wires were tried and dropped: nets
held by ``setDoNotTouch``, and a plain ``detailed_route`` with no net held.
In both the router assigns tracks to every net again (DRT-0184 reported
244,135 vertical wires, against 243,102 in the full route of release 1.0
and 1,249 with the nets held), so the whole block would be rerouted.

A clean clone of ``8317df4``, brought to ``3bfefb1`` while release 1.0 was
in detailed routing (only the marker scripts and signoff/pending changed,
which release 1.0 does not read), ran ``make signoff``. Release 1.0 was
signed off again: all ten steps passed. The ECO stage took 27 minutes and
routed 462 nets otherwise than the released block. The marker stage was
killed by a stop command meant for a development job, not by an error of
its own, and was started again by hand on the same block (the ORFS ``run``
of eco/markers.tcl). Its checks found 72, 27, 19, 15 and 10 markers, each
count with the 5 of ``eco1_net173``, and its passes freed 6, 0, 2, 1 and 0
released nets (a leaf clock net ``clknet_3_4`` among them). The machine was
shut down in its fifth pass, and nothing of that build was kept.

Third attempt: rule check with every net released (commits ``d1f8edb`` to ``4611b1e``)
---------------------------------------------------------------------------------------

No sign-off of ECO 1 was recorded in this attempt, so the figures of the
second run below stayed the release's last recorded ones until the release
run above. The attempt ran in
a clean clone with an empty build folder: ``make eco`` at ``f8fb480`` built
release 1.0 to its timing-ECO'd block (17:58 to 19:31), then two calls of
``make signoff``, at ``d1f8edb`` and at ``29b17cb``. Each call signed off
release 1.0 again: the recorded run, ``--release``, the six own checks, the
clock report and the hand-off all passed (10 steps).

The cause found in the second run is that the detailed router takes a held
wire as a fixed shape of a special net and reports none of its spacing,
end-of-line or corner rules against its own wires. The stage therefore got a
rule check with every net released: the router's own check
(``drt::check_drc``), in a session of its own on the written block, in the
20 um tiles that hold a wire of a net routed in the pass, with the markers
that the released block has in the same tiles left out (the check finds
some hundreds there, which sign-off passed). A check of the whole block in
one window took 35 GB beside the stage and was killed; a tile takes about
10 s and 3 GB.

* ``d1f8edb``, check and repair inside the stage: after the held route of
  the 461 changed nets (424, 98, 57, 2, 2, 0 violations), the check found
  68 new markers on 76 signal nets (532 markers of the released block left
  out), the same kinds and places as sign-off's list of the second run, for
  example ``Short on M2 at (39.6310 31.6980) (40.0550 31.7160):
  u_merge_lane3/net4281`` and the corner spacings on the input nets of the
  removed ``u_flush`` clock buffers. The second route in the same session
  stopped with DRT-0218 (``Guide is not connected to design``) on 34 nets
  that had been held in the first route and were loose in the second.
* A one-pass trial in a session of its own, on that block with an
  approximate list of changed nets (development build, not a release run):
  the nets of each marker loose and the others held, the changed ones (or
  one net of each marker that names none) unrouted. The router left 0
  violations (243, 63, 34, 3, 3, 0), and the next check found 25 new
  markers on 30 nets, among them a single-net spacing on
  ``u_merge_control/eco1_net173`` on M4 at (12.881, 23.952) that came back
  unchanged after its net was routed again.
* ``29b17cb``, the check and repair as a stage of its own
  (``eco/markers.tcl``, a session a pass, ``eco/marker_pass.tcl``), which
  also left loose every routed net in the gcells of the unrouted nets'
  guides. The ECO stage took 21 minutes (292 cells added, 3 delay cells, no
  hold miss in round 2). The first pass found 65 new markers on 66 nets
  (196 of the released block left out), unrouted 32 nets (7 released nets
  among them) and left 7,755 loose; the router went 742, 474, ..., 11, 0.
  The second pass found 110 new markers on 165 nets (501 left out), most of
  them corner spacings between two nets that the router had just routed
  again and reported clean, for example ``hwdata[19]`` and ``hwdata[8]`` on
  M4 at (34.726, 1.272). Its repair left 21,656 nets loose and unrouted 84,
  81 of them released nets, which would break the goal of at most 700
  rerouted nets. The call was stopped in that pass, before fill, GDS and
  sign-off of ECO 1.

Reading: the router's route-time check and ``drt::check_drc`` on the
written block disagree on corner and end-of-line spacing, also between two
plain routed nets, so a repair that trusts the router's count of zero need
not converge. Which of these markers sign-off reports was not measured: the
released block has hundreds of the router check's markers and passes
sign-off. Commit ``4611b1e`` takes the loose neighbours out again.

* ``4611b1e``, development trial of the marker stage alone (``make``'s
  ``run`` of eco/markers.tcl in a development build, on the ECO stage's
  block of the ``29b17cb`` call copied from the clone, after the release
  run was stopped): the checks found 65, 30, 22, 16 and 18 new markers (50 minutes),
  and the passes between them unrouted 32, 23, 15 and 12 nets, of which 7,
  4, 2 and 0 were released nets without changed pins (13 in all); the
  router reported 0 violations after each pass. Markers that came back in
  the same place pass after pass include the single-net spacing of
  ``u_merge_control/eco1_net173`` on M4 at (12.881, 23.952) and corner
  spacings at pins of ``u_registers`` (``register_clear[9]`` beside
  ``u_registers/_0011_`` on M2 at (38.831, 13.428)), and some new ones lie
  between two new nets that the router had just routed, such as
  ``u_registers/eco1_net88`` and ``eco1_net124`` on M3. This block was not
  filled, streamed or signed off.

Second run: held routing and filled sites (commit ``85710fa``)
--------------------------------------------------------------

The second release run was one uninterrupted ``make signoff`` in a new clean
clone of commit ``85710fa``, with the locked limits beside it, from an empty
build folder. It started at 09:36 and ended after 210 minutes with exit 2::

    signoff: PASS command, release, scan-shift, reset-sim, domain-off, slvt,
             idle-power, ir-drop, clock-report, handoff        (release 1.0)
    signoff: PASS eco1
    signoff: FAIL eco1-command (exit 1)
    signoff: FAIL eco1-release (not run, since the recorded run did not pass)
    signoff: PASS eco1-scan-shift, eco1-reset-sim, eco1-domain-off, eco1-slvt,
             eco1-idle-power, eco1-ir-drop, eco1-clock-report, eco1-handoff,
             eco1-test-latency, test-clear-window

Release 1.0 was signed off again with the same figures (SIGNOFF PASS, 28
passed, and ``--release`` passed). The ECO stage of this commit holds every
released routed net as fixed shapes while the detailed router runs, fills
the sites of the swept gates and removed clock buffers (295 fill cells in
101 spans; the stage's empty-span check found none beyond the released
block), and holds new paths to the 15 ps hold margin (three delay cells).
The stage took 25 minutes; detailed routing of its 461 nets left 424, 98,
57, 2, 2 and 0 violations, and the hold round routed 6 nets with 1 and 0.

The recorded ``signoff run signoff/tbu_eco1.toml`` ended::

    SIGNOFF FAIL tbu_eco1 (not signed off): 26 passed; failed: routing, drc, lvs

* Goals: 295 cells added (at most 312), 218 removed (at most 218), 0 moved,
  667 nets rerouted (at most 700): all nine goals pass.
* LVS: ``fail shorts: 7 shorts``, for example ``u_merge_control/eco1_net32
  to u_merge_lane3/net4281 on V2 at 41.301 33.363 um`` and
  ``eco1_hold1_net9328 and head_address[0]`` on M2.
* Routing: 10 rules fail (Short/M2 15, Corner_Spacing M2 8, M3 27, M4 3,
  end-of-line and spacing rules on M2 and M4), at new cells of
  ``u_registers`` and ``u_merge_control`` and on the input nets of the
  removed ``u_flush`` clock buffers.
* DRC: M2.S.6 (4), M3.S.6 (9), M4.S.2 (2) in the sampled windows. The
  well-width markers of the first run are gone.

Cause: a held released wire that crosses the pins of a new cell placed in
its site, or a released wire beside a changed net, is fixed to the router,
which reports no violation against it, so the router can neither rip it up
nor mend it. The next attempt releases and reroutes each held net whose
wires overlap a new cell or the pins of a changed net; it has not been run.

Timing of the recorded run (ps), func and msaa_off equal: setup +15.6 SS,
+159.7 TT, +223.1 FF; hold +24.8 SS, +12.0 TT, +3.1 FF, now on the released
path ``u_flush/entry_msaa[1]`` to ``u_flush/entry_quad[852]/SI``; shift
setup +637.7 / +724.7 / +769.6, removal +165.2 / +93.2 / +56.4; TNS 0. The
own checks of release 1.1 passed, acceptance to write on the patched RTL
among them (8 cycles), and the clock report passed with the four buffers
gone. The picture runs/eco1_block.png (``make eco1-picture``) shows the
block of this run with ECO 1's 295 new cells in red.

First run
=========

The stage
---------

The patched RTL is synthesized with the flow's own settings (flow variant
``eco1_synth``). ``eco/eco1.tcl`` compares every endpoint of the two
syntheses by simulating random words through the cells' functions, and finds
61 endpoints new or changed: the 16 D pins of the Gray count, the enable of
``u_gate_merge``, ``hrdata[15:0]`` and the 14 new flops. It copies their
fan-in cones from the patched synthesis into the routed block, reusing a
released gate only where its structure matches exactly, and sweeps the gates
that drive nothing afterwards. New cells go into free sites next to the cells
that they connect to, with the released cells locked, and fill and decap
cells are taken out only under a new cell. The request synchronizer hangs on
an ungated gclk leaf, the acknowledge on the leaf of count bit 10, and the
hclk flops on the hclk leaf of ``u_registers``. The new scan flops go into
chains of their own clock and domain, just ahead of a flop on the same leaf,
and the four ``u_flush`` clock leaf buffers that drove nothing are removed.
The nets whose pins changed are rerouted by an incremental global route and a
detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Goal in signoff/tbu_eco1.toml
   * - Cells added
     - 292 (278 gates, 8 scan flops, 6 synchronizer stages)
     - at most 312
   * - Cells removed
     - 218 (214 swept gates, 4 ``u_flush`` clock buffers)
     - at most 218
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 915
     - at most 700, missed
   * - Fill and decap cells
     - 268 removed under new cells, 257 added beside them
     - not counted
   * - Stage time
     - 46 min, 50.5 min with fill, final report and GDS (4 threads, 6 for detailed routing)
     -

Detailed routing left 1,153, 438, 426, 2 and 0 violations after its passes.
The goals were set from the stage's plan before the final run: 292 copied
cells and up to 20 delay cells, 218 removals, and 640 nets with changed pins
and 35 nets cut for pin access. The plan left out the nets of the removed
cells and the neighbours that the detailed router rips up, so 915 nets were
rerouted. The miss stands in signoff/pending, and release 1.1 is not signed
off while it does.

The run
-------

Release 1.1 was recorded in a clean clone of the project with the locked
limits beside it. Its first call of ``make signoff``, at commit ``55ef07e``,
rebuilt release 1.0 from an empty build folder in 123 minutes and passed all
ten steps, as in runs/release_1_0.rst. The second call, at commit
``4b9f9b8``, started at 03:16 and went on from the routed database of release
1.0, since no input of a flow stage had changed. It started ECO 1 beside the
sign-off of release 1.0::

    signoff: PASS command
    signoff: PASS scan-shift
    signoff: PASS reset-sim
    signoff: PASS domain-off
    signoff: PASS slvt
    signoff: PASS idle-power
    signoff: PASS ir-drop
    signoff: PASS clock-report
    signoff: PASS handoff
    signoff: PASS release
    signoff: PASS eco1
    signoff: FAIL eco1-command (exit 1, log build/signoff/logs/eco1-command.log)
    signoff: FAIL eco1-release (not run, since the recorded run did not pass)
    signoff: PASS eco1-scan-shift
    signoff: PASS eco1-reset-sim
    signoff: PASS eco1-domain-off
    signoff: PASS eco1-slvt
    signoff: PASS eco1-idle-power
    signoff: PASS eco1-ir-drop
    signoff: FAIL eco1-clock-report (exit 2, log build/signoff/logs/eco1-clock-report.log)
    signoff: PASS eco1-handoff
    signoff: PASS test-clear-window
    19 passed, 3 failed
    make signoff exit 2 after 119 min

The release 1.0 part repeated every figure of runs/release_1_0.rst, and its
recorded run gave SIGNOFF PASS with 28 checks and the lock. The clock report
of release 1.1 stopped on ``clock_report: FAIL 14 register(s) are not in
build/flow/results/asap7/tbu/base/4_1_pre_repair_hold_setup.odb``, because it
measured register displacement against the placement before repair, where
the new flops do not exist. The Makefile target was changed to leave that
comparison out (commit ``bb14813``; sign-off's frozen check holds every
released register in place), and ``make eco1-clock-report`` was run again in
the same clone after the call. It passed: no clock net is unloaded, so the
four ``u_flush`` leaf buffers are gone, gclk skew is 76.6 ps (366 to 442 ps
at SS, against 68.8 ps in release 1.0) and hclk skew 16.3 ps.

.. list-table:: Own checks and views of release 1.1
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 16 chains with the new flops, and two bad-input cases
     - 18 of 18 pass
   * - Four-state reset
     - 2 of 2 pass
   * - Domain-off, on the final netlist
     - 3 of 3 pass
   * - SLVT share
     - 19.03% (9,467 of 49,740 cells)
   * - Idle standard-cell power
     - 10.48% (1.232 of 11.758 mW)
   * - IR drop at 1.25 times peak (100.35 mW)
     - 1.49% VDD, 1.02% VDD_MSAA, 1.89% VSS
   * - Zero-window test, 8 seeds
     - 48 clears, 1,920 reads, no wrong read
   * - Hand-off views and their check
     - pass; pessimism at the sign-off condition 1.04 to 8.10 ps, and 0.28 ps at least under ``BUFx2_ASAP7_75t_R`` with 30 fF; the LEF's pins equal those of release 1.0

The recorded ``signoff run signoff/tbu_eco1.toml`` ended::

    FAIL  drc          3 of 5 items passed, 1241 s
            fail rule/FIN.W.2: 10 of 'Min. horizontal width of WELL : 108nm' at (38.48, 3.55) in tbu, (38.48, 3.52) in tbu, (38.48, 3.58) in tbu and 7 more; stock blocks have none
            fail rule/WELL.W.1: 1 of 'Min. horizontal width of WELL : 108nm' at (38.48, 3.58) in tbu; stock blocks have none
    OPEN  goals        8 of 9 items passed, 0 s
    SIGNOFF FAIL tbu_eco1 (not signed off): 27 passed; failed: drc; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the synthesis of the patched RTL, the frozen design (ports,
pins, pin order, outline and placement), the crossings with the three new
synchronizers, LVS, routing, the grid, IR drop, timing in every mode and
corner, the bench, gate-level simulation, coverage and mutants passed.

Timing
------

Worst slack of sign-off's timing, with its extraction and 5% OCV. func and
msaa_off give the same figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0, SS / TT / FF (ps)
     - Release 1.1, SS / TT / FF (ps)
   * - Setup, func and msaa_off
     - +15.1 / +162.2 / +223.8
     - +16.1 / +158.8 / +223.2
   * - Hold, every mode
     - +24.2 / +20.1 / +10.8
     - +22.7 / +12.9 / +3.1
   * - Setup, shift
     - +637.7 / +724.8 / +769.6
     - +637.8 / +724.7 / +769.5
   * - Removal, shift
     - +178.2 / +102.5 / +63.3
     - +166.7 / +93.8 / +57.2
   * - TNS
     - 0
     - 0

The worst hold at FF is now the new path from
``u_merge_control.overflow_clear_acknowledge`` to
``overflow_clear_clock_enable``, two flops beside ``u_gate_merge``. The stage
mends only register inputs with a negative hold slack, so this path keeps
+3.1 ps where the flow repairs to a margin of 15 ps.

Well width in the sites of swept gates
--------------------------------------

The DRC markers lie at (38.48, 3.55), between the new gates of
``u_registers`` near the south edge. The stage takes fill and decap cells out
only under new cells and fills the spans that they leave, but the sites of
the 214 swept gates stay empty. The routed block of ECO 1 has 166 more empty
row spans (1,062 sites) than the released block, and a narrow well between
two of them breaks FIN.W.2 and WELL.W.1. The deck ran on 46 of the die's 228
windows, so other sites of swept gates can break the rule too. The fix is to
fill the swept gates' sites in the stage, which has not been run yet. Both
rules stand in signoff/pending.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock and domain
     - Flops in 1.0
     - Flops in 1.1
     - New flops
   * - 5
     - gclk, VDD, merge branch
     - 507
     - 508
     - ``u_merge_control.overflow_clear_acknowledge``
   * - 12
     - gclk, VDD, ungated
     - 573
     - 574
     - ``overflow_clear_clock_enable``
   * - 15
     - hclk, VDD
     - 142
     - 148
     - ``u_registers.overflow_clear_request``, ``overflow_clear_pending``, ``overflow_clear_settle[3:0]``

The six synchronizer stages are not scan flops, and no chain ends on one.

What stopped the stage
----------------------

Each of these stopped a run of the stage while it was written, and the fix
is in the committed scripts.

* Equivalence of an early version, which matched released gates by their
  simulated words: ``4 of 7913 registers' next states differ`` (count bits 9,
  10, 12 and 14) and ``hrdata[0]``. A carry is set too rarely for random
  words to tell two gates apart, so only exact structural matches are reused.
* Placement: ``check_placement: overlap (1211) ... FILLER_100_609 overlaps
  ECO1_FILL_100_609``. ``filler_placement`` took the restored fill for free
  space, so the stage fills the spans left beside new cells itself.
* Routing: ``Min_Area/M2: 12751 ... Corner_Spacing/M3: 3276``, with the note
  that no wire had a patch. ``extract_parasitics`` in the same session drops
  the router's patches, and counted 32,518 nets as rerouted. The block is now
  written before any extraction and timed in a session of its own.

Not run or not checked
----------------------

* ``signoff run signoff/tbu_eco1.toml --release``, which ``make signoff``
  runs only after a passing recorded run, and which cannot pass while rows
  stand in signoff/pending.
* One uninterrupted call of ``make signoff`` at the release 1.1 commit. The
  record rests on a second call in a clone whose first call built release
  1.0 at an earlier commit that changed no input of a flow stage.
* The DRC deck ran on 46 of the die's 228 windows, as it always does here,
  so the count of well-width markers is a sample.
* The acceptance-to-write run (``make test-latency``) on the patched RTL.
  The clear does not touch the merge pipeline.
* The stage's path that mends a hold miss with a delay cell ran only on an
  unrouted copy. No routed path missed hold, so it added no cell.
