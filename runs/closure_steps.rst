Scan order, clock leaves and repair after global routing
========================================================

The first routed block (flow run ``base`` of the first full pass) took 6,576
hold buffers, most of them on scan inputs, and kept 54,944 cells against the
planned 48,000. Two runs on its RTL (58e9f2c) and its floorplan, at 8 and
6 threads, found the cause and tested the fixes up to global routing, before
the full run on the changed RTL. Both use the fitted wire estimate
(:doc:`wire_estimate`) and a setup margin of 25 ps.

Run exp1: chains by clock branch
--------------------------------

The stitch step now gives each chain the flops of one clock, one power
domain and one branch of the tree (``u_gate_merge``, ``u_gate_flush``,
``u_gate_msaa``, the ungated gclk flops, hclk), so no chain crosses a root
clock gate. The tree took clusters of at most 20 registers within 30 um and
three buffer sizes. Neither change helped hold::

    [INFO RSZ-0046] Found 5819 endpoints with hold violations.

and the tree stage ended with 8,413 hold buffers (7,897 in ``base`` at the
same stage). A histogram of scan-input hold slack at the fast corner, taken on
the database right after the tree, gave the cause. 3,814 scan inputs were
below the 15 ps margin, most of them between -15 and +15 ps. The registers of
one branch still spread over 40 to 60 ps, and a chain ordered by place alone
links registers of different leaves at almost every step.

The tree itself did not improve either. Register insertion was 417 ps on mean
against 412, skew 65 ps against 71, and 654 registers lay more than 20 um from
their clock driver (largest 75.6 um), with 96 ps of clock slew at the slow
corner. The far registers hang on the last buffers of the tree builder's
H-trees, which drive 10 to 15 registers directly.

Global routing with less capacity on M2 and M3 moved wire up:

.. list-table:: Global routing demand (tracks)
   :header-rows: 1

   * - Layer
     - base
     - exp1
   * - M2
     - 148,610
     - 115,740
   * - M3
     - 249,070
     - 210,504
   * - M4
     - 69,201
     - 96,573
   * - M5
     - 102,230
     - 134,537

The new repair after global routing ran in 8.7 minutes: setup went from
+0.04 to +25.7 ps and hold from -12.8 to +12.1 ps (``RSZ-0064`` left a few
endpoints inside the 15 ps margin).

Run exp2: chains by clock leaf
------------------------------

exp2 starts from exp1's placement. After the tree, three steps were added:

* each chain is reordered by the net of its flops' clock pins, leaves nearest
  first, so that it crosses between leaves only at segment ends (16 chains,
  1,031 segments);
* registers more than 15 um from their clock driver get a copy of that driver,
  fed from the same parent net, at their median (236 copies, 928 registers);
* the HB delay cells, which the platform bars with every ``xp`` cell, are
  freed for hold repair.

.. list-table:: After the tree, exp1 against exp2
   :header-rows: 1

   * - Figure
     - exp1
     - exp2
   * - Scan inputs below the hold margin
     - 3,814
     - 897
   * - Endpoints with hold violations
     - 5,819
     - 2,926
   * - Hold buffers
     - 8,413
     - 1,523
   * - Cells with taps
     - 55,567
     - 49,079
   * - Registers beyond 20 um from their driver
     - 654
     - 51
   * - Largest register to driver distance
     - 75.6 um
     - 33.9 um
   * - gclk register skew (slow corner)
     - 65.1 ps
     - 79.1 ps
   * - Worst register clock slew (slow corner)
     - 96.4 ps
     - 79.4 ps

The worst clock slew in exp2 was at the 20 registers of each of seven leaves
that also drove an SRAM clock pin. Each SRAM now gets its own copy of its
nearest leaf buffer instead. The skew grew by 14 ps, since the copies make the
formerly far registers earlier. A leaf-by-leaf balance with BUFx4 delay cells
was tried on the exp2 tree: it took 1,214 cells to bring the gclk skew from
84 to 57 ps (estimate after repair) and doubled the hclk skew, so it was left
out. Global routing of exp2 needed no extra capacity, and its repair took
setup from +3.3 to +25.9 ps and hold from -8.8 to +13.7 ps with 206 more hold
buffers.

What was not checked
--------------------

Neither run was routed in detail, so the detailed router's time was not
measured. The SRAM clock copies were not run before the full run. The 24 ps
that the fitted estimate still reads optimistic is covered by the setup
margin, and the routed block decides whether it is enough.
