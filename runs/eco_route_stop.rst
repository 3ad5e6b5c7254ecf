Routed ECO stopped on DRT-1231
==============================

The first ECO that added cells (55 resized cells, 15 slew and 41 hold buffers,
two reset delay cells) started from ``base/6_1_fill.odb``. It unrouted the 213
nets whose pins changed and ran ``detailed_route`` on the whole block. It
stopped in the third pass of the router, after 75 minutes::

    [ERROR DRT-1231] Pin u_valid_map3/written\[85\]$_SDFFE_PN0P_/SI does not have access point
    [ERROR DRT-1231] Pin u_flush/entry_quad\[483\]$_DFFE_PP_/SI does not have access point

The router's starting state was built again in a scratch variant from the
same steps, which stopped before ``detailed_route``. The log matches the
failed run: 55 resized, 41 hold buffers, 58 cells added, 51 resized or moved,
213 nets unrouted.

The pins
--------

Both pins are the scan input of an untouched ``SDFHx1_ASAP7_75t_L``. Its SI
pin has an M2 shape 123 nm long, and both nets are kept as the base run
routed them, with an M2 wire from the hold buffer that drives them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell origin, orientation
     - SI shape on M2 (um)
     - Wire end at the pin (um)
     - Wire cut (um)
   * - ``u_valid_map3/written[85]`` SI (net8479)
     - (48.438, 87.750), MX
     - x 48.905 to 49.028, y 87.903
     - 49.005
     - 49.020
   * - ``u_flush/entry_quad[483]`` SI (net12146)
     - (56.430, 102.060), R0
     - x 56.897 to 57.020, y 102.177
     - 56.997
     - 57.000

Each stored wire is cut in two on the pin shape, 8 nm and 20 nm from its east
end, between the access point that the wire uses and the rest of the wire::

    - net8479 ( u_valid_map3/written\[85\]$_SDFFE_PN0P_ SI ) ( hold8480 Y ) + USE SIGNAL
      + ROUTED M3 ( 49833 87903 ) ( * 87975 )
      NEW M2 ( 49833 87975 ) ( 50373 * )
      NEW M2 ( 49020 87903 0 ) ( 49833 * )
      NEW M2 ( 49005 87903 0 ) ( 49020 * )

Both cuts lie on the 570 nm gcell grid, where the router cuts wires at the
edges of its routing windows. Windows of 7 gcells shifted by 5 gcells have
their west edges at 1.140 um plus multiples of 3.99 um, which gives 49.020 and
57.000 exactly. Of the shifts by 0, 2 and 5 gcells, only this one puts an edge
on either pin, which fits a stop in the third pass. The
preferred access point of the first pin is at 48.933 um, and the M3 tracks
that cross either shape (9 nm plus multiples of 36 nm) all lie west of the
cut. The window east of the cut therefore holds a piece of the pin and of its
wire, but none of its access points.

What was ruled out
------------------

* Placement. Both cells are unchanged, on the site grid, in rows of their own
  orientation, and overlap nothing. The nearest new or moved cell is 12.6 um
  from the first pin. The nearest change to the second is a threshold-voltage
  swap 1.9 um away (``u_flush/place5603``), which keeps outline and pins.
* Power grid. The nearest grid via is the VSS stack of the M5 stripe at
  x 49.090 um, which lands on the rail at y 88.006 um, 62 nm east of and 94 nm
  above the first pin's shape. The second pin has no grid via below M6.
* Fill. It was removed before legalization, and the router read 60,557
  instances, the 60,499 of the base run and the 58 new cells.
* Pin access. The router computed it again for every instance and reported
  ``#stdCellPinNoAp = 0``.

The same cut over a pin of the same net is found on 47 nets of the router's
starting state: 38 on flip-flop pins on M2 (26 of them SI pins) and 9 on
macro pins on M4. Two of them stopped the run.

Small case
----------

The 937 cells within two 10 um windows around the pins were kept with the
612 nets that lie wholly inside them, and the router was run pass by pass
(``detailed_route -single_step_dr``). Passes with windows at offset 0 and -5,
rerouting every net or only those near violations, ended without DRT-1231.
The router rerouted net8479 and cut net12146 again at 57.000 um, and the
passes at offset -5 did not stop on it. The error was therefore not
reproduced. It needs something that the small case lacks, probably a
violation that makes the third pass work again on the window east of the cut.
A first pass that starts at offset -5 stops with an assertion in
``initDR_mergeBoundaryPin``, which the flow never runs.

Fix
---

``flow/eco_pin_cuts.tcl`` finds every stored wire that ends on a gcell edge
inside a pin of its own net and unroutes that net, so that the router connects
it again from an access point. On the rebuilt starting state it unroutes 47 of
54,820 routed nets in 42 seconds, net8479 and net12146 among them, and a
second call finds none. A routed ECO should source it after its own unroute
step and before ``detailed_route``.

The fix was not checked with a full detailed route, which takes more than an
hour on this block. The router can cut new wires over pins while it works,
as the small case shows, so the step removes only the cuts that the ECO
starts from. If DRT-1231 comes back, the stopped run's pins should be checked
for the same cut.
