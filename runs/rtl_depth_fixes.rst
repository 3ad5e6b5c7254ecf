RTL depth fixes
===============

This run took the working copy of the RTL at 06:36, with the first changes made
against the deep paths of the first full placement, through detailed placement
at R = 4. Its flow was the one of pass 4 of the first placement with the new
fence step, and it read the same working copy of the constraints. The core was
111.780 x 179.280 um and the region MSAA 30.456 x 134.460 um. Its global
placement is the one drawn on the runs page.

Result
------

The setup violation after global placement fell from -492.4 ps to -45.7 ps,
and only four endpoint groups still failed::

   u_msaa/u_extension_ram1.u_macro/addr_in[1] (fakeram7_128x64)  832.00  877.69  -45.69 (VIOLATED)
   u_msaa/u_extension_ram0.u_macro/addr_in[0] (fakeram7_128x64)  832.00  860.58  -28.58 (VIOLATED)
   u_merge_control/overflow_count_gray[11]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  853.99  865.82  -11.83 (VIOLATED)
   u_msaa/u_compress.beat_data[78]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  862.35  862.67   -0.32 (VIOLATED)

The worst path starts at ``u_merge_lane2/m3_color[6]``, the lane's M3 color
register, and passes 23 cells before it reaches the address of extension
macro 1. The extension read address is therefore still computed from the color
match in the same cycle, and it is the target of the RTL timing rounds that
followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement, pass 4
     - RTL depth fixes
   * - Cells at synthesis
     - 43,814
     - 45,427
   * - Placed cells
     - 46,082
     - 44,566
   * - Utilization
     - 58.6 %
     - 57.0 %
   * - WNS at 3_3 (ps)
     - -492.4
     - -45.7
   * - TNS at 3_3 (ns)
     - -413.2
     - -0.51
   * - WNS at 3_5 (ps)
     - failed
     - -135.4
   * - Congested tiles
     - 1.87 %
     - 0.86 %

What failed or went unchecked
-----------------------------

The incremental placement inside the fence step stopped at its iteration limit
and then fell back to an earlier state, so this database is less spread than
the others (overflow 0.239 against about 0.10)::

   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 300. Placement may have failed to converge.
   [WARNING GPL-0999] Revert to iter:  304 overflow: 0.239 HPWL: 250741791

Detailed placement lost 90 ps against global placement (-45.7 ps to
-135.4 ps), and that loss was not traced. The RTL changes of this working copy
were not kept as a separate snapshot, so they are known only through their
effect on the reports.
