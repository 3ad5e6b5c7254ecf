RTL timing rounds
=================

After the RTL depth fixes, the RTL was changed in four more rounds against the
paths that still failed. Each round was synthesized from the working copy at
R = 4 and taken through detailed placement with the project's flow settings of
its time. The rounds read a working copy of the constraints, which also gives
``grst_n`` and ``msaa_power_good`` an input delay of zero on gclk. Round 4 is
the first of them with the scan chains stitched in the flow.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Modules changed since the previous kept RTL
     - Worst endpoint at 3_3
     - WNS before the fence step (ps)
     - WNS 3_3 (ps)
     - WNS 3_5 (ps)
   * - Depth fixes
     - not kept
     - ``u_msaa/u_extension_ram1.u_macro`` from ``u_merge_lane2/m3_color``
     - -37.95
     - -45.7
     - -135.4
   * - 1
     - not kept
     - ``u_merge_control/overflow_count_gray`` from ``u_merge_lane3/entry_free``
     - -136.86
     - -334.4
     - -353.6
   * - 2
     - ``tbu``, ``tbu_compress``, ``tbu_extension_allocator``, ``tbu_extension_port``, ``tbu_flush``, ``tbu_input``, ``tbu_merge_control``, ``tbu_merge_lane``, ``tbu_msaa``, ``tbu_writeout`` (against the committed RTL)
     - ``u_msaa/u_extension_ram1.u_macro`` from ``u_merge_control/m3_msaa``
     - -19.69
     - -60.6
     - -153.3
   * - 3
     - ``tbu``, ``tbu_extension_allocator``, ``tbu_extension_port``, ``tbu_merge_control``, ``tbu_merge_lane``, ``tbu_msaa``
     - ``u_msaa/u_extension_ram1.u_macro`` from ``u_merge_control/m6_valid``
     - -20.20
     - -102.9
     - -160.9
   * - 4
     - ``tbu``, ``tbu_extension_port``, ``tbu_input``, ``tbu_merge_control``, ``tbu_merge_lane``, ``tbu_msaa``
     - ``scan_out[12]`` from ``u_power_sequencer/clamp_enable_register``
     - -13.08
     - -144.6
     - -136.1

Round 1 moved the worst path to the overflow counter, 289 ps worse than the
depth fixes, and round 2 removed that path again. From round 2 on, the worst
paths are the extension read address, the clamp enable and the input read
pointer::

   u_msaa/u_extension_ram1.u_macro/addr_in[4] (fakeram7_128x64)  832.00  934.88 -102.88 (VIOLATED)
   u_writeout/slot_data[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  817.75  919.60 -101.84 (VIOLATED)
   u_merge_control/i1_written[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  862.56  902.47  -39.91 (VIOLATED)

Those are the lines of round 3. In round 4 the worst endpoint is
``scan_out[12]``, reached from the clamp enable, which misses its functional
budget of half a cycle, and ``out_data[13]`` misses its port budget too::

   scan_out[12] (output)                 427.50  572.09 -144.59 (VIOLATED)
   u_writeout/slot_data[186]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  818.21  959.34 -141.13 (VIOLATED)
   u_merge_control/i1_written[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  857.99  997.32 -139.33 (VIOLATED)
   out_data[13] (output)                 427.00  552.99 -125.99 (VIOLATED)

Fence step
----------

The stock global placement report is written before the project's fence step,
and the summary after it. Between the two, the fence step joins the new buffers
of ``u_msaa`` to the region, unplaces the cells on the wrong side of the region
edge, runs an incremental global placement of the whole design, and estimates
the parasitics again. From round 2 on, the figure before the fence step stayed
between -13 ps and -21 ps while the figure after it went from -60.6 ps to
-144.6 ps, so the gap grew from 41 ps to 132 ps. The run with the official flow files, between
rounds 2 and 3, went from -9.16 ps before the fence step to -184.4 ps after it.

The rounds are therefore ranked by the fence step as much as by the RTL. No
change to the fence step has been run yet, so the gap is the open item that
these rounds leave.

What went unchecked
-------------------

Only rounds 2, 3 and 4 were kept as RTL snapshots, so the changes of the depth
fixes and of round 1 are known only through the reports. The functional budget
of ``scan_out`` comes from the specification's port table, and whether the
stitched chain ends should keep that budget in the func mode was not checked.
