Integration
===========

Afton-TBU is a hard block with one copy for each shader core, up to eight in
the largest GPU. Each copy sits with its long west edge against its shader
core and takes quads from the core's output register. It writes finished tiles
east toward the memory interface and is controlled over AHB-Lite from the
south. It has two clocks (gclk and hclk), two supplies (VDD and the switched
VDD_MSAA) and a common VSS, which you connect at the GPU top as this page
describes. The ports themselves are defined on the Interface page.

Unless another release is named, the figures on this page come from
the released block of release 1.0 (the release run of the run records,
commit db1e6b3) and its views. Figures of release 2.0 come from its
signed-off block (run ``mends3``, sign-off at ``299fe38``) and its views, and
say so.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the routed block
after its timing ECO. It reads the parasitics that sign-off extracted from
that same database, so sign-off must have run first. The script stops if the
SPEF of a corner is missing, or if the sign-off report beside the SPEF files
names another database. No view is kept in the repository.

Release 1.1 added the clear of ``OVERFLOW_COUNT`` by an ECO on the released
block of release 1.0. Release 2.0 is a new build of every layer from sources
that hold the clear, and it takes the place of release 1.1 in the GPU top's
floorplan. Its die and core, ports, pin edges, layers and shapes, bump sites
and M9 supply pins are those of release 1.1, and the table of bumps below
holds for it unchanged. Its signal pins are not at release 1.1's places: the
flow places them within their edges, so that 433 of the 454 signal pins lie
elsewhere on their edge than in release 1.1 (up to 69.8 um away, half of them
more than 3.5 um), and their order along each edge differs. Release 2.0's
abstract is therefore not yet a drop-in for release 1.1, and ``make
handoff-check`` fails on it for that reason alone (see Pins). Its clock tree
is new (see Clock delay of release 2.0). Releases 1.0 and 1.1 rebuild by ``make signoff`` at their own commits.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - ``tbu.gds``
     - The routed block with the kit's cells and the SRAM macros merged. Every pin has a label on its own layer.
   * - ``tbu.lef``
     - Outline equal to the die, signal pins on M4 and M5, supply pins on M9 at the bump sites, obstructions over M1 to M7 and over the M8 and M9 straps outside the supply pins
   * - ``tbu_slow_early.lib``, ``tbu_typical_early.lib``, ``tbu_fast_early.lib``
     - Early timing views at sign-off's SS, TT and FF corners, read with ``-min``: the earliest clock-to-output delay and transition of every output, with the block's derates, and the same input checks and clock latency as the late view
   * - ``tbu_slow_late.lib``, ``tbu_typical_late.lib``, ``tbu_fast_late.lib``
     - Late timing views, read with ``-max``: the latest clock-to-output delay and transition. Each corner's pair is written in a session of its own from the block and that corner's SPEF, with supply pins
   * - ``tbu.v``
     - The flow's final netlist without physical-only cells
   * - ``tbu_pg.v``
     - The same netlist with the supply pins of every cell and macro connected to VDD, VDD_MSAA or VSS
   * - ``tbu_slow.spef``, ``tbu_typical.spef``, ``tbu_fast.spef``
     - Sign-off's own extraction of the routed block, as the block is signed off
   * - ``tbu_func.sdc``, ``tbu_msaa_off.sdc``, ``tbu_shift.sdc``
     - The constraints of each mode as sign-off reads them, written out with every query resolved
   * - ``tbu.upf``
     - The two power domains, their supply ports and nets, the power states ON and MSAA_OFF, and the clamps as the isolation of ``u_msaa``
   * - ``model_check.txt``
     - Every port's setup and hold slack against the views and in the flat block, at each corner (see Timing models)

``tbu_pg.v`` is written from the same database as ``tbu.v`` by
``write_verilog -include_pwr_gnd`` without the tap, fill and decap cells. It
has the same cells under the same names, and each cell's supply pins are on
the nets that the layout gives them. Sign-off writes both netlists from this
database for its equivalence and LVS checks, and ``make handoff`` stops unless
each view is the same file as sign-off's.

``make handoff-check`` checks that the views agree with each other and with
the layout that they came from, and ``make handoff`` runs it last. It fails on
any difference in the items below.

* Pins: the abstract, every timing view and the netlist name the block's
  ports with their directions, and the GDS labels and every SPEF name the
  same ports. Each signal pin lies on the edge and layer of the plan.
* Drop-in: the abstract's MACRO header, its pins in file order with their
  direction, use, layers and shapes, and the supply pins with their M9
  shapes equal those of release 1.1. ``scripts/check_lef_pins.py`` compares
  them with ``tests/lef/release_1_1_pins.lef``, which it wrote from release
  1.1's hand-off LEF (8bbaae3), and lists every difference. Obstructions are
  not compared.
* Size: the abstract and the GDS both measure the die.
* Supplies: the abstract, the UPF and the timing views name VDD, VDD_MSAA and
  VSS. Each cell of ``tbu_pg.v`` is on the net that the layout gives it, and
  each signal pin of a timing view names the supply of the cells at its port.
  The bump sites lie on a 50 um grid with the VDD_MSAA sites over the switched
  region.
* Clocks: every mode's constraints clock gclk and hclk, which are the clock
  pins of every timing view, each with its latency.
* Parasitics: OpenSTA reads ``tbu.v`` with each SPEF and finds every loaded
  net annotated.
* Timing: at every corner, every port's setup and hold slack against the
  views is no higher than in the flat block (see Timing models).

Placement
---------

Place each copy with its west edge facing the shader core's output register
and its south edge toward the AHB-Lite fabric and the PMIC interface. The
block is built in R0. MX, a mirror about the horizontal axis, keeps the west
edge toward the core and puts the AHB-Lite pins on the north. Other
orientations turn the pins away from the core. The block routes signals on
M1 to M7 and its own power on M8 and M9, so the top routes nothing over it.

Its supply pins are the footprints of its bumps on a 50 um grid. Place every
copy at the offset to the chip's bump grid that the block was built with, so
that its M9 pins lie under the chip's bumps. Release 2.0 goes where release
1.1 was, in the same orientation and at the same offset. The bump columns
and rows are placed symmetrically in the die, so a copy in MX keeps its
sites on the grid with the bump map mirrored.

Pins
----

Positions are measured from the block's lower left corner in R0, as the
abstract gives them, at the middle of each pin. Release 2.0's come from its
abstract (run ``mends3``); each pin's place within the ranges is the
abstract's.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 18 18

   * - Edge
     - Layer
     - Pins
     - Position, 1.1 (um)
     - Position, 2.0 (um)
   * - West
     - M4
     - ``frag_valid``, ``frag_ready``, ``frag_tile_end``, ``frag_quad[7:0]``, ``frag_coverage[15:0]``, ``frag_color[127:0]`` (155)
     - y 23.6 to 147.2
     - y 20.2 to 178.5
   * - West
     - M4
     - ``gclk``, ``grst_n``
     - y 88.9 and 89.0, the middle of the edge
     - y 88.9 and 89.0
   * - East
     - M4
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_kind[2:0]``, ``out_address[31:0]``, ``out_data[127:0]`` (166)
     - y 1.6 to 45.8, below the switched region
     - y 1.5 to 45.8
   * - South
     - M5
     - The unused AHB-Lite inputs (``haddr[1:0]``, ``htrans[0]``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``), ``scan_en``, ``hreadyout``, ``hresp``
     - x 0.8 to 11.4
     - x 0.8 to 4.7
   * - South
     - M5
     - ``hclk``, ``hsel``, ``haddr[11:2]``, ``htrans[1]``, ``hwrite``, ``hready``, ``hwdata[31:0]``, ``hrdata[31:0]``, ``hresetn``
     - x 31.5 to 39.2
     - x 32.7 to 41.0
   * - South
     - M5
     - ``scan_mode``
     - x 53.5
     - x 38.6
   * - South
     - M5
     - ``msaa_power_request``, ``msaa_power_good``
     - x 82.0 and 82.1, under the switched region
     - x 81.5 and 81.6
   * - South
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 3.2 to 107.5, each near its chain
     - x 3.7 to 109.8

Clocks and port budgets
-----------------------

gclk enters at the middle of the west edge and runs at 909 ps. hclk enters on
the south edge, runs at 2,500 ps and is asynchronous to gclk. gclk must be
faster than hclk at every operating point, because the apply handshake relies
on the core seeing a request that stays high or low for a single hclk cycle.
From release 1.1 on, the clear of ``OVERFLOW_COUNT`` also bounds gclk from below.
Its zero window after an ``hresetn`` keeps one hclk cycle of margin for gclk
periods up to 1,060 ps (943 MHz) and holds without margin up to 1,894 ps
(528 MHz). At a slower gclk, a read just after ``hresetn`` has cut a clear can
return a mixed count.

The block's tree delays each clock from its port to the registers. The
timing views hold that latency inside their checks and clock-to-output
delays. They also give it, with the block's derates, as the earliest and the
latest arrival at the registers in the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, which
``report_clock_latency -include_internal_latency`` adds to the latency.

.. list-table:: Clock latency from the port, without derates
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - gclk, earliest and latest
     - 251 to 419
     - 186 to 315
     - 150 to 261
   * - hclk, earliest and latest
     - 108 to 131
     - 82 to 96
     - 67 to 77

The earliest gclk arrivals are at the clock gates and the SRAM clock pins,
and the registers begin at about 370 ps at SS (mean 408 ps). The port
budgets below count from the mean clock arrival at the block's port
registers, which stay within 45 ps of that mean. Clock the shader core's output register and the memory interface's
register at that mean as well, so that the outside paths see the budgets'
full windows.

.. list-table::
   :header-rows: 1
   :widths: 24 10 26 40

   * - Ports
     - Clock
     - Delay outside the block
     - Assumption
   * - ``frag_*``
     - gclk
     - 410 ps in and out
     - The shader core's output register is next to the west edge
   * - ``out_*``
     - gclk
     - 455 ps in and out
     - The memory interface is across the core
   * - ``h*`` (AHB-Lite)
     - hclk
     - 1,250 ps in and out
     -
   * - ``msaa_power_request``
     - hclk
     - 1,250 ps out
     -
   * - ``msaa_power_good``, ``grst_n``
     - none
     - asynchronous
     - Synchronized inside the block
   * - Every port in ``shift``
     - both, at 10 ns
     - 3.0 ns in and out
     -

Every budget also assumes:

* a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 4 fF on each output,
* a setup uncertainty of 27 ps on gclk and 75 ps on hclk, and 8 ps of hold
  uncertainty on both,
* a minimum delay of 0 ps outside the block, so hold is met when the outside
  path is no faster than that.

Clock delay of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 gates gclk at the root and pads its shallow branches with delay
buffers to match its deepest gated tree, so its gclk registers are clocked
365 to 443 ps after the gclk pin at SS. Release 2.0 carries gclk to each
region of the block on a balanced trunk and gates it there. It was planned
so that the delay from the gclk pin to the port registers falls by 100 ps or
more at SS against release 1.1. On the signed-off block it falls by 19.8 ps
at SS and 6.9 ps at TT and stays as it was at FF (table below). The port
budgets stay as they are, and the hclk tree is built as in release 1.1.

At SS, a top that was balanced for release 1.1 would clock the TBU's port
registers 19.8 ps ahead of the shader core's output register and the
memory interface's register. Every hold path from a TBU output would lose
that margin, more than flat timing leaves inside the block. You must
therefore balance the top's gclk tree again at each TBU gclk pin, so that
the mean clock arrival at the port registers lines up with those registers
as before. Take the delays from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of gclk in release 2.0's timing views and from
the table below. The block's tree and the top's buffers do not scale alike
between corners, so balance at SS, TT and FF and not at one corner alone.

.. list-table:: Mean gclk delay from the gclk pin to the port registers
   :header-rows: 1

   * - Release
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 1.1
     - 415.3
     - 307.6
     - 248.0
   * - 2.0
     - 395.5
     - 300.7
     - 248.1

Each figure is the mean over the
port registers (1,024 in release 1.1) of the midpoint of their early and
late clock arrival, with the block's derates. Release 1.1's SS figure is
that of the project's clock report on its routed block. Its TT and FF
figures were measured the same way on release 1.1's hand-off views, from
``tbu.v`` with the corner's SPEF and ``tbu_func.sdc``, and the same
measurement at SS gives the clock report's 415.3 ps. Release 2.0's figures
are the project's clock report at each corner on its signed-off block with
sign-off's SPEF of that corner (1,028 port registers).

Power
-----

VDD_MSAA powers ``u_msaa`` alone: the resolve lanes, the compressed stream,
the extension allocator, the extension port and the two extension macros.
Everything else is on VDD, and VSS is common to both. Every port of the block
belongs to VDD, as the timing views state for each pin, so the top needs no
clamp or level shifter at the boundary.

The bump sites lie on a 50 um grid, at x = 7.1, 57.1 and 107.1 um and
y = 15.7, 65.7, 115.7 and 165.7 um from the block's lower left corner. Each
M9 pin is the part of its net's straps under a 16 um footprint. Your bump map
must match the net of every site.

.. list-table:: Bump map in R0, north at the top
   :header-rows: 1

   * - y (um)
     - x = 7.1 um
     - x = 57.1 um
     - x = 107.1 um
   * - 165.7
     - VSS
     - VDD
     - VDD_MSAA
   * - 115.7
     - VDD
     - VSS
     - VSS
   * - 65.7
     - VSS
     - VDD
     - VDD_MSAA
   * - 15.7
     - VDD
     - VSS
     - VDD

The block's limit for static IR drop is 3% of the supply (21 mV at 0.7 V) on
VDD and on VDD_MSAA, at 1.25 times peak load, measured from its M9 pins to the
cells and macros. The drop that the package, the bumps and any top-level metal
add before those pins comes on top of it, because drops across levels add.
Plan the top's share as the chip's budget less the block's 3%. The block
uses about half of its limit on VDD and a third on VDD_MSAA.

.. list-table:: Static drop of the block
   :header-rows: 1

   * - Load
     - VDD
     - VDD_MSAA
     - VSS
   * - Peak, sign-off
     - 1.18%
     - 0.80%
     - 1.49%
   * - 1.25 x peak, the project's IR script
     - 1.49%
     - 1.02%
     - 1.89%

The kit gives M8 and M9 no resistance. If your grid analysis reads the
block's straps, set them to the extraction rules' values first, or the
analysis stops with PSM-0021.

Power handshake
---------------

The block asks for VDD_MSAA with ``msaa_power_request`` and is told that the
rail is up by ``msaa_power_good``. The two form a four-phase handshake. The PMIC
must follow these rules:

#. After ``msaa_power_request`` rises, switch the rail on and raise
   ``msaa_power_good`` once the rail is within its operating range. If the
   request falls before you have raised good, leave good low.
#. After ``msaa_power_request`` falls, switch the rail off and lower
   ``msaa_power_good``. Good must fall after every fall of the request, even
   when the PMIC keeps the rail on, because the block holds the request low
   until it has seen good low.
#. Lower ``msaa_power_good`` while the request is high only when the rail has
   failed. The block then closes its clamps, resets the switched domain, sets
   ``STATUS.POWER_FAULT`` and drops the request. Keep the rail off until the
   request has fallen. The block asks again only after software has cleared
   ``POWER.REQUEST`` and set it again.

The block closes its clamps and resets the domain before it drops the request,
so you can switch the rail off at any time after the fall. It raises the
request again only once good is low after the last fall, and it drops a
request before good has risen only when ``grst_n`` is asserted during a
power-up. Any delay of the PMIC in either direction is allowed.

``msaa_power_request`` leaves an ``hclk`` synchronizer of the power
sequencer's request register through one OR gate with ``scan_mode``, and is
glitch-free while ``scan_mode`` is steady. Each level of the request lasts at
least one hclk cycle. ``grst_n`` keeps the request, so that a core reset does
not switch the rail off, and after the reset the block uses it only while
``POWER.REQUEST`` is 1 and good is high. ``hresetn`` alone acts on it only
through ``POWER.REQUEST``. Both resets together, as at power-on, clear it. After
power-on the request is valid only once both resets have been applied and
about three hclk cycles have passed, so the PMIC must not act on it before
then.

``msaa_power_good`` is asynchronous and is synchronized inside the block in
both clock domains. Drive it from a register, free of glitches.

Clamps
~~~~~~

Every output of ``u_msaa`` passes an AND2 clamp in the VDD domain and reads 0
while the clamps are closed. The seven clamp groups are listed in the
Specification (Power domains), each with its own enable register in
``u_power_sequencer``. The two scan chains that leave the switched domain pass
clamps of their own (``scan_out_clamp*``) before their ``scan_out`` ports,
on the enable of the largest clamp group. ``scan_mode`` opens every clamp.

The UPF describes the domains by the RTL hierarchy, and the final netlist is
flat. In the layout a few cells differ from the domain that their name gives,
and ``tbu_pg.v`` shows the supply that each cell has. Always-on buffers named
under ``u_msaa`` feed only the domain's inputs, and cells in the switched
region that are not named under it (the clock tree below ``u_gate_msaa`` and
buffers of the domain's nets) feed only the domain and its clamps. The check
confirms both for every such cell (30 and 480 cells).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - How to drive it
   * - ``grst_n``
     - Active low. You can assert it at any time, asynchronously. Release is synchronized inside the block, so it may come at any time too.
   * - ``hresetn``
     - Active low. Assert and release it synchronously to ``hclk``, as AMBA requires.

Each reset acts on its own clock domain while the other domain runs, and the
top needs no sequencing between them. With ``grst_n`` low, ``frag_ready`` and
``out_valid`` are low, so neither port takes a transfer, and the AHB-Lite slave
goes on serving transfers. With ``hresetn`` low, no AHB transfer is taken, and
the core goes on merging and flushing. The core leaves reset two gclk edges
after ``grst_n`` is released, and ``frag_ready`` rises in the next cycle. A
transfer in the first hclk cycle after ``hresetn`` is released is served. The
outcome of each reset at the ports is given on the Interface page (Resets).

Static timing at the top
------------------------

Time the top in the block's three modes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Setting at the top
   * - ``func``
     - gclk 909 ps, hclk 2,500 ps, ``scan_en`` and ``scan_mode`` at 0
   * - ``msaa_off``
     - As ``func``. Every port register of the block is in the VDD domain, so the block's ports time alike in both modes. For flat timing, hold the output pin of each of the seven ``u_power_sequencer.clamp_register_*`` flops inside the block at its clamped value, which is 0 on the QN pin of an ASAP7 flop, as ``tbu_msaa_off.sdc`` does.
   * - ``shift``
     - gclk and hclk at 10 ns, ``scan_en`` and ``scan_mode`` at 1

gclk and hclk are asynchronous. Paths between them inside the block are
bounded by ``set_max_delay 909`` with ``-ignore_clock_latency`` and carry no
hold check. Treat any crossing that you add at the top the same way.

Timing models
~~~~~~~~~~~~~

The timing views are written in the ``func`` mode. Time the other modes flat.

Each corner has an early and a late view of the one cell ``tbu``. Read the
late view with ``-max`` and the early view with ``-min``:

.. code-block:: tcl

   read_liberty -max tbu_slow_late.lib
   read_liberty -min tbu_slow_early.lib

With several corners in one OpenSTA session, give each scene its own pair
with ``define_scene -liberty_max`` and ``-liberty_min``. OpenSTA 3.1 takes
each part of the timing from the library below, and the views are written
so that every part is safe in either file.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Use
     - Library taken
     - Contents of the views
   * - Clock-to-output on a setup path
     - ``-max``
     - Latest delay and transition in the late view
   * - Clock-to-output on a hold path
     - ``-min``
     - Earliest delay and transition in the early view
   * - Setup check at an input
     - ``-max``
     - The same in both views
   * - Hold check at an input
     - ``-min``
     - The same in both views
   * - ``min_clock_tree_path`` and ``max_clock_tree_path``
     - The library read first, which the cell is linked to
     - The same in both views

Propagate the clocks at the top. The arcs count from the block's clock pins,
so each copy's checks need the top's own clock arrival at its pins, and the
block's internal latency is already inside them.

The views hold the block's derates (5% on cells and nets, 10% on the
typical-only SRAMs) and no clock uncertainty, which the top applies itself.
Derate the top's own cells and nets as usual, and set the derate of the
views' cell to 1.0, as the check does:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells tbu_*/tbu]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells tbu_*/tbu]

A top that derates the views again only adds pessimism, because a cell
derate moves the earliest delay earlier and the latest later, and leaves the
checks as they are. Never give the views a ``-cell_check`` derate, since an
early check derate below 1.0 lowers their hold constraints.

``grst_n`` and ``msaa_power_good`` are asynchronous. Bound each from its
driver with ``set_max_delay 909 -ignore_clock_latency`` and no hold check, as
the block does. Their setup arcs then hold the block's own part of that
bound, from the pin to the first register with its setup or recovery time.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes both views of a corner in one session that reads
that corner alone, so that the fast views never take the slow delays. The
constraints are read without ``set_driving_cell``, and ``write_timing_model``
gives the pins, the arcs and the load index of each output. Every arc is
then measured on the routed block with the corner's SPEF and the derates in
place. The grid is 7 by 7, with an ideal transition at every input and a
load on every output. One axis is the clock transition at the clock pin
(5 to 320 ps, the kit's index), the other the data transition at an input
(the same index) or the load on an output. The load index is the one that
``write_timing_model`` chose for the output, 1.44 to 92.16 fF, or 11.52 to
737.28 fF on ``scan_out[8]``. An output pin carries no capacitance, because
its tables count from the load outside the block.

Two guards move every value toward the safe side.

* Interpolation. Each value is measured again in the middle of every square
  of the grid, and the four corners of a square move by the amount by which
  interpolation reads better than the block there. At SS this was at most
  1.10 ps on setup, 0.65 ps on hold, 2.94 ps on the earliest and 2.01 ps on
  the latest clock-to-output delay.
* Port nets. A view takes the slew at its pins from a lumped capacitance,
  where the flat block has the resistance of its port nets, so that with the
  same driver the clock reaches a view's registers up to 6.1 ps later at SS
  than the block's. Every port is therefore timed in the flat block and
  against the views under eight drivers and loads (``BUFx16f_ASAP7_75t_R``
  to ``BUFx2_ASAP7_75t_R``, 0 to 150 ps at the driver's input, 1.5 to 60 fF
  on every output). Each check of the views moves by the most that it read
  better than the block, rounded up to 0.1 ps, and by a margin of 1.0 ps
  more. The margin was set after the check's second condition (below) had
  read up to 0.72 ps better than the block without it. At SS the guard came
  to at most 7.5 ps on an input's setup, 6.5 ps on its hold, 10.5 ps on an
  output's setup and 8.7 ps on its hold, margin included.

Outside the grid the timer extrapolates, which nothing checks. Keep the
transitions at a view's pins within 5 to 320 ps and the loads on its outputs
within their index.

The check of the views
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times every port of the block at each corner, for
setup and hold, for a rise and a fall at the port. The flat block is
``tbu.v`` with the corner's SPEF and the clocks, exceptions and derates of
``tbu_func.sdc``. The views are read as above, with the same clocks,
exceptions and derates and a derate of 1.0 on the views' cell. Both take the budgets of ``tbu_func.sdc`` from the clock port,
with the block's mean clock arrival added to an input delay and taken from
an output delay, and both are timed under two conditions that the guard
does not measure: the sign-off's ``BUFx4_ASAP7_75t_R`` at every input with 4 fF on
every output, and a ``BUFx2_ASAP7_75t_R`` with 60 ps at its input and 30 fF.
The check fails where a view's slack is more than 0.01 ps above the block's,
and where the views report an earliest clock latency later, or a latest one
earlier, than the block's registers see. ``model_check.txt`` gives every
port. 21 ports are not timed: the unused AHB-Lite inputs, ``scan_en`` and
``scan_mode`` under case analysis, and the constant outputs ``hreadyout``,
``hresp`` and ``out_address[3:0]``.

.. list-table:: Pessimism of the views at the sign-off condition, block slack less view slack, smallest and largest over the ports
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Setup at the inputs
     - 1.07 to 3.40
     - 1.05 to 4.48
     - 1.04 to 3.13
   * - Hold at the inputs
     - 1.51 to 2.94
     - 1.40 to 3.22
     - 1.21 to 3.32
   * - Setup at the outputs
     - 1.40 to 8.07
     - 1.41 to 5.31
     - 1.41 to 3.73
   * - Hold at the outputs
     - 2.40 to 4.56
     - 2.09 to 4.12
     - 1.67 to 3.44

Under the ``BUFx2_ASAP7_75t_R`` condition the smallest pessimism was 0.28 ps
at SS, 0.30 ps at TT and 0.29 ps at FF, each on output hold at
``hrdata[28]``. Drivers and loads other than the check's are covered by the
guard but not checked. The figures of this section come from
``scripts/handoff.sh`` and its check, run on the released block's database
with its sign-off SPEF.

On release 2.0's views (run ``mends3``, ``scripts/handoff.sh`` at
``299fe38``) the timing check passed at every corner, 0 of 444 rows failing
at each. At the sign-off condition the pessimism was 1.06 to 8.27 ps over
all checks and corners, the largest on input setup at ``scan_in[3]`` at SS;
under the ``BUFx2_ASAP7_75t_R`` condition the smallest was 0.52 ps, on output
hold at ``scan_out[5]`` at TT.

Flat timing
~~~~~~~~~~~

Cross-check the top flat, with each copy's ``tbu.v`` and its SPEF (in
OpenSTA, ``read_spef -path`` with the copy's instance name), and the block's
derates on its cells, nets and SRAMs. The SPEF names the block's flat
instances with their slashes, which OpenSTA matches from the netlist as the
check does. Under the check's conditions, flat timing read every port of the
block at least as well as the views, by the pessimism in the table above.

The flow repairs hold with a margin of 15 ps (20 ps in release 2.0) after the tree and again after
global routing, because flat timing at the top reads hold inside the block a
few picoseconds worse than the block alone. The released block keeps +10.8
ps at FF after sign-off's derate, on an SRAM data input of
``u_color_ram2``, so flat timing at the top still has a few picoseconds in
hand inside the block. The block is hard, so report any such
miss to the block's owners and fix nothing inside it. Repair hold on the top's
side of each port. In ``shift``, removal at the reset synchronizer has +63.3
ps at FF, because the flow delays ``grst_n`` into the synchronizer.
Release 2.0's block keeps +10.5 ps of hold at FF, from
``u_merge_lane3/entry_pointer[6]`` to the extension allocator's
``returned_pointer[30]``, against the goal of at least +10 ps, and +51.2 ps of
removal at the reset synchronizer in ``shift`` at FF.

Views of an earlier stage (``scripts/handoff.sh --stage 4_1_cts --estimate``)
let the top start before the block is routed. Their latency is estimated and
differs from the routed block's, so balance the top's clocks again on the
final views.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each
chain stays within one clock, one power domain and one branch of the clock
tree (below ``u_gate_merge``, ``u_gate_flush`` or ``u_gate_msaa``, the
ungated gclk flops, or hclk), so no chain needs a lockup latch. Seven chains
run below ``u_gate_merge``, four below ``u_gate_flush``, two on the ungated
gclk flops, two in the switched domain and one on hclk. Within a chain the
flops are ordered by clock leaf. The chains are built from SDFH cells, whose
only output is inverted, so a chain inverts once for each flop on it. The
clock, domain, branch and length of each chain are in the flow's chain report
(``scan_chains.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use in test
   * - ``scan_mode``
     - 1 for the whole test. It bypasses the core reset synchronizer, so the tester drives ``grst_n`` directly into the gclk logic, holds the hclk copy of ``grst_n`` released, opens the clamps and forces ``msaa_power_request`` high.
   * - ``scan_en``
     - 1 to shift, 0 to capture. It also opens the three root clock gates.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - The chain ports, on the south edge. Each is timed on its chain's clock.

For a scan test:

* hold ``scan_mode`` at 1 for the whole test, and set ``scan_en`` to 1 to
  shift,
* run both clocks at 10 ns, with the ports' 3.0 ns budgets,
* keep VDD_MSAA powered. The PMIC must answer the forced request, because the
  chains in the switched domain are lost without the rail.

Outside test, tie ``scan_en`` and ``scan_mode`` to 0.
