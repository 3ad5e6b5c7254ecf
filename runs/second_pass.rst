Second full pass
================

Flow run ``base`` of the second pass took the RTL of the changes after the
first full pass (RTL freeze at commit 4513b7e: the skip of I1, the domain
clock that follows work, lost tiles at a power fault and the clamp-enable
copies) through the flow at 8 threads. Synthesis and placement ran with the
flow of commit 0fd22b5. Its placement and its tree carry every fix of
:doc:`closure_steps` and :doc:`wire_estimate`. The tree stage ran four times
on the same placement:

#. It stopped on a dont-touch on the reset delay cells, which the supply
   connection refused (ODB-0369).
#. The chain reorder ended chain 12 on the domain clock enable register,
   alone on its leaf beside the root gates and 47.5 ps from the mean gclk
   arrival, which made it a port register outside the 45.4 ps window; and a
   copy of the clock driver for every register beyond 15 um spread the port
   registers too (below).
#. With chains ending on full leaves and copies only for slow clocks, the
   tree stage and global routing passed, and detailed routing started. An
   idle-power run on the globally routed database then hung in its peak test,
   and sign-off's equivalence check failed on that database and on the tree
   stage's (3 registers and 16 macro inputs of ``u_msaa``), while the placed
   database and the database right after the tree builder passed. The chain
   reorder had moved the last flop's connection to scan_out at the input of a
   repair buffer that also fed logic (``place5896``, which drove the scan_out
   clamp of chain 13 and a gate of the extension allocator). Detailed routing
   was stopped after its first pass, which had left 18,104 violations after
   35 minutes (the first pass: 14,909).
#. The fourth run, with the reorder moving only the scan path's own input
   (commit b638226), is the one kept.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and floorplan
     - 3 min and 7 min
     - 7,897 flops, 53 clock gates
   * - Global placement and scan stitch
     - 12 min
     - 45,160 cells and 5,579 taps, 56.9% utilization, setup -33.5 ps at the slow corner (fitted wire estimate)
   * - Tree, scan reorder and repair
     - 18 min
     - 1,488 hold buffers, 49,339 cells and 5,579 taps; setup -21.2 ps (an ICG enable in ``u_flush``), hold +12.8 ps; equivalent to the synthesized netlist (sign-off's equiv check on ``4_1_cts.odb``)
   * - Global routing and repair
     - 15 min
     - No overflow; M2 and M3 demand 114,500 and 210,576 tracks (first pass 148,610 and 249,070). Setup from -21.2 to +25.2 ps and hold from -3.1 to +13.2 ps at the routed estimate; 49,519 cells, SLVT share 18.97%; equivalent to the synthesized netlist

The stitch step gave 7 chains to the ``u_gate_merge`` branch (506 to 507
flops), 4 to ``u_gate_flush`` (459 to 460), 2 to the ungated gclk flops (573),
2 to the switched domain (580) and 1 to hclk (142). After the tree the chains
were reordered into 923 leaf segments.

The tree
--------

``scripts/clock_report.tcl`` on ``4_1_cts.odb`` (slow corner, fitted wire
estimate):

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate output (ps)
     - Registers
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - ``u_gate_merge``
     - 164.9
     - 3,548
     - 397.7 / 426.8 / 460.0
     - 62.2
   * - ``u_gate_flush``
     - 161.3
     - 1,839
     - 395.3 / 422.5 / 444.6
     - 49.3
   * - ``u_gate_msaa``
     - 212.7
     - 1,160
     - 432.9 / 448.6 / 466.6
     - 33.6
   * - gclk ungated
     -
     - 1,154
     - 412.1 / 445.8 / 477.0
     - 64.9
   * - hclk
     -
     - 196
     - 132.3 / 137.9 / 144.3
     - 12.0

All gclk registers lie between 395.3 and 477.0 ps (skew 81.7 ps), and the
port registers stay within 38.9 ps of the mean against a window of 45.4 ps.
The worst clock slew at a register is 49.4 ps. 47 copies of clock drivers
serve the 207 registers whose clock slew was above 50 ps. 414 registers still
lie more than 20 um from their driver, none with a slow clock.

The second run of the tree stage copied the driver of every register beyond
15 um instead (256 copies for 828 registers). The copies fixed the slew
(41.2 ps) but made their registers up to 56 ps early or 53 ps late against
the mean, since a copy with a few loads switches faster than the leaf it
relieved, and a copy far from its parent's wire switches later. The port
registers then lay up to 52.8 ps from the mean. Only registers with a slow
clock are now moved.

The tree misses its aim of a global skew well inside 45 ps. The tree builder
balances each gated net on its own and estimates the insertion of the clock
gates below it, and the branches keep 34 to 65 ps of skew inside them. A
balance by delay cells at the leaves was tried on run exp2 and dropped
(:doc:`closure_steps`).

Checks on the globally routed database
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off's equivalence check on ``5_1_grt.odb`` (through a copy of the configuration that names it)
     - 6 of 6 items pass
   * - ``scripts/scan_shift_sim.sh`` with the reordered chain report
     - 18 of 18 pass: 16 chains (142 to 580 flops) and the two bad-input cases
   * - ``scripts/slvt_share.tcl``
     - 18.97% (9,395 of 49,519 cells)
   * - ``scripts/idle_power.sh``
     - 10.16%: idle 1.399 mW against 13.778 mW at full load (typical corner, zero-delay activity), within 15%. The first pass read 17.65%

Detailed routing, ECO and finish
--------------------------------

Detailed routing continued from ``5_1_grt.odb`` at 8 threads and converged
in six passes (18,286, 2,883, 2,045, 101, 1 and 0 violations) in 2 h 13 min,
against 2 h 40 min in the first pass (:doc:`routing_runtime`). The flow's
final report then read setup +4.19 ps and no hold, slew or capacitance miss.
Sign-off's slack, clocks and electrical checks on ``base/6_final.odb``
(through a copy of the configuration that names it) passed, with setup at
+4.2 ps at SS and hold at +5.3 ps at FF.

The ECO (commit b6aabb3) swapped the threshold voltage of 2 cells, which
took setup at the flow's extraction from +4.19 to +17.89 ps. Its routed
repair stage found hold at +5.3 ps and no broken limit, so it kept the
swapped block. A first try of that stage with a hold margin of 15 ps added
279 hold buffers and 8 slew buffers and unrouted 541 nets. Its detailed
route went over the whole block again and was stopped at 20% of its first
pass, since it would have cost about as long as the first routing. The
stage now repairs only real misses (``ECO_HOLD_MARGIN`` = 0).

Sign-off of the routed block
----------------------------

The whole ``signoff run signoff/tbu.toml --record`` on ``eco/6_final.odb``
took 40 minutes at 10 cores and ended in SIGNOFF FAIL. Every check passed
but ``goals``, and slack, clocks and electrical failed only because their
pending rows of the first pass had nothing left under them::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 20934 (at most 20713)

The floorplan of the second pass sized its core at 54% of the new RTL, which
grew the die from 114.156 x 181.440 um to 114.696 x 182.520 um. The flow now
keeps the outline of RTL freeze (commit e004755), and a third pass on it has
started.

.. list-table:: Routed timing and limits (sign-off, 5% OCV)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func and msaa_off (ps)
     - +18.9
     - +141.1
     - +213.2
   * - Hold, every mode (ps)
     - +24.9
     - +13.5
     - +5.3
   * - Setup, shift (ps)
     - +632.1
     - +714.1
     - +762.1
   * - Removal, shift (ps)
     - +135.1
     - +70.6
     - +38.1
   * - Port skew, gclk func (ps, at most 45.45)
     - 43.3
     - 39.8
     - 36.7
   * - Data slew, worst (ps, at most 320)
     - 298
     - 263
     - 276

Clock slew is 45.9 ps at TT at worst (at most 60), and the largest load is
15.5 fF against 23.04. Every TNS is zero. Static IR drop at peak load
(80.09 mW) is 1.171% on VDD, 0.695% on VDD_MSAA and 1.804% on VSS. DRC (258
rules), LVS, equivalence, crossings, coverage, mutants, gate-level simulation
and routing all passed.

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
     - 18.98% (9,397 of 49,519 cells)
   * - ``scripts/idle_power.sh``
     - 10.71%: idle 1.278 mW against 11.928 mW at full load, within 15%
   * - ``scripts/ir_drop.tcl`` at 1.25 x peak
     - 1.48% on VDD, 0.89% on VDD_MSAA, 2.28% on VSS at 100.6 mW, 1.25 times peak (sign-off at peak: 1.171%, 0.695% and 1.804%, so the script reads 1.26 to 1.28 times sign-off's drop)

The block has 49,519 cells, 5,579 taps and 10 macros, of which 1,488 are the
hold buffers of the tree stage. The ECO added none.

What was not checked
--------------------

The project's clock report on sign-off's slow-corner extraction (``make
clock-report``) puts the routed gclk registers at 365.8 to 448.6 ps (mean
403.4, skew 82.8 ps), the port registers within 43.3 ps of the mean (window
45.4) and hclk at a skew of 11.7 ps. The branches keep 30 to 61 ps of skew.
Five clock leaf buffers of ``u_flush`` drive nothing after the tree stage;
the report lists them, and their cause was not traced.

Not checked on this block: hold at the fast corner with the 15 ps margin that
the flow repairs to before routing (the routed block keeps +5.3 ps after
sign-off's derate), and flat timing with a top. The third tree-stage run's
detailed routing was stopped after its first pass.
