First full placement
====================

The first full placement took the committed RTL at R = 4, synthesized with the
top-level units kept, through the project's floorplan, grid and global
placement. It ran four times on the same synthesized netlist while the fence,
the scan swap and the row cutting were corrected. The core was
111.024 x 177.660 um and the region MSAA 29.268 x 133.380 um.

Pass 1 and 2, logic depth
-------------------------

Pass 1 reached global placement with a setup violation of -378.9 ps. The worst
endpoints, grouped by unit, show paths that are too deep for one cycle whatever
the placement::

   UNIT u_msaa/u_compress                           128 endpoints  tns   -23464.8  worst  -378.9  u_msaa/u_compress.beat_data[70]$_DFFE_PP_/D
   UNIT u_msaa/u_extension_allocator                327 endpoints  tns   -70844.2  worst  -279.0  u_msaa/u_extension_allocator.free_map[48]$_SDFF_PN1_/D
   UNIT u_valid_map3                                256 endpoints  tns   -38430.9  worst  -223.4  u_valid_map3/written[12]$_SDFFE_PN0P_/D
   UNIT u_flush                                      19 endpoints  tns    -3145.1  worst  -221.2  u_flush/address[1]$_SDFFE_PP0P_/D
   UNIT u_merge_control                              25 endpoints  tns    -3264.3  worst  -203.8  u_merge_control/overflow_count_gray[13]$_SDFFE_PN0P_/D

The floorplan check on this database also failed on the scan swap, because the
second stages of the synchronizers had been replaced by scan flops::

   check_floorplan: FAIL scan: flops: 7670 scan flops, 30 plain stages in 12 synchronizers, 0 other plain flops

Timing-driven global placement adds buffers that belong to no group, so some
buffers on ``u_msaa`` nets were placed outside the region. Pass 2 repeated the
global placement with a first fence step, which joined those buffers to the
group and moved every group member that lay outside into the region::

   region cells: 1357 cells joined group MSAA
   region cells: 969 members moved into the region, 109 other cells moved out
   place report: slow setup WNS      -375.4 ps

Pass 3 and 4, rows and legalization
-----------------------------------

Pass 3 redid the floorplan with the corrected synchronizer detection and stopped
in the grid step, because an always-on row ended on the south edge of the
region. The power grid record explains the rule::

   Error: pdn.tcl, 6 pdn: row ROW_163_5 ends on a south or north edge of region MSAA

Pass 4 cut that row segment and reached global placement and resizing. Its
fence step moved 1,178 members into the region along its edge, and detailed
placement then failed, because the moved cells crowded that edge and one of them
found no legal site::

   region cells: 1400 cells joined group MSAA
   region cells: 1178 members moved into the region, 102 other cells moved out
   [ERROR DPL-0017] cannot place instance u_msaa/_16482_.
   Error: detail_place.tcl, 38 DPL-0017

The worst groups of pass 4, by start and end point, give the RTL work that
followed. The worst path leaves the extension macro's read data and passes 17
cells before ``beat_data``.

.. list-table::
   :header-rows: 1

   * - Worst (ps)
     - Endpoints
     - From
     - To
   * - -492.4
     - 6
     - ``u_msaa/u_extension_ram0.u_macro``
     - ``u_msaa/u_compress.beat_data``
   * - -400.4
     - 67
     - ``u_merge_lane3/m5_count``
     - ``u_msaa/u_extension_allocator.free_map``
   * - -364.1
     - 256
     - ``u_merge_control/i1_address``
     - ``u_valid_map3/written``
   * - -352.9
     - 8
     - ``u_merge_control/i1_address``
     - ``u_flush/address``
   * - -334.2
     - 1
     - ``u_merge_control/i1_address``
     - ``u_input/merge_clock_enable``
   * - -322.4
     - 1
     - ``u_merge_control/i1_address``
     - ``u_merge_lane0/synth_clock_gate_5``
   * - -300.4
     - 128
     - ``u_merge_lane0/m3_mask``
     - ``u_msaa/u_extension_allocator.free_map``
   * - -153.8
     - 11
     - ``out_ready``
     - ``u_writeout/out_data``

Fixes
-----

The RTL was changed to cut the deep paths, which the record of the RTL depth
fixes follows up. The scan swap now recognizes every stage of the
synchronizers and leaves them as plain flops, as its lines from pass 1 and
pass 3 show::

   scan swap: 7670 flops to swap, 30 synchronizer stages kept
   scan swap: 7640 flops to swap, 60 stages of 12 synchronizers kept

The fence step no longer moves
cells by hand. It unplaces every cell on the wrong side of the region edge and
lets an incremental global placement put it back, and it moves only the few
cells that are still on the wrong side afterwards. A later run shows the
result::

   region cells: 435 cells joined group MSAA
   region cells: 258 cells on the wrong side of the region edge
   [INFO GPL-0006] Execute incremental mode global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 1
     - Pass 2
     - Pass 4
   * - WNS at 3_3 (ps)
     - -378.9
     - -375.4
     - -492.4
   * - TNS at 3_3 (ns)
     - -266.4
     - -262.7
     - -413.2
   * - Placed cells
     - 46,029
     - 46,029
     - 46,082
   * - Utilization
     - 58.6 %
     - 58.6 %
     - 58.6 %
   * - GP overflow
     - 0.0986
     - 0.0986
     - 0.0971
   * - Congested tiles
     - 1.88 %
     - 1.88 %
     - 1.87 %
   * - Detailed placement
     - not run
     - not run
     - failed

Not checked
-----------

These passes used a working copy of the constraints, not the project's own
file. The growth of the violation from pass 2 to pass 4 was not traced, and the
stock report of pass 4, written before its fence step, already showed
-635.6 ps. No timing after detailed placement exists for this netlist.
