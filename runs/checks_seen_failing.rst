Checks seen to fail
===================

Each check in the flow hooks and in the floorplan, IR, picture and hand-off scripts was
run once on a bad input and seen to stop. The bad inputs were made in scratch flow variants or on copies of a
database, and none of them is part of the flow. Each row gives the line that
the check printed. A flow step that fails exits make with status 2, and a
script run on its own exits with status 1.

Flow hooks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - Constraint names (after synthesis)
     - The constraints plus ``set_max_delay 500 -to [get_pins u_flush/no_such_register/D]``
     - ``Error: synth_odb.tcl, 7 constraints: 2 constraint warnings and 0 check_setup findings, listed above``
   * - Unconstrained endpoints (after synthesis)
     - The constraints without the output delays of ``out_*``
     - ``Error: synth_odb.tcl, 7 constraints: 0 constraint warnings and 323 check_setup findings, listed above``
   * - Macro legality (after the taps)
     - ``u_meta_ram1`` moved 10 nm north
     - ``macro check: u_meta_ram1.u_macro has 75 signal pins off their tracks``
   * - Supply pins (after the grid)
     - One cell's VDD pin taken off its net after the grid script
     - ``grid check: u_flush/synth_clock_gate_0_21/VDD is not on a POWER net``
   * - Grid connectivity (after the grid)
     - The VDD_MSAA straps above M2 removed
     - ``[ERROR PSM-0069] Check connectivity failed on VDD_MSAA.``
   * - Ground joints (grid script)
     - The M8 and M9 joints across the region edge left out
     - ``[ERROR PSM-0069] Check connectivity failed on VSS.``
   * - Rows at the region edge (grid script)
     - The first floorplan, with a row ending on the region's south edge
     - ``pdn: row ROW_163_5 ends on a south or north edge of region MSAA``
   * - Row margin (grid script)
     - A trial floorplan with region rows starting on the region edge
     - ``pdn: row ROW_172_3_e lies within 0.7 um of a south or north edge of region MSAA``
   * - Domain membership (supply script)
     - One ``u_msaa`` cell moved outside the region
     - ``supply_connect: 1 member(s) of u_msaa placed outside the region``

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - Floorplan and scan targets
     - The database of the first full placement, with synchronizer stages swapped
     - ``check_floorplan: FAIL scan: flops: 7670 scan flops, 30 plain stages in 12 synchronizers, 0 other plain flops``
   * - Floorplan and scan targets
     - Flow settings with ``CORE_UTILIZATION`` at 60
     - ``check_floorplan: FAIL settings: utilization: CORE_UTILIZATION is 60, the plan asks 54``
   * - Floorplan and scan targets, die area
     - The placed database of the second pass (flow run ``base``), whose outline followed the new RTL
     - ``check_floorplan: FAIL outline: die area: die 114.696 x 182.520 um, 20934.3 um2, at most 20713``
   * - Floorplan and scan targets
     - A missing results folder
     - A Tcl error, exit status 1
   * - IR drop limit
     - The chosen grid with one bump a rail
     - ``ir_drop: FAIL drop above 3 %`` (22.39 %, 3.73 % and 11.13 %)
   * - IR drop, cannot run
     - A gridded database before placement
     - ``ir_drop: FAIL 44439 instance(s) are not placed, so their current has no place``
   * - IR drop, activity with a bad line
     - The peak activity with one line cut short
     - ``ir_drop: FAIL unparsed line in .../bad_line.activity: u_input/some_net 12``
   * - IR drop, activity of another netlist
     - The peak activity with a fifth of its nets left out
     - ``ir_drop: FAIL only 81.2% of the pins have activity from .../bad_partial.activity``
   * - IR drop, estimate below leakage
     - ``IR_CELL_MW=0.05`` without activity
     - ``ir_drop: FAIL leakage alone (0.084 mW) exceeds the 0.05 mW estimate``
   * - IR drop limit, macros at Liberty power plus their figure
     - ``eco/6_final.odb`` with ``IR_LOAD_FACTOR=2.5``
     - ``ir_drop: FAIL drop above 3 %`` (2.98 %, 2.06 % and 3.78 %)
   * - IR drop, cannot run
     - A database that does not exist
     - ``ir_drop: FAIL no database build/base/no_such.odb``
   * - IR drop, activity missing
     - An activity file that does not exist
     - ``ir_drop: FAIL cannot read build/no_such.activity``
   * - IR drop, load factor
     - ``IR_LOAD_FACTOR=abc``
     - ``ir_drop: FAIL load factor 'abc' is not a positive number``
   * - SLVT share limit
     - ``eco/6_final.odb`` with ``SLVT_LIMIT_PCT=10``
     - ``slvt_share: FAIL SLVT share 16.65% is above 10%``
   * - Idle power, cannot run
     - A database that does not exist
     - ``idle_power: FAIL database .../no_such.odb is missing or empty``
   * - Idle power limit
     - ``eco/6_final.odb`` itself, against 15%
     - ``FAIL idle standard-cell power within 15% of full load`` (17.65%)
   * - ECO wire check
     - Threshold-voltage swaps made by the repair in the same session, which drops the wires of the nets it touches
     - ``Error: eco.tcl, 79 eco: 202 nets lost their wires``
   * - ECO outline check
     - The third pass's routed block, on which the repair's threshold-voltage move chose a buffer for a delay cell
     - ``Error: eco.tcl, 57 eco: hold8880 from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL changes the outline or the pins``
   * - ECO slew violators
     - The report of the third pass's routed block with one added line that names no pin
     - ``eco: slew violator 'no_such_cell/A' is not a pin or a port``
   * - Floorplan check, chains across clock branches
     - The placed database of the first full pass (flow run ``base_first``), whose chains were stitched by place alone
     - ``FAIL scan: chains: ... chain 0: clock tree branches {merge ungated}; ...``
   * - Clock report, cannot run
     - ``CLOCK_DB`` set to a placed database, before the tree
     - ``clock_report: FAIL gclk drives u_writeout/tail$_SDFFE_PN0P_ directly, so its tree is not built``
   * - Clock report, missing SPEF
     - ``CLOCK_SPEF`` set to a file that does not exist
     - ``clock_report: FAIL no file ...``
   * - Clock report, limit
     - ``CLOCK_SKEW_LIMIT_PS=60`` on the first pass's ``4_1_cts.odb``
     - ``clock_report: FAIL gclk register skew 71.1 ps is above 60 ps``
   * - Clock report, port window
     - The tree of the second pass with a copy of the clock driver for every register beyond 15 um
     - ``clock_report: FAIL gclk port register u_input/write_pointer[0]$_SDFF_PN0_/CLK is 52.8 ps from the mean, beyond 45.4 ps``
   * - Layout picture, cannot run
     - A database before placement
     - ``layout picture: FAIL 45925 instance(s) are not placed``
   * - Layout picture, cannot run
     - A placed DEF read with the LEF files of only one threshold voltage
     - ``layout picture: FAIL 27461 instance(s) without a LEF macro, first TAPCELL_ASAP7_75t_L``

The layout picture script also refuses a missing database and an unset
``FLOW_HOME``, and both cases were run.

Hand-off
--------

The hand-off script and its view check ran on the first pass's database and
views (flow variant ``eco_first``) with one input broken at a time, in a copy
of the views where a view was broken. Each exited with status 1, and each row
gives the first line that it printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - Hand-off views, parasitics missing
     - ``--parasitics`` naming a folder without sign-off's SPEF
     - ``handoff: FAIL no signed-off parasitics build/no_such_signoff/parasitics/SS.spef, run sign-off first or give --parasitics``
   * - Hand-off views, parasitics of another layout
     - Sign-off's SPEF beside a copy of its report with the database's checksum changed
     - ``handoff: FAIL build/signoff_other/report.json does not name .../eco_first/6_final.odb, so its parasitics are of another layout``
   * - View check, pins
     - ``tbu.lef`` with pin ``frag_valid`` taken out
     - ``handoff_check: FAIL lef_signal_pins: 453 pins for 454 ports, frag_valid missing`` (the GDS labels and the three timing views failed on the same pin)
   * - View check, clock pin
     - ``tbu_fast.lib`` with ``clock : true`` moved from pin ``gclk`` to pin ``grst_n``
     - ``handoff_check: FAIL liberty_clocks_fast: clock pins {grst_n hclk}, the constraints clock {gclk hclk}; grst_n has no min_clock_tree_path; ...``
   * - View check, supplies
     - ``tbu_pg.v`` with the VDD pin of ``u_msaa/u_extension_ram0.u_macro`` on VDD
     - ``handoff_check: FAIL netlist_supplies: ... u_msaa/u_extension_ram0.u_macro has VDD on VDD, the layout on VDD_MSAA`` (and ``upf_domains`` on the same macro)
   * - View check, timing at every port
     - ``tbu_fast_early.lib`` replaced by the late view of the same corner, renamed, in a copy of the release views (run of release 1.0.1)
     - ``handoff_model: fast: FAIL signoff hrdata[22] hold: block 61.21 ps, view 227.95 ps``, then ``handoff_model: fast: 422 of 1728 rows fail`` and ``handoff_check: FAIL the views do not agree``; the slow and typical corners passed

Release 1.1
-----------

The new cases of the patched testbench and the zero-window test were run on
a copy of the patched sources with a deliberate fault planted
(``tests/cases/eco1_faults/*.patch`` in the patch, applied with
``patch -p1``), or with the RTL of release 1.0 in place of the patched RTL.
Each run below failed, and each passes on the patched RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Bad input
     - Line printed
   * - ``+test=overflow``, ``+test=registers``, ``+test=reset_fabric``, ``+test=reset_core``
     - The RTL of release 1.0, in which a write does not clear the count
     - ``ERROR [overflow] 7621.370 ns: OVERFLOW_COUNT reads 166 inside the zero window of a clear`` (and the same error in the other three runs)
   * - ``+test=reset_fabric``
     - ``toggle_request_reset.patch``, a toggle request that ``hresetn`` resets to the synchronized acknowledge (DR-25)
     - ``ERROR [reset_fabric] 5646.370 ns: OVERFLOW_COUNT reads 154 where the count is from 157 to 161``
   * - ``+test=overflow``
     - ``request_sync_on_count_leaf.patch``, the request synchronizer on the count's clock and the clear term left out of the gate enables (DR-26)
     - ``count again after the saturated clear: register 0x014 reads 0x0000010a, expected 0x0000011a``, then ``ERROR [overflow] 128151.370 ns: OVERFLOW_COUNT reads 0 where the count is from 7 to 7``
   * - ``+test=registers``, ``+test=reset_fabric``
     - ``held_write_dropped.patch``, a write that finds the handshake busy is dropped
     - ``ERROR [registers] 5601.370 ns: STATUS.OVERFLOW reads 1 inside the zero window of a clear``
   * - ``+test=overflow``, ``+test=reset_core``
     - ``write_served_twice.patch``, a write that starts a clear is served a second time
     - ``ERROR [overflow] 7641.370 ns: OVERFLOW_COUNT reads 0 where the count is from 4 to 13``
   * - ``scripts/test_clear_window.sh`` (8 seeds)
     - ``window_at_acknowledge.patch``, a zero window that ends when the synchronized acknowledge rises (DR-27)
     - ``ERROR seed 2 ...: clear 1 read 4 at 60740.568 ns: OVERFLOW_COUNT reads 0x00001442 inside the window, expected 0, Gray 0x1e63, a mix of Gray 0x3fff and zero``; 20 of 48 clears wrong
   * - ``scripts/test_clear_window.sh --plain-sync``
     - The same fault, with the plain synchronizer
     - No mixed code in the 32 clears without overflows streaming in, which is the blind spot of DR-27; the 16 clears with overflows streaming in fail on the shortest window (``clear 2 read 4: OVERFLOW_COUNT reads 0x00000001 inside the window, expected 0``)
   * - ``make model``, ``control_clear``
     - Variants with the toggle request, without the echo, without the settle time, and with any clock ratio
     - ``clear that no write asked for``, ``clear request ends before the core has cleared``, ``clear cut by hresetn lands after the count is shown`` (the last for both of the last two variants)

The ECO stage's check for empty row spans (``check_empty_spans`` in
eco/place.tcl) was run on the routed block of the earlier ECO 1 run (make
eco1 of ``4b9f9b8``), whose swept gates left their sites empty, against the
empty spans of the released block. It failed, and it passes on the block of
the stage that fills those sites.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - ``check_empty_spans``, ECO 1 stage
     - The routed ECO 1 block of ``4b9f9b8``, with the sites of 214 swept gates and four removed clock buffers empty
     - 86 lines ``eco1: empty span at y ... from x ... to ... um``, among them the span at y 3.510 um from x 37.584 to 38.448 um (the site of that run's well-width markers), then the error ``... 86 empty row spans that the released block does not have`` (the label before it was not kept)
   * - ``scripts/layout_picture.sh`` with a list of cells to mark
     - ECO 1's new-cell list of the release run with one name added that is not in the block, ``u_registers/no_such_cell``
     - ``layout picture: FAIL 1 marked cell(s) not in the placement, first u_registers/no_such_cell``

The ECO stage's routing check with every net released (``check_released``
in eco/hold.tcl, run by eco/marker_pass.tcl) was run on a routed ECO 1 block
of the held route alone: the stage of ``d1f8edb``, which ran the check after
its first detailed route, in a ``make signoff`` call of a clean clone (the
stage then stopped on DRT-0218 in its second route). It found the markers
that sign-off had reported on the second release run, among them the shorts
at the new synchronizer stages.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - ``check_released``, ECO 1 marker stage
     - The ECO 1 block after its held route, before any repair
     - ``eco1: route_1: Short on M2 at (39.6310 31.6980) (40.0550 31.7160): u_merge_lane3/net4281``, and ``eco1: route_1: 68 new routing markers with every net released, on 76 signal nets; 532 markers also in the same tiles of the released block left out``

The confirmation that follows the check (``confirm_markers`` in
eco/hold.tcl, commit ``8bbaae3``), which keeps a marker only if the router's
check finds it again in a box of its own, was run on the released block in
a development build, in four 20 um tiles, by a probe that calls both
procedures: of its 49 markers on signal nets, which sign-off does not
report, none was kept. The bad input is the same block with one routed
cell, ``u_registers/_0823_``, moved by two sites.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - ``confirm_markers``, ECO 1 marker stage
     - The released block with ``u_registers/_0823_`` moved by 0.108 um
     - ``eco1: probe: 3 new routing markers found again in a box of their own, 0 left out`` (Min Area on M1 at the pins of ``u_registers/_0321_``, ``_0049_`` and ``_0375_``), against ``eco1: probe: 0 new routing markers found again in a box of their own, 49 left out`` on the unmoved block
