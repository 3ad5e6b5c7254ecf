Detailed routing time
=====================

Detailed routing of the first pass took 2 h 40 min on 8 threads, and the aim
is about an hour. The router spends most of its time in its first three
passes, which repair the violations that its first pass leaves on M2 and M3.
Each row below is one pass of ``detailed_route`` (elapsed time, 8 threads
unless stated).

.. list-table::
   :header-rows: 1

   * - Pass
     - First pass (``base_first``)
     - Second pass (``base``)
   * - 0
     - 20,194 violations, 34.1 min
     - 18,286, 33.1 min
   * - 1
     - 3,260, 46.7 min
     - 2,883, 41.4 min
   * - 2
     - 2,580, 33.4 min
     - 2,045, 29.6 min
   * - 3
     - 100, 23.2 min
     - 101, 17.2 min
   * - 4 and later
     - 5, 4, 4, 0 in 15.6 min
     - 1, 0 in 2.7 min
   * - Stage
     - 2 h 40 min
     - 2 h 13 min

The violations after the first pass of the second run, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    228      0    393      0
    EOL                  0    724      0    127      0    173      0     17
    Metal Spacing       37    309      0   1846      0    365      0    160
    Recheck             10   2793      0   1834      0    629      0    166
    Short                0    914     27    211     30    278     57    492
    eolKeepOut           0   4941      0    501      0    643      0    132

Where the demand lies
---------------------

The route guides of ``5_1_grt.odb`` were counted in 5 um bins, with the cell
area and the signal pins of each bin. The number of guides on M3 follows the
pin density (correlation 0.94) more than the cell area (0.87). The densest
bins lie in the north of the switched region (x 86 to 106 um, y 156 to
171 um) at 19 to 24 pins per um2, against 14 on average, and in the lane
columns at x 36 to 51 um. The second pass moved global demand from M2 and M3
to M4 and M5 (M2 and M3 down 23% and 16%) and cut the hold buffers from
6,576 to 1,488, which saved 27 minutes but left the same kinds of violation
in the first pass.

Trials
------

Both trials started from the second pass and ran detailed routing at 4
threads beside other runs, so only their violation counts compare with the
table above.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - First pass of detailed routing
   * - ``exp3``
     - One site of padding on each side of every cell in global and detailed
       placement (``CELL_PAD_IN_SITES_*`` = 1, place density 0.72), from
       ``3_2_place_iop.odb``
     - Wire 481,174 um (+3.7%), M3 usage 55.4% (52.96%)
     - 17,604 violations (-3.7%); stopped after the first pass
   * - ``exp4``
     - Every other M5 strap pair and its via stacks from M2 removed on
       ``5_1_grt.odb`` (66 straps and 41,311 vias)
     - Guides of ``base``
     - 16,767 violations (-8.3%); stopped after the first pass

The tree of ``exp3`` put a chain of twelve delay buffers ahead of a clock
gate of ``u_input``, whose registers then missed hold from the ports by up to
106 ps, so its timing does not compare with ``base``.

Padding gives the placer no reason to spread the dense bins, since their
utilization lies below the target density, and it lengthened the wires. The
M5 straps stand every 2.16 um, and at each of them a via stack runs from
the M2 rails to M5 in every row, which blocks M3 tracks and leaves end-of-line
keep-outs on M2 beside the cells' pins. Halving them removed 41,311 vias but
only 8% of the violations, and the same classes remain::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    697      0    114      0    110      0     12
    Metal Spacing       35    292      0   1787      0    282      0    129
    Recheck             15   2841      0   1772      0    493      0    130
    Short                0    875     24    201     17    195     44    342
    eolKeepOut           0   4836      0    435      0    349      0     90

Three well-founded attempts have missed the aim of about an hour: the
second pass's layer adjustments with fewer hold buffers (2 h 13 min, the best
figure), cell padding and a sparser M5 grid. The violations of the first pass
sit at the cells' M2 pins and on M3 in the bins with the most pins, whatever
the grid or the spacing of the cells, and the router spends its time in the
three passes that repair them. The cause is therefore taken to be pin access
in the densest bins, which neither trial changed. The sparser grid was not
adopted, since it gains little and its IR drop was not analyzed.
