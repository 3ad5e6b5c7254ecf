Integration
===========

Afton-TBU is a hard block with one copy for each shader core, up to eight in
the largest GPU. Each copy sits with its long west edge against its shader
core and takes quads from the core's output register. It writes finished tiles
east toward the memory interface and is controlled over AHB-Lite from the
south. It has two clocks (gclk and hclk), two supplies (VDD and the switched
VDD_MSAA) and a common VSS, all of which you connect at the GPU top as this
page describes. The ports themselves are defined on the Interface page.

Hand-off views
--------------

The views are built by ``make handoff`` from a checkout of the repository,
into build/handoff/, and are not kept in it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - ``tbu.gds``
     - The routed block, with the kit's cells and the SRAM macros merged
   * - ``tbu.lef``
     - Outline, signal pins on M4 and M5 at the west, east and south edges, supply pins on M9 at the bump sites (VDD 5, VSS 5, VDD_MSAA 2), and obstructions over M1 to M7 and over the M8 and M9 straps
   * - ``tbu_slow.lib``, ``tbu_fast.lib``
     - Timing models from the routed and extracted block, one corner a session, with VDD, VDD_MSAA and VSS as supply pins
   * - ``tbu.v``
     - Verilog of the routed block without physical-only cells, with the scan chains stitched and the macros as instances
   * - ``tbu.spef``
     - Parasitics of the routed block, from the kit's extraction rules
   * - ``tbu.sdc``
     - The functional constraints as the top reads them, written from the slow session without a driving cell. The constraints of the other modes are constraints/msaa_off.sdc and constraints/shift.sdc
   * - ``tbu.upf``
     - The two power domains, their supply ports and nets, the power states ON and MSAA_OFF, and the clamps as the isolation of ``u_msaa``

The timing models are written from constraints without ``set_driving_cell``,
because the model writer would count the clock port's driver into every arc.
The writer ignores ``set_timing_derate``, so the models carry no derate: apply
the 5% of the cells and nets, and the 10% of the typical-only SRAMs, at the
top. The ports that have no arc in the models are the constant outputs
(``hreadyout``, ``hresp``, ``out_address[3:0]``), the AHB inputs that the block
ignores, and ``scan_en`` and ``scan_mode``.

Use the final netlist, the SPEF and the UPF for flat timing and power-aware
simulation. The netlist needs the kit's cell models and the project's own
SRAM models, since the kit's models of these macros are wrong or empty.

Placement
---------

Place each copy with its west edge facing the shader core's output register
and its south edge toward the AHB-Lite fabric and the PMIC interface. The block
routes signals on M1 to M7 and its own power on M8 and M9, so the top routes
nothing over it.

The block's supply pins are the footprints of its bumps on a 50 um grid.
Place every copy at the offset to the chip's bump grid that the block was built
with, so that its M9 pins lie under the chip's bumps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - How to drive it
   * - ``gclk``
     - 909 ps. It enters at the middle of the west edge. Balance the clock at the shader core's output register and at the memory interface's register against the block's own insertion delay, which the Liberty model gives.
   * - ``hclk``
     - 2,500 ps, asynchronous to ``gclk``. It enters on the south edge.
   * - ``grst_n``
     - Active low. You can assert it at any time, asynchronously. Release is synchronized inside the block, so it may come at any time too.
   * - ``hresetn``
     - Active low. Assert and release it synchronously to ``hclk``, as AMBA requires.

Either reset can be applied while the other clock domain runs. The outcome of
each is given on the Interface page (Resets). The top needs no reset
sequencing of its own between them.

gclk must be faster than hclk at every operating point. The apply handshake
relies on the core seeing a request that stays high or low for a single hclk
cycle.

Power handshake
---------------

The block asks for VDD_MSAA with ``msaa_power_request`` and is told that the
rail is up by ``msaa_power_good``. The two form a four-phase handshake. The PMIC
must follow these rules:

#. After ``msaa_power_request`` rises, switch the rail on and raise
   ``msaa_power_good`` once the rail is within its operating range.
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
so you can switch the rail off at any time after the fall. Any delay of the
PMIC in either direction is allowed.

``msaa_power_request`` leaves an ``hclk`` register through one OR gate with
``scan_mode``, and is glitch-free while ``scan_mode`` is steady. That register
has no reset. After power-on the request is valid only once both resets have
been applied and about three hclk cycles have passed, so the PMIC must not act
on it before then.

``msaa_power_good`` is asynchronous and is synchronized inside the block in
both clock domains. Drive it from a register, free of glitches.

Bump map
--------

Every copy needs bumps for VDD, VDD_MSAA and VSS over its own area.

* VDD_MSAA bumps lie over the switched region alone, at the east edge over the
  north three quarters of the block, with at least two of them.
* The other sites over the region carry VSS.
* VDD and VSS alternate over the rest of the block.

The block's own IR analysis decides which sites carry which net, and the LEF
abstract names the net of every M9 pin. Your bump map must match it.

IR drop
-------

The block's limit for static IR drop is 3% of the supply (21 mV at 0.7 V) on
VDD and on VDD_MSAA, at 1.25 times peak load, measured from its M9 pins to the
cells and macros. The drop that the package, the bumps and any top-level metal
add before those pins comes on top of it, because drops across levels add. Plan
the top's share as the chip's IR budget less the block's 3%. For example, a chip
budget of 5% leaves the top 2% up to the block's pins. Peak load and the
currents behind it are estimated in the specification (Floorplan, Power grid
and bumps).

Port budgets
------------

The block is built to the budgets below, and the top must close the rest of
each path. The delays count from the mean clock arrival at the block's port
registers, which stay within 45 ps of that mean.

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
     - As ``func``. Every port register of the block is in the VDD domain, so the block's ports time alike in both modes. For flat timing, hold the output pin of each of the seven ``u_power_sequencer.clamp_register_*`` flops inside the block at its clamped value, which is 0 on the QN pin of an ASAP7 flop.
   * - ``shift``
     - gclk and hclk at 10 ns, ``scan_en`` and ``scan_mode`` at 1

gclk and hclk are asynchronous. Paths between them inside the block are
bounded by ``set_max_delay 909`` with ``-ignore_clock_latency`` and carry no
hold check. Treat any crossing that you add at the top the same way.

Flat timing at a top reads hold inside a block a few picoseconds worse than
the block alone, so the flow repairs hold with a margin of 15 ps after the
tree and again after global routing. The first routed block kept only
+0.06 ps at the fast corner, on scan inputs and one macro input. Time the
block flat at the top, with its netlist and SPEF, rather than from its
Liberty models alone. In ``shift``, the first routed block missed removal at
its reset synchronizer by up to 76 ps; the current flow delays ``grst_n``
into the synchronizer, and the README gives the state.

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

For a scan test:

* hold ``scan_mode`` at 1 for the whole test, and set ``scan_en`` to 1 to
  shift,
* run both clocks at 10 ns,
* keep VDD_MSAA powered. ``scan_mode`` forces ``msaa_power_request`` high, and
  the PMIC must answer it, because the chains in the switched domain are lost
  without the rail.

``scan_mode`` also bypasses the reset synchronizer and opens the clamps.
Outside test, tie ``scan_en`` and ``scan_mode`` to 0.
