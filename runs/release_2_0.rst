Release 2.0: the next base layers
=================================

Release 2.0 rebuilds every layer of the block from sources that hold ECO 1,
with gclk distributed to the regions before it is gated, 10 ps of hold margin
and spare cells. It is in progress and not signed off. This record gives the
state of each part and the trials of the gclk tree.

Sources
-------

Commit ``306be4d`` applied release 1.1's patch to the RTL, testbench,
specification, interface, control model and tests, copied the lock again
(``tb/`` locked, the ``hold_slack_ns`` goal of 10 ps) and removed ECO 1's
stage. ``signoff run --only lock,design,bench`` passed (3 of 3). Commit
``eee4949`` copied the root clock gates to the region taps (table below). On
that RTL ``signoff run --only lock,design,bench,coverage,mutants`` passed:
1,036 of 1,036 lines, 441 of 441 branches, mutants 29 of 30 and 20 of 20,
with release 1.1's survivor (clamp gate 75 of ``u_clamp_extension``) the only
one. Acceptance to write stayed 8 cycles, the zero-window test cleared 48 of
48 times, and ``make model`` passed 17 of 17. Commit ``eee4949`` also removed
``flow/clock_trim.tcl``, which its own flow still sourced, so the flow of that
commit stops after the tree; the next commit replaces the call.

.. list-table:: Root clock gates of release 2.0
   :header-rows: 1

   * - Gate
     - Enable register
     - Clocks
   * - ``u_gate_merge0`` to ``u_gate_merge3``
     - ``merge_gate_enable[3:0]``
     - bank b's merge lane, valid map, arbiter and SRAMs; ``u_merge_control`` on band 2's gate
   * - ``u_gate_flush``
     - ``flush_gate_enable[0]``
     - ``u_flush``
   * - ``u_gate_writeout``
     - ``flush_gate_enable[1]``
     - ``u_writeout``'s flush clock
   * - ``u_gate_msaa``
     - ``msaa_clock_enable``
     - ``u_msaa``
   * - ``clock_tap_<region>`` (flow)
     - enable tied on
     - the ungated loads nearest that tap, and the region's spare flops

Synthesis of that RTL (flow run ``rtl_gates``) kept the seven enable
registers apart: 7,916 flops and 57 clock gates against 7,911 and 53 for
release 1.1's sources.

Cause of the long tree in release 1.1
-------------------------------------

The clock report of release 1.1 (runs/clock_tree_1_1.txt, on its routed block
with sign-off's extraction) reads the gclk registers at 364.8 to 442.8 ps at
SS, 78.1 ps of skew, and the port registers' mean at 415.3 ps SS, 307.6 ps TT
and 248.0 ps FF. The three root gates stood beside the pin, the merge gate's
tree spanned all four bands, and the tree builder padded the shallower
branches with 80 delay cells, 9 chains of more than two and one of 15.

Trial 1 (flow run ``tree1``)
----------------------------

The tree stage (flow/clock_tree.tcl) finds the regions from the floorplan
(flow/regions.tcl), moves each RTL gate and its enable register to its tap,
heads the ungated loads nearest each tap with a tied-on gate, and builds the
trunk: a root buffer at the pin, a buffer at the middle of the core, and one
tap buffer a region, placed half the longest tap distance (107.5 um) from the
middle and from its tap. The trunk nets get a double width and spacing rule.
Each gate's output is made a clock of its own for the tree builder, so that
each region's tree is built and balanced below its gate. After the tree,
flow/clock_balance.tcl pads each early gate with at most two delay cells
towards the latest region's mean. The run started from the placed database
of run ``spares`` (the same RTL, with the spare cells).

Arrivals at SS on the database after the tree, with the placement estimate:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival
   * - Middle buffer output (slew 59.5 ps)
     - 80.0 ps
   * - Tap buffer inputs
     - 102.8 to 122.7 ps
   * - Root gate clock pins
     - 147.0 to 159.4 ps
   * - Root gate outputs (ICGx1)
     - 195.1 to 246.3 ps
   * - Region means before the balance
     - 247.2 ps (``clock_tap_band0``, 4 registers) to 523.4 ps (``u_gate_flush``, 1,769 registers)
   * - Region means after the balance (27 delay cells)
     - 438.4 to 520.9 ps, spread 82.5 ps

The clock report on the database after the tree's repair (``make
clock-report``'s script on ``tree1/4_1_cts.odb``, placement estimate at SS,
against runs/clock_tree_1_1.txt):

.. code-block:: text

   FIGURE clock_gclk_register_insertion_min_ps 406.7
   FIGURE clock_gclk_register_insertion_mean_ps 475.4
   FIGURE clock_gclk_register_insertion_max_ps 515.8
   FIGURE clock_gclk_register_skew_ps 109.0
   FIGURE clock_gclk_port_register_insertion_mean_ps 462.2
   FIGURE clock_gclk_port_offset_ps 40.4
   FIGURE clock_gclk_gate_mean_spread_ps 85.4
   FIGURE clock_gclk_gate_skew_max_ps 54.8
   FIGURE clock_gclk_delay_cells 97
   FIGURE clock_gclk_delay_chain_max 9
   FIGURE clock_gclk_sram_skew_ps 168.6

.. list-table:: Trial 1 after the tree against release 1.1 (SS)
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (routed)
     - Trial 1 (after the tree)
   * - Insertion to every gclk register
     - at most 300 ps
     - 364.8 to 442.8 ps
     - 406.7 to 515.8 ps
   * - Skew over all gclk registers
     - at most 40 ps
     - 78.1 ps
     - 109.0 ps
   * - Port registers from the mean
     - within 30 ps
     - 33.9 ps
     - 40.4 ps
   * - Port registers' mean
     - 100 ps below 1.1
     - 415.3 ps
     - 462.2 ps
   * - Longest delay-cell chain
     - at most 2
     - 15
     - 9

Setup after the tree's repair was -0.24 ps and hold +19.1 ps on the
placement estimate (flow log ``4_1_cts``); the stage took 501 s at 8 threads.

The trial misses every target of the tree. The insertion is about 100 ps
longer than release 1.1's, for three causes:

- The trunk takes 147 to 159 ps to the gates. The middle buffer drives nine
  branches of 54 um each with a 59.5 ps slew, and the tap buffers see it 20
  ps apart, since the router's Steiner tree from the middle does not keep the
  matched lengths of the placement.
- The ICGx1 root gates add 45 to 100 ps, the most where they drive a long
  first net.
- ``u_flush``'s 1,769 registers spread over 158 um of height and 58 um of
  width, around the flush column and into the lane columns, so its tree
  below the gate needs four levels and 277 ps. The merge gates' trees, whose
  registers also spread over two or three bands, take 230 to 260 ps.

The small tied-on groups (4 to 14 loads at the band taps) are 200 to 276 ps
early, more than two delay cells can take up, so the spread after the balance
stays at 82.5 ps.

Trial 2 (flow run ``tree2``)
----------------------------

Trial 2 takes four of trial 1's causes in turn. Every root gate, the RTL's
copies and the tied-on gates alike, is an ICGx4 (LVT). Each tap stands at the
centroid of the registers that its gates clock, found through the fine gates
below them, except the switched region's, which stays on the always-on side
of its edge. The middle of the trunk is a BUFx24. An ungated group of fewer
than 30 registers joins the nearest larger one: the band 0, band 1 and flush
groups joined the west strip's, and band 2's joined band 3's. A first start of
this trial counted a fine gate as one load and moved the 676 registers of the
west strip to band 3's gate; it was stopped in the tree stage and started
again with the registers counted.

.. code-block:: text

   clock balance: clock_tap_south           75 registers, mean 265.4 ps, 164.5 ps before the latest
   clock balance: u_gate_flush.u_cell     1769 registers, mean 429.9 ps, 0.0 ps before the latest
   clock balance: 15 delay cells, region means from 405.5 to 429.9 ps (spread 24.4 ps)

.. list-table:: The tree after its repair, at SS on the placement estimate
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (routed)
     - Trial 1
     - Trial 2
   * - Insertion to every gclk register
     - at most 300 ps
     - 364.8 to 442.8 ps
     - 406.7 to 515.8 ps
     - 364.8 to 430.0 ps
   * - Skew over all gclk registers
     - at most 40 ps
     - 78.1 ps
     - 109.0 ps
     - 65.2 ps
   * - Spread of the root gates' means
     -
     - 13.5 ps (3 gates)
     - 85.4 ps
     - 33.0 ps
   * - Largest skew below one gate
     -
     - 57.5 ps
     - 54.8 ps
     - 54.8 ps
   * - Port registers from the mean
     - within 30 ps
     - 33.9 ps
     - 40.4 ps
     - 29.8 ps
   * - Port registers' mean
     - 100 ps below 1.1
     - 415.3 ps
     - 462.2 ps
     - 392.1 ps
   * - Longest delay-cell chain
     - at most 2
     - 15
     - 9
     - 10
   * - SRAM clock pins' spread
     -
     -
     - 168.6 ps
     - 167.5 ps

Setup after the tree's repair was +13.4 ps and hold +19.7 ps on the placement
estimate; the stage took 456 s at 6 threads. Trial 2 keeps the port
registers within 30 ps and cuts the skew by 13 ps against release 1.1, but
the insertion is still about 130 ps over its target and the skew 25 ps over.
The latest region is ``u_gate_flush``'s, whose 1,769 registers spread around
the flush column and into the lane columns; its tree has four levels. The
trunk still takes about 150 ps to the gates, and the tree builder's own delay
buffers inside the regions form chains of up to 10 cells, which the two-cell
rule forbids.

Global routing of trial 2 (flow run ``tree2``, 8 threads, 379 s) left no
overflow (28.7% of the resources used, M3 the fullest at 53.9%). On the
routed estimate, setup read +1.8 ps and hold -8.4 ps before the repair, and
+24.5 ps and +19.2 ps after it (TNS 0). The tied-on gates' four enables were
tied before the stage ended. The tree stage inserted 1,515 hold buffers and
the repair after global routing 144, against 121 at trial 1's tree stage. It
is not recorded whether these counts came from the databases or from the
flow's RSZ-0032 lines, which in run ``mends3`` gave 241 where the database
held 5,097 hold cells (:doc:`mends_2_0`). The
cause has not been read yet, and the ungated loads that trial 2 joins to the
west strip's gate are the first suspect. Detailed routing was not run.

Next trial
----------

Trial 3 should shorten the trunk (a tap distance taken from the taps' own
centre, or a real H of two levels in place of nine matched branches), keep
``u_flush``'s registers nearer the flush column or split its tree into two
taps, hang the SRAM clock pins nearer their band's mean, and stop the tree
builder's balancing chains below the gates (its delay buffers come from
balancing the fine gates against the direct sinks). Release 2.0's routing,
hold, sign-off and hand-off wait on the tree.

Routed block
------------

Trial 2's tree was routed with the mended sources (runs ``dry``, ``mends2``
and ``mends3``, :doc:`mends_2_0`). On the signed-off block of ``mends3`` at SS
with sign-off's extraction (``make clock-report``'s steps, run at ``299fe38``)
its registers lie at 341.7 to 436.4 ps, mean 395.7 ps, skew 94.7 ps, the root
gates' means 30.7 ps apart, the largest skew below one root gate 80.0 ps
(``u_gate_flush``), and the port registers' mean at 395.5 ps SS, 300.7 ps TT
and 248.1 ps FF (1.1: 415.3, 307.6 and 248.0). The tree holds 101 delay
cells, 16 chains of more than two and the longest of 10. Four leaf nets of
the tree have no load. The tree targets stay missed, and trial 3 above is
still the next step. The clock report counts trunk buffers whose only load is another
buffer as delay cells.
