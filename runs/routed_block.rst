Routed block and first sign-off run
===================================

Flow run ``base`` (8 threads, the flow of commit ``5cab47b``) finished
detailed routing in its eighth pass, the stubborn-tile pass, with no
violation left. The whole routing stage took 2 h 40 min, of which detailed
routing took 2 h 33 min::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:47:24, elapsed time = 02:33:02, memory = 17111.81 (MB), peak = 20957.55 (MB)

The finish stage (``make final``) then extracted the block, wrote
``6_final.odb``, the DEF, netlist and SPEF, and merged the GDS in 7 minutes.
Its own report, which reads one SPEF for both corners, gave setup WNS
-65.0 ps and TNS -2,250 ps, with one hold endpoint at -1.0 ps.

.. image:: routed_block.png
   :alt: The routed block without its fill
   :width: 300px

The picture shows the routed block with its fill and decaps left out.

Whole sign-off on the routed block
----------------------------------

``signoff run signoff/tbu.toml --record -j 10`` ran on ``base/6_final.odb``
and ``6_final.gds`` in 28 minutes and ended with
``SIGNOFF FAIL tbu (not signed off): 25 passed; failed: slack, clocks,
electrical``. Its figures are in ``runs/signoff.csv``. Every other check
passed, DRC and LVS included:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Setup func SS -65.0 ps (121 of 16,221 endpoints, TNS -2.139 ns), from
       ``u_power_sequencer/clamp_enable_register`` through the allocation
       clamps to ``u_merge_lane2/extension_write_data[56]``. Output setup
       func SS -7.5 ps at ``out_data[9]``. Setup msaa_off SS -51.8 ps inside
       ``u_msaa/u_compress``. Removal in shift at ``grst_n`` into the reset
       synchronizer, -75.5 ps (SS), -60.7 ps (TT), -54.7 ps (FF). Hold
       passes in every mode at every corner.
   * - clocks
     - Clock slew at the typical corner 101.3 ps against 60 ps at
       ``u_writeout/slot_data[149]``, 23 of 7,836 clock pins over. Port
       skew passes, gclk at 39.9 ps against 45.45 ps (SS).
   * - electrical
     - Data slew at SS 0.413 ns against 0.32 ns at ``u_writeout/_2105_/A2``,
       61 pins over (52 at TT, 111 at FF).
   * - ir
     - 1.18% on VDD, 0.82% on VDD_MSAA, 1.50% on VSS, at 81.0 mW
       (the command adds the specification's macro figures to the macros'
       own Liberty power)
   * - power
     - 80.96 mW on ``+test=peak``, of which 67.36 mW are macros
   * - mutants
     - passes with three survivors (see the README)

The removal miss comes from scan shift, where ``grst_n`` is a tester input
timed against gclk. It reaches the asynchronous pins of the reset
synchronizer about 45 ps after the mean clock arrival, while those two flops
sit at the end of the long ungated branch, 67 ps later than the mean.

The clock slew misses sit on five leaf nets. The tree builder gave a leaf
buffer registers that detailed placement later put 30 to 95 um away, for
example ``u_merge_lane3/extension_write_pointer[4]`` at y = 130 um on a leaf
buffer at y = 45 um.

Own checks on the routed block
------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on ``base/6_final.odb``
   * - scripts/scan_shift_sim.sh
     - 18 of 18 pass (16 chains and two bad-input cases)
   * - scripts/reset_xsim.sh
     - 2 of 2 pass
   * - scripts/domain_off_sim.sh
     - 3 of 3 pass
   * - scripts/slvt_share.tcl
     - 16.52%, pass
   * - scripts/idle_power.sh
     - 17.65% (idle 2.146 mW, full load 12.163 mW), a miss
   * - scripts/ir_drop.tcl, 1.25 x peak load
     - VDD 0.89%, VDD_MSAA 0.52%, VSS 0.97%, pass

The IR script gives each instance its load less the power that the timer
already counts, since the drop analysis adds the two. The analysis prints as
its total power only the part that the script sets (18.1 mW on VDD against a
load of 52.5 mW). A trial that set every instance's whole load on top read
1.45% on VDD in place of 0.89%, which is what adding the timer's power
predicts, so the script's sum stands.

Timing ECO
----------

A first ECO repaired the routed block as the closing notes describe: fill
taken out, incremental global routing, ``repair_design``, setup and hold
repair on the extracted parasitics, the reset delay cells, legalization of the
new cells with every other cell locked, and detailed routing of the 213 nets
that changed. The repair inserted 15 slew buffers and 41 hold buffers and
resized 55 cells, which took the setup WNS of its own timing from -51.8 to
-14.9 ps. Detailed routing then left 2,090 violations after its first pass
(35 minutes) and 510 after its second, and stopped in its third on a pin with
no access point, on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_valid_map3/written\[85\]$_SDFFE_PN0P_/SI does not have access point
    [ERROR DRT-1231] Pin u_flush/entry_quad\[483\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 164 DRT-1231

The ECO was then limited to threshold-voltage swaps, which keep every wire.
The repair chose 72 swaps, all to SLVT (44 from LVT and 28 from RVT), and its
own timing went from -65.0 ps (TNS -2,250 ps) to +10.6 ps at its 10 ps
margin, with hold unchanged at +0.06 ps. A first try that swapped in the same
session lost the wires of 202 nets, which the repair drops for every net that
it touches. The script's own wire check stopped that try
(``eco: 202 nets lost their wires``), and the swaps are now chosen in one
session and applied in another (``flow/eco_swaps.tcl``, ``flow/eco.tcl``).
The repair also crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet``)
until the global router was put in its incremental mode first.

A trial outside the flow swapped the drivers of the slow data nets to faster
flavors as well. It changed 14 drivers and left 102 input pins above the
320 ps slew limit, so it was not kept: those nets need buffers, and so do the
slow clock leaves and the reset delay, which all wait for an ECO that routes.

Sign-off after the ECO
----------------------

``signoff run signoff/tbu.toml --record -j 10`` on ``eco/6_final.odb`` and
``6_final.gds`` took 28 minutes and ended in
``SIGNOFF FAIL tbu (not signed off): 25 passed; failed: slack, clocks,
electrical``. Setup now passes in every mode at every corner. The three
checks that fail wait for an ECO that routes, and stand in signoff/pending.
A second whole run with those rows, without ``--record``, ended in
``SIGNOFF OPEN tbu (not signed off): 26 passed; open: slack, clocks,
electrical``, its figures within 2% of the recorded ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``eco``
   * - Setup func SS (WNS, failing endpoints)
     - -65.0 ps, 121
     - +10.6 ps, 0
   * - Setup msaa_off SS
     - -51.8 ps
     - +10.6 ps
   * - Output setup func SS
     - -7.5 ps, 6
     - passes
   * - Setup func TT, FF
     - passes
     - +123.3 ps, +169.6 ps
   * - Hold func SS, TT, FF
     - passes
     - +5.0, +6.0, +0.06 ps
   * - Removal shift SS, TT, FF
     - -75.5, -60.7, -54.7 ps
     - -75.9, -63.5, -54.7 ps
   * - Clock slew TT
     - 101.3 ps, 23 pins
     - 101.3 ps, 23 pins
   * - Data slew SS
     - 413 ps, 61 pins
     - 413 ps, 48 pins
   * - Port skew gclk SS
     - 39.9 ps
     - 39.9 ps
   * - Power at peak load, TT
     - 80.96 mW
     - 80.96 mW
   * - IR drop VDD, VDD_MSAA, VSS
     - 1.18, 0.82, 1.50%
     - 1.18, 0.82, 1.50%
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst hold at the fast corner, +0.06 ps, is on scan inputs in
``u_writeout`` and ``u_merge_lane3`` and on one macro data input, so the
block keeps almost none of the margin that the GPU top's flat timing needs.

The own checks on ``eco/6_final.odb``: scan shift 18 of 18, four-state reset
2 of 2 and domain-off 3 of 3 pass; the SLVT share is 16.65% (9,148 of 54,944
cells); idle power is 17.65% (2.148 of 12.167 mW), a miss. Domain-off and
scan shift first failed on the ECO's database for want of inputs that only the
flow run ``base`` has (its chain report and synthesis checkpoint), which the
Makefile now passes, and the domain-off script's own reading of the RTL
lacked the flow's ``--compat=vcs``.
