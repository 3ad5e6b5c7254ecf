Power grid and IR drop
======================

The grid was chosen from static IR analyses of the first floorplan. The
database was the first full placement's floorplan with the taps, gridded by the
power grid script, then placed by a plain global and detailed placement with no
timing and no repair, and its supplies connected by the project's supply
script. The IR figures come from the project's IR script at 1.25 times peak
load.

The load is partly an estimate. The ten macros draw the figures of the
specification (5 mW for each 256x64 macro and 3 mW for each 256x32 or 128x64
macro). The standard cells draw their internal and leakage power at the
default activity of 0.1, split by instance and scaled to 35 mW, so every
standard-cell figure below is an ESTIMATE.

Chosen grid
-----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch of a net pair (um)
     - Use
   * - M1, M2
     - 0.018
     -
     - 0.54
     - rails, both domains
   * - M5
     - 0.120
     - 0.072
     - 2.16
     - crosses every macro
   * - M6
     - 0.288
     - 0.096
     - 4.32
     -
   * - M7
     - 0.544
     - 0.160
     - 5.40
     -
   * - M8
     - 2.000
     - 1.000
     - 8.00
     - horizontal
   * - M9
     - 2.000
     - 1.000
     - 8.00
     - vertical, bump pins

The bumps sit on a 50 um grid centred on the core, and each pin is the M9
straps of its net under a 16 um footprint. North is at the top.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 6.6 um
     - x = 56.6 um
     - x = 106.6 um
   * - 164.9
     - VSS
     - VDD
     - VDD_MSAA
   * - 114.9
     - VDD
     - VSS
     - VSS
   * - 64.9
     - VSS
     - VDD
     - VDD_MSAA
   * - 14.9
     - VDD
     - VSS
     - VDD

This gives 5 VDD, 5 VSS and 2 VDD_MSAA bumps. The region grid puts its straps
on the same lines as the core grid, and the grid script joins the two VSS grids
across the region edge on M8 and M9::

   pdn: 19 ground joints across the region edge

Choice
------

Each variant below kept the same placement and changed only the grid or the
bumps. All drops are ESTIMATES for the reason given above.

.. list-table::
   :header-rows: 1

   * - Variant
     - M8/M9 pitch (um)
     - Footprint (um)
     - VDD
     - VDD_MSAA
     - VSS
   * - Chosen
     - 8
     - 16
     - 8.00 mV (1.14 %)
     - 5.06 mV (0.72 %)
     - 10.18 mV (1.45 %)
   * - Sparser straps
     - 16
     - 16
     - 19.38 mV (2.77 %)
     - 10.04 mV (1.43 %)
     - 22.13 mV (3.16 %), FAIL
   * - Denser straps
     - 6
     - 16
     - 6.92 mV (0.99 %)
     - 4.24 mV (0.61 %)
     - 7.62 mV (1.09 %)
   * - All three region sites on VDD_MSAA
     - 8
     - 16
     - 8.00 mV (1.14 %)
     - 3.16 mV (0.45 %)
     - 17.50 mV (2.50 %)
   * - Larger footprint
     - 8
     - 24
     - 6.58 mV (0.94 %)
     - 4.69 mV (0.67 %)
     - 8.15 mV (1.16 %)

The chosen grid leaves about half of the 3 % for the GPU top and the package,
which the requirements ask for because the drops of the levels add. The denser
pitch gains only 0.11 to 0.36 points. Putting VDD_MSAA on the third region site
helps VDD_MSAA but drives VSS to 2.50 %, because the region's ground current
then has to leave through the joints. The 16 um footprint is the conservative
case, since a 24 um footprint is better on every rail. The chosen grid's report
reads::

   Rail      Bumps  Load(mW) Load(mA) Drop(mV) Drop(%) Result  Worst pin
   VDD           5     77.16    110.22      8.00     1.14   pass  u_merge_lane0/extension_read_pointer\[7\]$_DFFE_PP_ (63.0450, 115.8300)
   VDD_MSAA      2     14.09     20.13      5.06     0.72   pass  u_msaa/u_compress.quad\[178\]$_DFFE_PP_ (83.6190, 113.1300)
   VSS           5     91.25    130.36     10.18     1.45   pass  u_writeout/skid_data\[26\]$_DFFE_PP_ (80.5410, 176.5800)

Rows at the region edge
-----------------------

On the first floorplan one always-on row ended under the region with its top
rail on the region's south edge. The grid generator then dropped the via stacks
on that rail::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (83.7000 um, 45.3640 um) for VSS

Trimming the row segment removed every such warning. The grid script now stops
on that case, which stopped pass 3 of the first full placement::

   Error: pdn.tcl, 6 pdn: row ROW_163_5 ends on a south or north edge of region MSAA

The row script now also cuts the always-on rows that touch the region's south
edge, and the later runs passed the grid step.

Current model
-------------

OpenROAD's grid analysis adds the timer's own power to the power set for each
instance, rather than replacing it. The first IR runs therefore counted the
cell power twice and showed a false hot spot and a false failure. The IR script
now removes the clocks, sets the activity to zero and gives each instance its
load less the leakage that remains, so that the analysed total is the model's
own. Switching power is left out of the split, because before the clock tree
the timer puts a whole net's switching power on its driver. The total is still
scaled to 35 mW.

What failed or went unchecked
-----------------------------

The script was seen to fail on one bump a rail, with every drop above the limit
(22.39 %, 3.73 % and 11.13 %), and on a database with unplaced cells. No IR run
used testbench activity, none ran on a database with a clock tree or routing,
and the sign-off IR check has not been run. Only the via and upper-metal
sections of the DRC deck were run on the grid, streamed without cell layouts.
Their 223,428 markers all fall in V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2,
which the sign-off command counts as stock for ASAP7. The full deck was not run.
