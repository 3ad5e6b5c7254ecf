Resolve lane count
==================

The number of resolve lanes R sets most of the size of ``u_msaa``. The
architecture plans R = 4 and allows 2 to 4 after the first synthesis, whichever
comes nearest 48,000 placed cells (the architecture, Units). Each count was
synthesized on its own, with no placement, at three states of the RTL.

Synthesis results
-----------------

.. list-table::
   :header-rows: 1

   * - RTL
     - R
     - Cells
     - SLVT share
     - Area (um2)
   * - committed
     - 2
     - 42,021
     - 24.0 %
     - 10,377.4
   * - committed
     - 3
     - 43,100
     - 25.7 %
     - 10,508.6
   * - committed
     - 4
     - 43,814
     - 23.6 %
     - 10,528.5
   * - working copy of 06:50
     - 2
     - 44,107
     - 27.9 %
     - 10,543.2
   * - working copy of 06:50
     - 3
     - 44,967
     - 27.0 %
     - 10,647.4
   * - round 2
     - 2
     - 43,666
     - 25.7 %
     - 10,528.7
   * - round 2
     - 3
     - 45,158
     - 25.3 %
     - 10,680.9
   * - round 2
     - 4
     - 46,152
     - 29.0 %
     - 10,816.3

Cells are standard cells without the macros, and the area is the chip area of
the synthesis report with the macros. The R = 4 row of the committed RTL is the
synthesis of the first full placement.

Every R = 4 run that reached global placement placed between 44,012 and 46,082
cells without the taps, and between 5,495 and 5,579 taps. The RTL of round 2
at R = 4, for example, placed 45,071 cells and 5,579 taps from its 46,152
synthesized cells.

Decision
--------

R stays at 4. With the RTL that closed placed timing, R = 4 places 44,088
cells and 5,545 taps at global placement (flow run ``lead1``). The clock tree,
the hold buffers that the macro inputs need and the timing repair still add
to that, by an estimated 3,000 to 5,000 cells, which brings R = 4 to about
47,000 to 49,000 placed cells. R = 2 would sit about 2,500 cells lower, so
R = 4 comes nearest 48,000, and it also gives the 256-cycle resolved flush.
The choice is checked again once the clock tree and hold repair have run. The
lane-count test (``scripts/test_lanes.sh``) runs the format runs and the
workload at R = 2 and 4, so either setting stays usable.

What went unchecked
-------------------

No run at R = 2 or 3 went past synthesis, so their timing, placed count and
throughput are not known, and no testbench run at R = 2 or 3 is recorded here.
At round 2 and R = 4 the SLVT share at synthesis was 29.0 %, above the 28 % of
the specification. The same netlist reached 23.2 % after global placement.
