Official flow files
===================

This is the first run from the repository's own flow settings, constraints and
power grid script, with no working copies of them. It read the working copy of
the RTL at 07:09, between timing rounds 2 and 3, at R = 4, and stopped after
global placement as CI does.

Floorplan
---------

The floorplan was derived from this synthesis by the floorplan script::

   standard cells at synthesis       5867.7 um2
   macros                            4935.7 um2
   target utilization                  54.0 %
   core snapped                     20049.6 um2, 111.834 x 179.280 um, 2071 sites x 664 rows
   die                              20683.1 um2, 113.994 x 181.440 um, margin 1.080 x 1.080 um
   switched region                   4058.8 um2, 30.186 x 134.460 um, from (82.728, 45.900) to (112.914, 180.360)
   instances in region MSAA           13901

The floorplan check passed on the placed database, with the chains not yet
judged::

   check_floorplan: PASS region: placement: 0 group cells placed outside the region, 0 other cells inside it
   check_floorplan: PASS scan: flops: 7752 scan flops, 60 plain stages in 12 synchronizers, 0 other plain flops
   check_floorplan: scan chains are not stitched yet (every SI is tied low), so chains are not checked
   check_floorplan: 30 passed, 0 failed

Timing
------

Global placement ended at -184.4 ps and -24.92 ns. The worst endpoints fall in
three groups::

   u_msaa/u_compress.ahead[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  854.04 1038.41 -184.37 (VIOLATED)
   u_msaa/u_extension_ram0.u_macro/addr_in[5] (fakeram7_128x64)  832.00  994.87 -162.87 (VIOLATED)
   u_merge_control/i1_written[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  850.45  993.35 -142.90 (VIOLATED)
   u_merge_lane0/m3_colors[117]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  854.00  980.06 -126.05 (VIOLATED)
   u_writeout/slot_data[157]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  851.74  962.59 -110.85 (VIOLATED)

The compressed stream and the extension address start at
``u_merge_control/m3_msaa`` and are RTL depth. The valid-map read starts at the
input queue's ``read_pointer`` and crosses a valid map before it reaches
``i1_written``. The write-out and lane endpoints start at
``clamp_enable_register``, which drives all 300 clamp gates of the netlist
through one buffer tree. A timing report of this run, made before its global
placement was repeated with the same result, shows the enable reaching the
write-out 540 ps after the clock edge::

      65.3 v u_power_sequencer/clamp_enable_register$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
     331.0 v place5730/Y (BUFx5_ASAP7_75t_L)
     416.7 v u_clamp_stream.clamp_bit[132].low.u_gate/Y (AND2x6_ASAP7_75t_R)
     539.9 v u_writeout/place5256/Y (BUFx6f_ASAP7_75t_L)
    -148.1   slack (VIOLATED)

The table compares this run with round 2 of the RTL timing work, which read
its own RTL and the working copy of the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL timing round 2
     - Official flow files
   * - Cells at synthesis
     - 46,152
     - 45,361
   * - SLVT share at synthesis
     - 29.0 %
     - 28.0 %
   * - Placed cells
     - 45,071
     - 44,359
   * - Utilization
     - 56.8 %
     - 57.0 %
   * - WNS before the fence step (ps)
     - -19.69
     - -9.16
   * - WNS 3_3 (ps)
     - -60.6
     - -184.4
   * - Congested tiles
     - 0.78 %
     - 0.65 %

What followed and what went unchecked
-------------------------------------

Rounds 3 and 4 of the RTL timing work followed this run, and the clamp enable
is still among their worst paths. The stock report of this run, written before
the fence step, shows -9.16 ps, the best figure of any full-size run so far, so most of
the violation above appeared in the fence step (see the RTL timing rounds). The
run stopped at global placement, so it has no figure after detailed placement.
The SLVT share at synthesis is 28.0 %, at the specification's limit, and
22.2 % after global placement.
