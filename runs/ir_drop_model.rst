IR script against sign-off
==========================

On ``eco/6_final.odb`` the project's IR script read 0.89% on VDD, 0.52% on
VDD_MSAA and 0.97% on VSS at 1.25 times peak load, while the sign-off ir check
read 1.18%, 0.82% and 1.50% at peak load itself. Static drop is linear in the
load, so the script should read about 1.25 times the sign-off figures. Both
runs feed each rail at the same M9 pin shapes (10 on VDD, 4 on VDD_MSAA, 10 on
VSS), solve at 0.7 V with the typical corner's power and give each instance its
power over the supply as a constant current. The difference lay in the macros'
current and in the resistance of M8 and M9.

Cause
-----

Sign-off adds each macro's figure in the limits (``power.macro_mw``) to the
power that the macro's Liberty view gives at the workload's activity. The
macros drew 67.36 mW in sign-off, 29.36 mW from Liberty and 38 mW from the
limits. The script gave each macro its figure alone and took the timer's
Liberty power out of it, so the ten macros drew 38 mW and the script's load at
1.0 times peak was 50.2 mW against 80.96 mW. The sign-off power log and the
script's report show the two models::

   sign-off power   80.96 mW on the run +test=peak, mode func, corner TT
   sign-off note    the power of fakeram_256x64, fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state
   ir_drop (before) Macros: 10, each at its figure in the limits (fakeram_256x64 5.0 mW, ...)

The platform gives M8 and M9 no resistance. The script set them with
``set_layer_rc`` from the extraction rules (0.336 and 0.356 ohm/sq), and
sign-off ignores ``set_layer_rc`` and solves them at M7's 0.401 ohm/sq. This
made the script read 0.09% lower on VDD and VSS at the same load.

The analysis adds the timer's power to the power set on each instance, which
the routed block's record already showed, so the script's subtraction of the
timer's share was right and stays.

Fix
---

The script now gives each macro its Liberty power at the activity plus its
figure in the limits, and sets M8 and M9 to M7's sheet resistance after the
platform's ``setRC.tcl``. ``IR_LOAD_FACTOR`` (default 1.25) sets the load
factor, so the script can be compared with sign-off at 1.0. A load factor of
1.0 also needed a tolerance in the check that no instance draws less than the
timer counts, because the timer's total is single precision.

.. list-table::
   :header-rows: 1

   * - Run
     - Load (mW)
     - VDD
     - VDD_MSAA
     - VSS
   * - Sign-off ir, 1.0 x peak
     - 80.96
     - 1.18%
     - 0.82%
     - 1.50%
   * - Script before, 1.25 x peak
     - 62.71
     - 0.89%
     - 0.52%
     - 0.97%
   * - Script fixed, 1.0 x peak
     - 80.81
     - 1.19% (8.34 mV)
     - 0.83% (5.78 mV)
     - 1.51% (10.57 mV)
   * - Script fixed, M8 and M9 from the extraction rules, 1.0 x peak
     - 80.81
     - 1.10% (7.72 mV)
     - 0.80% (5.57 mV)
     - 1.42% (9.97 mV)
   * - Script fixed, 1.25 x peak
     - 101.01
     - 1.49% (10.43 mV)
     - 1.03% (7.22 mV)
     - 1.89% (13.22 mV)

Every rail holds the 3% limit at 1.25 times peak load. The worst VDD pin is on
``u_color_ram0`` in the script and on ``u_color_ram2`` in sign-off. The worst
VDD_MSAA and VSS pins are on ``u_msaa/u_extension_ram0`` in both.

Remaining differences
---------------------

The totals agree within 0.2%, but their parts do not. The script reads the
activity of the peak window of ``+test=peak`` (3,839.8 ns) with wires extracted
by OpenRCX, and finds 12.17 mW in the standard cells and 30.64 mW of Liberty
power in the macros. Sign-off averages the whole run (4,097.3 ns) with its own
TT parasitics and finds 13.60 mW and 29.36 mW. How much of this split comes
from the window and how much from the parasitics was not measured.

The grid-choice figures in the power grid record were made with the old macro
model and were not run again. Both models treat the figures in the limits as
estimates of fakeram power, and the macros' internal grids are not modelled.
