Third pass on the frozen outline
================================

The second pass's die came out at 20,934 um2, above the die-area goal of
20,713 um2, because its floorplan sized the core at 54% of the new RTL. Flow
run ``base3`` takes the same RTL (commit 4513b7e) and synthesized netlist
with the outline of RTL freeze (commit e004755: 2,074 sites by 664 rows, die
114.156 x 181.440 um), at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan
     - 4 min
     - Core 111.996 x 179.280 um, 54.5% starting utilization; switched region 31.158 x 134.460 um at 53.9%
   * - Global placement and scan stitch
     - 12 min
     - 45,140 cells and 5,545 taps, 57.5% utilization, setup -17.4 ps at the slow corner; ``scripts/check_floorplan.tcl`` passes 32 of 32
   * - Tree, scan reorder and repair
     - 19 min
     - Setup +9.75 ps, hold -71.96 ps (estimate)
   * - Global routing and repair
     - 22 min
     - No overflow, M2 and M3 at 43.5% and 53.6%; setup -15.9 to +25.7 ps, hold -71.5 ps unchanged

The hold misses are the paths from ``frag_quad`` to ``u_input/entry_address``
at the fast corner. The port budgets refer to the clock pin at the mean
arrival, here ``u_merge_lane2/m5_equal_low[1]`` at 237 ps, while the tree put
``u_input``'s clock gate behind twelve delay buffers, so its port registers
are clocked at 295 ps::

    237.1  237.1   clock network delay (propagated)
      0.0  237.1 ^ input external delay
     14.9  253.6 v input276/Y (BUFx2_ASAP7_75t_L)
    295.3  u_input/entry_address[17]$_DFFE_PP_/CLK
    -54.1  slack (VIOLATED)

The second pass had the same chain of delay buffers (13 cells under
``u_input``), but its registers there met hold. A repair run on the third
pass's ``5_1_grt.odb`` (``repair_timing -hold`` alone) mended
``entry_address[17]`` with two HB4 cells (+38.0 ps) and then stopped at
``entry_address[16]`` with -70.8 ps, adding no more cells. The inputs'
buffers also feed setup-critical logic in ``u_input``, which is the likely
reason, not yet confirmed.

The endpoints that the repair leaves now get delay cells of their own at the
D pin (flow/hold_mend.tcl, after the repair at the tree stage and at global
routing): HB4 where setup has 100 ps to spare beyond its margin, HB1 where
it has 45. On the third pass's ``5_1_grt.odb`` in a scratch session, with
the placement estimate, it added 76 cells and took hold from -71.96 to
-12.94 ps with setup unchanged at +6.51 ps::

    hold mend: 96 register inputs below 15 ps of hold
    hold mend: 76 delay cells added
    hold mend: 18 register inputs still miss hold: u_input/head_first_sample[2]$_DFFE_PP_/D (-2.6 ps), u_input/head_column[9]$_SDFFCE_PN0P_/D (-12.9 ps), ...

The 18 left are ``u_input``'s head registers, whose setup has no room for a
delay cell. They need the port registers of ``u_input`` clocked nearer the
mean, which the tree stage does not yet do. Inside the flow, the tree stage
of run ``exp5`` (``base3``'s placement with the mend) gave the same result:
65 cells, hold -12.93 ps and setup +9.75 ps, with the same 18 registers left.
Global routing with the mend has not run.

Detailed routing of ``base3`` was started from ``5_1_grt.odb`` with the hold
miss in place, to measure its time on the smaller outline. Its first pass
left 18,420 violations after 37.1 minutes (the second pass: 18,286 after
33.1 minutes); it ran beside other runs and was not followed further.

Tree trim
---------

The late ``u_input`` branch came from the tree builder's delay chains. It
balances every branch of gclk with a chain of ``delaybuf`` cells, and in run
``exp5`` it put 13 of them (about 265 ps) ahead of ``u_input``'s clock gates
and 16 ahead of the ungated registers. Those branches ended 45 ps and 14 ps
after the mean register arrival.

The tree stage now takes the last buffer of a chain out while its registers'
mean arrival stays later than the mean of every gclk register by more than
half that buffer's delay (flow/clock_trim.tcl, after the driver copies and
before the scan reorder). In run ``base`` of the third pass (``base3``'s
placement, commit of this record, 8 threads) it removed 15 buffers::

    clock trim: removed u_input/delaybuf_22_gclk (19.5 ps), whose 48 registers were 37.2 ps after the mean of 472.7 ps
    clock trim: removed delaybuf_89_gclk (19.8 ps), whose 182 registers were 23.6 ps after the mean of 472.5 ps
    ...
    clock trim: 15 delay buffers removed, gclk register mean now 464.1 ps
    hold mend: 28 register inputs below 15 ps of hold
    hold mend: 34 delay cells added
    worst slack max 12.85
    worst slack min 2.87

``make clock-report``'s script on both tree databases (SS, placement
estimate):

.. list-table::
   :header-rows: 1

   * - After the tree
     - ``exp5``
     - ``base`` (trim)
   * - gclk registers, min / mean / max
     - 388.6 / 438.0 / 492.8 ps
     - 388.6 / 429.9 / 462.0 ps
   * - gclk skew
     - 104.2 ps
     - 73.4 ps
   * - Port registers' offset from the mean (window 45.4 ps)
     - 51.7 ps (fails)
     - 30.8 ps
   * - Largest difference of branch means
     - 27.0 ps
     - 13.2 ps
   * - Hold mend cells
     - 65
     - 34
   * - Setup / hold after repair (flow, estimate)
     - +9.75 / -12.93 ps
     - +12.85 / +2.87 ps

No endpoint is left below zero hold after the tree. The flush branch
(mean 424.4 ps) stays early, since the trim only takes buffers out.

Routed block
------------

The third pass was rebuilt from a clean clone of commit 93f9d5d, through
``make signoff`` at 8 threads on a new machine of the same kind, since the
build folder of the earlier runs was lost with the old machine. Every stage
to global routing repeated the earlier run's figures exactly (15 trims, 34
mend cells, setup +12.85 and hold +2.87 ps after the tree; 7 + 14 repair
buffers, 2 mend cells, setup +24.53 and hold +4.26 ps after global routing).
The new machine runs the same work about 2.2 times faster (the router's
first pass took 16.6 minutes against 35.9).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan and grid
     - 2.0 and 2.3 min
     -
   * - Placement
     - 8.5 min
     - 50,701 instances with taps and macros, 57.5% utilization
   * - Tree, trim, scan reorder and repair
     - 12.3 min
     - 51,992 instances before repair; setup +12.85, hold +2.87 ps (estimate)
   * - Global routing and repair
     - 9.8 min
     - 54,771 instances; no overflow, 472,104 um; setup +24.53, hold +4.26 ps (estimate)
   * - Detailed routing
     - 73.2 min (69.1 in the router)
     - Eight passes: 18,604, 2,764, 2,381, 84, 3, 2, 2 and 0 violations; 378,173 um
   * - Fill and final report
     - 5 min
     - 55,221 instances

Detailed routing converged in 1 h 13 min on this machine. The violations
after each pass are about the same as the second pass's (18,286, 2,883,
2,045, 101, 1, 0), so the routing work itself did not shrink. The shorter
time comes from the faster machine, and the aim of about an hour on the old
machine is still missed.

Routed ECO
----------

The flow's extraction of the routed block read three misses::

    worst slack max -2.15
    worst slack min -2.23
    input349/A    320.0  323.5   -3.5 (VIOLATED)
    hold8880/Y    320.0  322.5   -2.5 (VIOLATED)
    _39_/A        320.0  320.0   -0.0 (VIOLATED)

The setup miss ran from ``scan_in[8]`` through the hold buffer ``hold8880``
(HB4xp67 R, 234.7 ps with 322.5 ps of slew on a 13.7 fF wire) to
``u_merge_lane1/m3_colors[61]/SI``. The hold misses were seven head
registers of ``u_input`` from ``frag_quad`` at the fast corner, -2.2 to -0.2
ps. ``_39_`` is driven by a NOR2x1 R in ``u_power_sequencer``.

The first ECO stopped on its own outline check, because the repair's
threshold-voltage move offered a buffer of another outline for the delay
cell::

    Error: eco.tcl, 57 eco: hold8880 from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL changes the outline or the pins

flow/eco_swaps.tcl now keeps the delay cells out of that move, swaps the
driver of each slew miss to a faster flavor of the same cell, and slows the
data paths of the hold misses with slower flavors, the cell nearest the
endpoint first, while setup keeps 10 ps. The swaps aim at 5 ps of hold
because sign-off's extraction differs from the flow's. All nine swaps keep
the outline and pins, so no wire changed and the routed repair stage found
nothing to do::

    eco: 2 slew drivers swapped to a faster threshold voltage, 0 slew misses left
    eco: 7 cells swapped to a slower threshold voltage for hold
    worst slack max 15.11
    worst slack min 5.15
    eco repair: nothing to repair, the swapped block is kept

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
     - Reason
   * - ``hold8880``
     - HB4xp67 R
     - HB4xp67 L
     - slew, and setup at ``m3_colors[61]/SI``
   * - ``input349``
     - BUFx2 L
     - BUFx2 SL
     - setup at ``m3_colors[61]/SI``
   * - ``u_power_sequencer/_112_``
     - NOR2x1 R
     - NOR2x1 L
     - slew at ``_39_/A``
   * - ``u_input/_3037_``, ``_3123_``, ``_3129_``, ``_3199_``
     - SL
     - L
     - hold at ``u_input/head_row``
   * - ``u_input/_3038_``
     - INVx4 SL
     - INVx4 R
     - hold at ``u_input/head_row``
   * - ``input281``
     - BUFx2 L
     - BUFx2 R
     - hold at ``u_input/head_row``

Sign-off
--------

The whole ``signoff run --record`` on the ECO's database gave SIGNOFF PASS,
with setup +15.1 ps at SS and hold +10.8 ps at FF, and so did the release
run. The figures, the own checks and the clock report are in
:doc:`release_1_0`.
