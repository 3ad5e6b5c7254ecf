Clock tree and the first detailed placement
===========================================

Run ``base`` took the committed RTL for the first time past global placement,
at 8 threads. Four things stopped it or decided the next step.

Detailed placement
------------------

Detailed placement stopped on a cell of the switched region::

    [INFO DPL-0005] Max displacement: +/- 925 sites horizontally, +/- 111 rows vertically.
    [ERROR DPL-0017] cannot place instance u_msaa/_19114_.

The region was not full. Counted in 10 um bands, its cells and taps used 42% to
68% of its rows, and the failing cell stood 5 um inside the region's west edge
in a cluster of about 40 overlapping cells that global placement had left. The
same cell failed with the always-on cells held in place, with the extension
macros taken out of the group, and with the placer's default displacement. A
displacement of 120 by 180 um placed it, but raised the wire length from
287 mm to 477 mm.

Each side of the region edge is now legalized in its own pass, with the other
side held and hard blockages in place of the region (``flow/legalize.tcl``).
The region and its group are then made again with the same box and members.
The detailed placer accepts the group on the legal result. Wire length after
legalization is 286.8 mm, against 282.4 mm before.

Buffers of the tree inside the region
-------------------------------------

The legalizer that follows the tree builder stopped on buffers of the switched
domain's tree::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [INFO DPL-0035]  clkbuf_leaf_17_msaa_clock_regs
    [ERROR DPL-0036] Detailed placement failed.

The tree builder had placed them more than 27 um inside the region, where they
were not members of its group. Making the region inclusive did not help, since
the legalizer reserves a region's sites for its group whatever its type.
``flow/clock_tree.tcl`` now lifts the region before the tree is built, and
``flow/post_cts.tcl`` makes it again, joins every buffer below ``u_gate_msaa``
to it (77 buffers) and legalizes both sides.

Hold buffers on the scan chains
-------------------------------

Hold repair after the tree inserted 6,546 buffers, nearly all on scan inputs
(SI). The chains are stitched by location after global placement, before the
tree exists, so neighbours in a chain often sit on branches whose latencies
differ by more than 100 ps. A trial at a hold margin of 6 ps in place of 15 ps
still needed 5,046, so the skew between neighbours, not the margin, sets the
count. The cure is to order each chain by clock branch as well as by place,
which needs the flow rerun from global placement. It is listed as open.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold buffers
     - Area added
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - 15 ps
     - 6,546
     - 5.3%
     - -0.01
     - +11.96
   * - 6 ps (trial, not kept)
     - 5,046
     - 3.1%
     -
     -

Repair after global routing
---------------------------

The stock repair after global routing ran for more than 20 minutes on one
thread in the router's pin access update for the cells that it had moved, with
no progress line, and was stopped. Its first pass was buffering ``scan_en``,
which drove all 7,828 scan flops from its pin because the case analysis had
kept it out of every earlier repair. ``flow/post_cts.tcl`` now buffers the test
controls after the tree, and the repair after global routing is skipped
(``SKIP_INCREMENTAL_REPAIR``). The global route itself had no overflow, with
M3 at 48.7% and M2 at 37.6% use.

Result at global routing
------------------------

The run reached global routing with every cell of the switched region inside
it and no overflow. Figures are from the flow's own reports at each stage
(slow corner for setup, fast corner for hold, both corners loaded).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (no taps)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - ``3_3_place_gp``, ideal clocks
     - 44,318
     - -40.7
     - -79.6
     - -6.5
     - 57.0%
   * - ``3_5_place_dp``, ideal clocks
     - 44,325
     - -34.5
     - -42.2
     - -6.4
     - 57.0%
   * - After ``flow/post_cts.tcl``, placement estimate
     - 54,944
     - +0.73
     - 0
     - +11.96
     -
   * - ``5_1_grt``, global-route estimate
     - 54,944
     - -38.2
     - -530.3
     - -2.1
     - 62.3%

The cells added after detailed placement are 6,576 hold buffers, 369 buffers
of the test controls, and the tree's buffers and dummy loads. The worst setup
path at global routing runs from ``u_merge_lane3/m5_count[1]`` into the
extension allocator of ``u_msaa``. The worst hold path runs between two merge
lanes. The tree's spread is large: the enable register of ``u_gate_merge`` is
clocked at 458 ps and the gate itself at 95 ps, at the slow corner. The
latency-balancing buffers that match the deep gated branches account for much
of that.

Detailed routing was started with the global-route timing 38 ps short, since
the routed timing of ASAP7 blocks has come out better than the global-route
estimate. Its first pass took 34 minutes on 8 threads and left 14,909
violations::

    [INFO DRT-0267] cpu time = 04:15:52, elapsed time = 00:34:06, memory = 17331.34 (MB), peak = 18755.77 (MB)

Its violations by layer and kind, after the first pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    955      0    263      0    154      0     15
    Metal Spacing       22    448      0   2466      0    240      0    139
    Recheck             12   2540      0   1829      0    736      0    153
    Short                0   1457     54    380     24    154     48    237
    eolKeepOut           0   5679      0    914      0    582      0     78

.. image:: global_route.png
   :alt: The block at global routing
   :width: 300px

The passes that followed brought the count down slowly, each taking most of
an hour on 8 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed (min)
   * - 0
     - 20,194
     - 34
   * - 1
     - 3,260
     - 47
   * - 2
     - 2,580
     - 29
   * - 3
     - 100
     - 23
   * - 4 to 6
     - 5, 4, 4
     - a few minutes each

The run was in its eighth pass, with 4 violations left, when this record was
written, so it has no routed database, DRC count or GDS yet. The 100
violations after pass 3 were end-of-line keep-out and shorts on M2 and spacing
on M3.

The picture shows the database at global routing. The lane columns between
the color and meta macros are packed close to full, while the west strip
above its middle and the area east of the meta macros below the region hold
few cells. The router's faults sit mostly on M2 and M3, where the pins of
those columns are reached, and the global router was given only the
platform's 25% reduction of each layer. The next run should spread the lane
columns (a lower placement density or padding of the cells there) and reserve
more of M2 and M3 in global routing. Neither has been tried yet.
