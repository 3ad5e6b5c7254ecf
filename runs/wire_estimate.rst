Placement wire estimate
=======================

The first routed block (flow run ``base``) lost 65 ps of setup at the slow
corner between the estimate after the tree and sign-off's extraction. The
estimate before routing comes from ``set_wire_rc``, and the platform's values
had been fitted to other designs. This run fits them to the block itself.

Method
------

Every net of ``base/6_final.odb`` was compared three ways: its placement
estimate (Steiner length), its routed length from the DEF, and its slow-corner
extraction from the whole sign-off run on the ECO database, which has the same
nets. Timing was then read at the slow corner with the committed func
constraints, the tree built, and each of the estimates.

.. list-table:: Fit (slow corner)
   :header-rows: 1

   * - Figure
     - Signal nets
     - Clock nets
   * - Nets
     - 53,890
     - 1,147
   * - Routed length over Steiner length
     - 1.048
     - 1.020
   * - Extracted C per routed um (fF)
     - 0.1787
     - 0.1649
   * - Fitted C per Steiner um (fF)
     - 0.1873 (platform 0.1733)
     - 0.1683 (M5 0.1716)
   * - Extracted R per routed um, vias included (ohm)
     - 52.4
     - 47.0
   * - Chosen R per Steiner um (ohm)
     - 45.5 (platform 32.3)
     - 34.7 (M5 19.3)

Vias are about 45% of the extracted signal resistance, about ten a net, so a
value per micron reads short nets low and long nets high. A linear fit of
driver-to-load resistance gives 149 ohm plus 36.9 ohm/um for signal nets. The
chosen resistance lies between that slope and the whole-block ratio of 54.3
ohm/um. It matches total negative slack and has almost no mean error per
endpoint.

.. list-table:: Setup at the slow corner on base/6_final.odb
   :header-rows: 1

   * - Parasitics
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Mean / RMS endpoint error (ps)
   * - Platform estimate, clock on M5
     - -5.5
     - -0.010
     - 2
     - +7.7 / 19.3
   * - Fitted estimate (``flow/wire_rc.tcl``)
     - -41.4
     - -2.166
     - 168
     - -1.3 / 16.8
   * - Extraction
     - -65.0
     - -2.143
     - 122
     - 0

The fitted capacitance alone, with the platform's resistance, gives only
-11.7 ps, so most of the gap came from resistance. The worst endpoints still
read 24 ps optimistic under the fitted estimate, and a few in ``u_msaa``
(``u_compress.beat_data`` and extension macro write data) 60 to 85 ps
optimistic under every value tried. Their cause was not found. The flow
therefore repairs setup after the tree and after global routing with a margin
of 25 ps (``SETUP_SLACK_MARGIN``).

What was not checked
--------------------

The fit was made and checked on the same run, and hold was not compared, since
only the slow libraries were loaded. 656 drivers stayed without annotation
when the extraction was read on the base database: those looked at were
unconnected SRAM read-data bits and unused AHB inputs, and the whole list was
not read.
