Release 1.0
===========

The release run rebuilt the block from a clean clone with ``make signoff``
at 8 threads, on a new machine of the same kind with an empty build folder.
It took the RTL of RTL freeze (commit 4513b7e) through the third pass's flow
to GDS, made the routed ECO, ran the whole ``signoff run --record``, the own
checks, the clock report, the hand-off views and ``signoff run --release``.
Every step passed.

Calls
-----

The clone was made at commit bea04b6 and brought to 8ae498c in its first
three minutes, while synthesis ran. Those two commits changed only
signoff/pending and scripts/signoff.sh, which no flow stage reads. The first
call of ``make signoff`` stopped after 1 h 55 min in the ECO, whose outline
check refused a swap that the repair had chosen::

    Error: eco.tcl, 57 eco: hold8880 from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL changes the outline or the pins
    make: *** [Makefile:79: eco] Error 2
    make signoff exit 2 after 115 min

The ECO's swap step was fixed (commits 1b5f2d4 and db1e6b3, see
:doc:`third_pass`), the clone was brought to db1e6b3, and ``make signoff``
was called again in it. Make went on from the routed database, since no
input of an earlier stage had changed::

    signoff: PASS command
    signoff: PASS scan-shift
    signoff: PASS reset-sim
    signoff: PASS domain-off
    signoff: PASS slvt
    signoff: PASS idle-power
    signoff: PASS ir-drop
    signoff: PASS clock-report
    signoff: PASS handoff
    signoff: PASS release
    10 passed, 0 failed
    make signoff exit 0 after 46 min

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - Synthesis to placement
     - 13 min
     - 45,146 cells, 5,545 taps and 10 macros; setup -17.4 ps after the fence step (estimate)
   * - Tree
     - 12 min
     - 15 delay buffers trimmed, 1,377 hold cells and 34 mend cells; setup +12.85, hold +2.87 ps (estimate)
   * - Global routing
     - 10 min
     - No overflow; setup +24.53, hold +4.26 ps (estimate); 49,666 cells with 1,508 hold cells and 36 mend cells
   * - Detailed routing
     - 73 min
     - Eight passes, 18,604 violations after the first and none after the last
   * - Fill and final report
     - 5 min
     - Setup -2.15, hold -2.23 ps at the flow's extraction, three slew misses
   * - ECO and its finish stage
     - 8 min
     - Nine threshold-voltage swaps; setup +15.11, hold +5.15 ps at the flow's extraction; the repair stage found nothing to route
   * - ``signoff run --record``
     - 15 min
     - SIGNOFF PASS, 27 checks passed, lock, frozen, antenna, rebuilt, levels, faults and record not applicable
   * - Own checks, clock report, hand-off
     - 20 min
     - Every one passes (below)
   * - ``signoff run --release``
     - 20 min, beside the own checks
     - SIGNOFF PASS, 28 checks passed, with the record check at 26 of 26 figures

Single call
-----------

``make signoff`` was then run once more, as one call, in a clean clone of
commit 81c1c57 beside the working checkout, so that the locked limits lay
beside it. It passed all ten steps in 2 h 24 min (detailed routing 1 h 09
min, in the same eight passes). The recorded run gave SIGNOFF PASS with 28
checks passed, the lock among them, and the release run SIGNOFF PASS with 29.
Every sign-off figure and the ECO's nine swaps equal those of the two calls
above, and the record it wrote equals runs/signoff.csv::

    signoff: PASS release
    10 passed, 0 failed
    make signoff exit 0 after 144 min

Figures
-------

.. list-table:: Routed timing and limits (sign-off, 5% OCV, the same in func and msaa_off)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup (ps)
     - +15.1
     - +162.2
     - +223.8
   * - Hold, every mode (ps)
     - +24.2
     - +20.1
     - +10.8
   * - Setup, shift (ps)
     - +637.7
     - +724.8
     - +769.6
   * - Removal, shift (ps)
     - +178.2
     - +102.5
     - +63.3
   * - Port skew, gclk func (ps, at most 45.45)
     - 29.3
     - 31.3
     - 31.4
   * - Data slew, worst (ps, at most 320)
     - 308
     - 275
     - 288
   * - Largest load (fF, at most 23.04)
     - 16.5
     - 17.2
     - 18.2

Every TNS is zero. The worst setup path at SS runs from
``u_merge_control/m6_valid`` to ``u_extension_ram1``'s write data, and the
worst hold path at FF from ``u_merge_lane2/write_color[12]`` to
``u_color_ram2``'s write data. Clock slew is 36.5 ps at TT at worst (at most
60). Static IR drop at peak load (79.95 mW) is 1.179% on VDD, 0.797% on
VDD_MSAA and 1.489% on VSS. DRC ran 258 rules on 46 of the die's 228 windows
with no violation, and LVS, equivalence (7,899 registers and 620 macro
inputs), crossings, coverage, mutants (29 of 30 and 20 of 20), gate-level
simulation on the synthesized and final netlists, and routing all passed.
The die is 114.156 x 181.440 um (20,712 um2).

.. list-table:: The clock tree on sign-off's slow-corner extraction (``make clock-report``)
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - gclk, after the tree (estimate)
     - 7,701
     - 388.6 / 429.9 / 462.0
     - 73.4
   * - gclk, routed
     - 7,701
     - 370.4 / 407.8 / 439.2
     - 68.8
   * - hclk, routed
     - 196
     - 130.9 / 137.3 / 144.8
     - 13.9

The routed gclk port registers lie within 29.3 ps of the mean (window 45.4
ps). The root gates' outputs are at 144.7 to 194.2 ps, and their branches
keep 31.5 to 51.6 ps of skew each. The largest register displacement after
the tree is 0.32 um, and 299 registers lie more than 20 um from their leaf
driver (largest 45.87 um).

.. list-table:: Own checks on ``eco/6_final.odb``
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift_sim.sh``
     - 18 of 18 pass (16 chains and the two bad-input cases)
   * - ``scripts/reset_xsim.sh``
     - 2 of 2 pass
   * - ``scripts/domain_off_sim.sh``
     - 3 of 3 pass
   * - ``scripts/slvt_share.tcl``
     - 18.97% (9,423 of 49,666 cells)
   * - ``scripts/idle_power.sh``
     - 10.39%: idle 1.221 mW against 11.745 mW at full load, within 15%
   * - ``scripts/ir_drop.tcl`` at 1.25 x peak
     - 1.49% on VDD, 1.02% on VDD_MSAA, 1.89% on VSS at 100.3 mW
   * - ``make handoff``
     - 25 of 25 view checks pass; 457 pins, 49,676 cells in ``tbu.v`` and ``tbu_pg.v``

The IR script reads 1.26 to 1.28 times sign-off's drop at 1.25 times its
load, as static drop should scale. The hand-off's model table is in the
integration notes (Timing models).

What was not checked
--------------------

The first clean clone had no locked limits beside it, so its two sign-off
runs judged the lock as not applicable. The single call judged it and
passed. No GPU top has read the
views, and no UPF tool has read ``tbu.upf``. The SRAM timing and power views
are typical only, so every figure that involves them is an estimate.
