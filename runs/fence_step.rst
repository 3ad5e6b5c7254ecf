Fence step
==========

The buffers that timing-driven global placement adds join no group, so after
global placement ``flow/region_cells.tcl`` joins those that serve ``u_msaa``
to the group MSAA and puts every cell on the right side of the region edge.
Until run ``lead1`` it did so by unplacing the cells on the wrong side and
running ``global_placement -incremental``. That moves every cell of the block,
and it still left most of the misplaced cells where they were, as this line of
round 4 shows::

    region cells: 303 cells on the wrong side of the region edge
    [INFO GPL-0006] Execute incremental mode global placement.
    ...
    region cells: 255 cells moved across the region edge

Diagnosis
---------

The stock report of global placement is written before the hook runs, and the
summary after it. In every RTL round the two differ by far more than the few
hundred moved cells can explain, so the second global placement, not the RTL,
took most of the slack.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before the hook (ps)
     - WNS after the hook (ps)
   * - RTL timing round 2
     - -19.7
     - -60.6
   * - Official flow files
     - -9.2
     - -184.4
   * - RTL timing round 3
     - -20.2
     - -102.9
   * - RTL timing round 4
     - -13.1
     - -144.6

Fix
---

The hook no longer places the block again. It joins the new cells to the
group as before, then moves only the cells on the wrong side of the edge:
an outside cell found inside goes just west of the channel or south of the
region, and a member found outside goes to the nearest point of the region.
Detailed placement legalizes them later.

Result
------

Run ``lead1`` read the RTL of the last timing round with the new hook, at 8
threads, through ``3_3_place_gp``::

    region cells: 512 cells joined group MSAA
    region cells: 259 cells moved across the region edge

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 4, old hook
     - ``lead1``, new hook
   * - Placed cells (no taps)
     - 44,012
     - 44,088
   * - Utilization
     -
     - 56.9 %
   * - SLVT share
     -
     - 16.5 %
   * - Setup WNS, func, slow corner
     - -144.6 ps
     - +19.3 ps
   * - Setup TNS
     - -9.94 ns
     - 0.0
   * - Floorplan check
     -
     - 31 passed, 0 failed

The global placement reported a routing overflow of 36.4 on 603 tiles (0.95%)
in its routability passes. Detailed placement was not run in ``lead1``, so the
cost of legalizing the moved cells is not known yet.

The committed RTL then holds the head-address register of the input queue
while the queue is empty, because the domain-off simulation saw it load
entries that were never written. Flow run ``base`` of that commit placed
44,318 cells at a WNS of -40.7 ps and a TNS of -79.6 ps, inside the goal of
-45 ps. Its four failing endpoints run from the write-out's head copy to
``out_data[19:23]`` at the east pins, which the clock tree and timing repair
have yet to see.
