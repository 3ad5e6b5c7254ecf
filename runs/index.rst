Runs
====

Afton-TBU is taken through OpenROAD-flow-scripts with the project's own hooks
for synthesis, floorplan, power grid, scan and placement. This page lists the
runs of that flow so far, one row a run, from the first synthesis to the routed
block and its ECO. The runs up to the fence step used 4 threads, the slow corner
and the func constraints with ideal clocks, and the later ones 8 threads and
both corners. The RTL changed while the runs were made, so each
row names the RTL that it synthesized. R, the number of resolve lanes, is 4
unless the row says otherwise. Every run but the one with the official flow
files read a working copy of the constraints, which also gives ``grst_n`` and
``msaa_power_good`` an input delay of zero on gclk.

.. image:: placed.png
   :alt: Placement of the RTL depth fixes after global placement
   :width: 300px

The picture shows the placed database with the smallest setup violation after
global placement, the RTL depth fixes. The cells under ``u_msaa`` (orange) fill
the region MSAA in the north-east corner, with the two extension macros against
the east edge. The four color macros and the four meta macros stand in two
columns west of it, and the signal pins are on the west, south and east edges.
You can draw the same picture of any placed or routed database with
``scripts/layout_picture.sh DATABASE.odb PICTURE.png``.

Table of runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS 3_3 (ps)
     - TNS 3_3 (ns)
     - WNS 3_5 (ps)
     - Hold (ps)
     - GP overflow
     - Congested tiles
     - DRC
     - Area (um2)
   * - :doc:`first_synthesis`
     - committed
     - 1_synth, stopped by the constraint check
     - 43,194
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`first_placement`, pass 1
     - committed
     - 3_3
     - 43,814
     - -378.9
     - -266.4
     -
     -
     - 0.0986
     - 1.88 %
     -
     - 10,528.5
   * - :doc:`first_placement`, pass 2
     - committed
     - 3_3
     - 43,814
     - -375.4
     - -262.7
     -
     -
     - 0.0986
     - 1.88 %
     -
     - 10,528.5
   * - :doc:`first_placement`, pass 3
     - committed
     - 2_4, stopped by the grid's row check
     - 43,814
     -
     -
     -
     -
     -
     -
     -
     - 10,528.5
   * - :doc:`first_placement`, pass 4
     - committed
     - 3_4, then 3_5 failed (DPL-0017)
     - 43,814
     - -492.4
     - -413.2
     - failed
     - -11.80
     - 0.0971
     - 1.87 %
     -
     - 10,528.5
   * - :doc:`resolve_lanes`, first trial, R = 2
     - committed
     - 1_synth
     - 42,021
     -
     -
     -
     -
     -
     -
     -
     - 10,377.4
   * - :doc:`resolve_lanes`, first trial, R = 3
     - committed
     - 1_synth
     - 43,100
     -
     -
     -
     -
     -
     -
     -
     - 10,508.6
   * - First scan-stitched placement
     - committed
     - 3_5
     - 43,814
     - -443.5
     - -471.5
     - -429.4
     - -8.44
     - 0.0996
     - 1.44 %
     -
     - 10,528.5
   * - :doc:`rtl_depth_fixes`
     - working copy of 06:36
     - 3_5
     - 45,427
     - -45.7
     - -0.51
     - -135.4
     - -12.50
     - 0.239
     - 0.86 %
     -
     - 10,672.1
   * - :doc:`rtl_timing_rounds`, round 1
     - round 1
     - 3_5
     - 45,716
     - -334.4
     - -12.51
     - -353.6
     - -12.43
     - 0.0998
     - 0.82 %
     -
     - 10,706.9
   * - :doc:`resolve_lanes`, second trial, R = 2
     - working copy of 06:50
     - 1_synth
     - 44,107
     -
     -
     -
     -
     -
     -
     -
     - 10,543.2
   * - :doc:`resolve_lanes`, second trial, R = 3
     - working copy of 06:50
     - 1_synth
     - 44,967
     -
     -
     -
     -
     -
     -
     -
     - 10,647.4
   * - :doc:`resolve_lanes`, R = 2
     - round 2
     - 1_synth
     - 43,666
     -
     -
     -
     -
     -
     -
     -
     - 10,528.7
   * - :doc:`resolve_lanes`, R = 3
     - round 2
     - 1_synth
     - 45,158
     -
     -
     -
     -
     -
     -
     -
     - 10,680.9
   * - :doc:`resolve_lanes`, R = 4
     - round 2
     - 1_synth
     - 46,152
     -
     -
     -
     -
     -
     -
     -
     - 10,816.3
   * - :doc:`rtl_timing_rounds`, round 2
     - round 2
     - 3_5
     - 46,152
     - -60.6
     - -0.88
     - -153.3
     - -12.83
     - 0.0988
     - 0.78 %
     -
     - 10,816.3
   * - :doc:`official_files`
     - working copy of 07:09
     - 3_3
     - 45,361
     - -184.4
     - -24.92
     -
     - -12.47
     - 0.0998
     - 0.65 %
     -
     - 10,683.5
   * - :doc:`rtl_timing_rounds`, round 3
     - round 3
     - 3_5
     - 45,158
     - -102.9
     - -3.06
     - -160.9
     - -12.66
     - 0.0991
     - 0.72 %
     -
     - 10,728.8
   * - :doc:`rtl_timing_rounds`, round 4
     - round 4
     - 3_5
     - 45,447
     - -144.6
     - -9.94
     - -136.1
     - -7.69
     - 0.0995
     - 0.90 %
     -
     - 10,672.1
   * - :doc:`fence_step`, ``lead1``
     - round 4, final edits
     - 3_3
     - 44,088
     - +19.3
     - 0.0
     -
     -
     -
     - 0.95 %
     -
     -
   * - :doc:`fence_step`, ``base``
     - committed, head address held while the queue is empty
     - 3_3
     - 44,318
     - -40.7
     - -0.08
     -
     -
     -
     -
     -
     -
   * - :doc:`clock_tree`, ``base`` at 8 threads
     - committed, as ``base`` above
     - 6_final, GDS (:doc:`routed_block`)
     - 54,944
     - -40.7
     - -0.08
     - -34.5
     - -2.1 at 5_1_grt
     -
     - 0 overflow at 5_1_grt
     - 0 router violations; sign-off DRC and LVS pass
     -
   * - :doc:`routed_block`, first ECO with buffers
     - committed, as ``base`` above
     - stopped in detailed routing (DRT-1231)
     - 54,944
     -
     -
     -
     -
     -
     -
     - 510 after the second pass
     -
   * - :doc:`routed_block`, ``eco``
     - committed, as ``base`` above
     - 6_final, GDS, whole sign-off
     - 54,944
     -
     -
     -
     - +0.06 (FF, sign-off)
     -
     -
     - 0 router violations; sign-off DRC and LVS pass
     -
   * - :doc:`second_pass`, ``base``
     - 4513b7e
     - 6_final, GDS
     - 46,748
     - -33.5
     - -0.26
     -
     - +13.2 at 5_1_grt (estimate)
     -
     - 0 overflow at 5_1_grt
     - 0 router violations after 2 h 13 min; sign-off DRC and LVS pass
     -
   * - :doc:`routing_runtime`, ``exp3`` (cell padding)
     - 4513b7e
     - first pass of detailed routing, stopped
     - 46,748
     - -2.3
     - -0.005
     -
     - -106.1 at 5_1_grt (estimate)
     -
     - 0 overflow at 5_1_grt
     - 17,604 after the router's first pass
     -
   * - :doc:`routing_runtime`, ``exp4`` (half the M5 straps)
     - 4513b7e
     - first pass of detailed routing, stopped
     - 46,748
     - as ``base``
     - as ``base``
     -
     -
     -
     - guides of ``base``
     - 16,767 after the router's first pass
     -
   * - :doc:`second_pass`, ``eco``
     - 4513b7e
     - 6_final, GDS, whole sign-off (FAIL on the die area goal only)
     - 46,748
     -
     -
     -
     - +5.3 (FF, sign-off)
     -
     -
     - 0 router violations; sign-off DRC and LVS pass
     -
   * - :doc:`third_pass`, ``base3``
     - 4513b7e
     - 5_1_grt, detailed routing started
     - 46,748
     - -17.4
     - -0.05
     -
     - -71.5 at 5_1_grt (estimate)
     -
     - 0 overflow at 5_1_grt
     -
     -
   * - :doc:`release_1_0`, ``base`` (third pass)
     - 4513b7e
     - 6_final, GDS
     - 46,748
     - -17.4
     - -0.05
     -
     - +4.26 at 5_1_grt (estimate)
     -
     - 0 overflow at 5_1_grt
     - 0 router violations after 1 h 13 min
     - 10,821
   * - :doc:`release_1_0`, ``eco`` (third pass)
     - 4513b7e
     - 6_final, GDS, whole sign-off and release run (SIGNOFF PASS)
     - 46,748
     -
     -
     -
     - +10.8 (FF, sign-off)
     -
     -
     - 0 router violations; sign-off DRC and LVS pass
     - 10,821
   * - :doc:`release_1_1`, ``eco1`` (ECO 1 on the released block)
     - patched 4513b7e (eco/release_1_1.patch)
     - 6_final, GDS, whole sign-off run (SIGNOFF FAIL: drc, goals open)
     - 47,514
     -
     -
     -
     - +3.1 (FF, sign-off)
     -
     -
     - 0 router violations; sign-off DRC 11 well-width markers; LVS passes
     -
   * - :doc:`release_1_1`, ``eco1``, release run (make signoff of 8bbaae3)
     - patched 4513b7e (eco/release_1_1.patch)
     - 6_final, GDS, whole sign-off and release run (SIGNOFF PASS)
     - 47,514
     -
     -
     -
     - +3.1 (FF, sign-off)
     -
     -
     - 0 new markers after six repair passes; sign-off routing, DRC and LVS pass
     -
   * - :doc:`mends_2_0`, ``dry`` (release 2.0 flow, trial 2's tree)
     - 84541c2
     - 6_final, GDS, sign-off layout and timing checks
     - 53,703
     -
     -
     -
     - +12.4 (FF, sign-off)
     -
     -
     - 0 router violations; sign-off DRC and LVS pass
     -
   * - :doc:`mends_2_0`, ``mends1``
     - d9c16c9 before the register copy of hresetn
     - 5_2, stopped in detailed routing (setup -545.7 ps after the tree)
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`mends_2_0`, ``mends2``
     - e71684e
     - 6_final, GDS, whole sign-off run, own checks, clock report
     - 54,460
     -
     -
     -
     - +12.4 (FF, sign-off)
     -
     -
     - 0 router violations; sign-off routing and LVS pass, DRC not finished in the session
     -
   * - :doc:`mends_2_0`, ``mends3``
     - 065d9f3
     - 6_final with the ECO stages of 299fe38, GDS, whole sign-off run (SIGNOFF PASS), own checks, clock report, hand-off views
     - 54,762
     -
     -
     -
     - +10.5 (FF, sign-off)
     -
     -
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 12,839

The figures are copied from each run's own reports and logs. An empty cell
means that the run did not reach the stage or that its report was overwritten
by a later run.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning and source
   * - Cells
     - Standard cells at synthesis without the ten macros (``synth_stat.txt``)
   * - WNS 3_3, TNS 3_3
     - Setup at the slow corner after global placement and the fence step that follows it (``3_3_place_gp_summary.rpt``)
   * - WNS 3_5
     - Setup at the slow corner after detailed placement (the metrics of ``3_5_place_dp``)
   * - Hold
     - Worst hold slack at the fast corner with ideal clocks, from the stock global placement report (``3_global_place.rpt``), which is written before the fence step. Hold is not repaired before clock tree synthesis.
   * - GP overflow
     - Density overflow at the end of the last global placement pass of the run
   * - Congested tiles
     - Share of routing tiles that the placer's congestion estimate shows as overflowed, at its last routability pass
   * - DRC
     - Violations left by the detailed router, and the sign-off DRC and LVS of the routed runs. Their sign-off timing is in the record of the routed block
   * - Area
     - Chip area of the synthesis report, macros included

The fence step joins the cells that global placement added under ``u_msaa``
to the region and places again every cell on the wrong side of the region
edge. Note that the setup figures of the stock report, taken before that step,
are far better than the summary's in every run from round 1 on. The
record of the RTL timing rounds compares the two.

The RTL column names the state of ``rtl/`` that the run read. The committed RTL
is the first full-size RTL. The working copies carry uncommitted edits and are
named by the time at which they were synthesized. The four timing rounds are
described in their record. Round 4 is the RTL that the working copy holds as
these records are written.

Records
-------

The records below cover the runs that decided something, failed ones too.
The first scan-stitched placement has a row in the table but no record of its
own.

.. toctree::
   :maxdepth: 1

   first_synthesis
   first_placement
   rtl_depth_fixes
   resolve_lanes
   rtl_timing_rounds
   official_files
   fence_step
   clock_tree
   routed_block
   wire_estimate
   closure_steps
   second_pass
   routing_runtime
   third_pass
   release_1_0
   release_1_0_1
   release_1_1
   release_2_0
   mends_2_0
   eco_route_stop
   power_grid
   ir_drop_model
   handoff_views
   checks_seen_failing
   history
