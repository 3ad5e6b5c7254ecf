Hand-off views of the first pass's block
========================================

The hand-off script was brought to the full set of views and their check on
the routed block of the first pass (flow variant ``eco_first``, after its
timing ECO), while the second pass was being routed. That block has the same
ports, floorplan, macros and supplies. The script read sign-off's own
extraction of the same database, which sign-off's report names by its
checksum, and the ``msaa_off`` constraints of the first pass's RTL, which has
one clamp enable register in place of seven. It ran with four sessions of one
thread at a time and took 7 min 21 s::

   handoff: [346 s] tbu.v and tbu_pg.v equal the netlists that sign-off checked
   handoff_check: 25 passed, 0 failed
   handoff_check: [94 s] PASS
   handoff: [441 s] PASS

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View or check
     - Before
     - After
   * - Timing views
     - slow and fast
     - slow, typical and fast, each with related supply pins on all 454 signal pins
   * - SPEF
     - the flow's extraction, one file
     - sign-off's SS, TT and FF extraction of the same database
   * - Constraints
     - ``func`` without driving cells
     - ``func``, ``msaa_off`` and ``shift`` as sign-off reads them
   * - Netlist with supply pins
     - none
     - ``tbu_pg.v``, the same file as sign-off's LVS netlist
   * - Checks
     - 10 items
     - 25 items, 3 SPEF annotations and 54 rows of model against block
   * - Threads
     - three sessions of four threads
     - four sessions of one thread

Timing models
-------------

Timed with ideal clocks, each model missed the block by its own clock
latency. The input setup checks read the earliest latency low and the hold
checks the latest latency high (-243.3 and +414.4 ps at SS). The model's arcs
count from the clock pins inside the block, and OpenSTA adds the clock tree
arcs only to a propagated clock. With the clocks propagated, every input
check and both latencies matched the block to 0.1 ps at every corner::

   slow     frag_valid to register       setup slack   26.0   67.5   67.5   -0.0  PASS
   slow     gclk latency, latest clock pin   arrival  435.1  414.4  414.4   -0.0  PASS

The outputs do not match, because a clock-to-output arc holds one delay for
the earliest and the latest change. Setup slack reads 4.8 to 12.6 ps lower
than the block, and hold slack 12.5 to 242.2 ps higher::

   slow     register to out_data[12]     hold slack   127.6  134.7  376.9 +242.2  model optimistic
   fast     register to out_data[12]     hold slack    61.7   65.4  226.6 +161.2  model optimistic

The check therefore holds the input checks and the latency to 5 ps and only
reports the outputs. The integration notes tell the top to sign off hold on
paths from the block's outputs flat. The writer also ignores the derates,
which take up to 48.7 ps of setup and 45.4 ps of hold from the input paths at
SS. The models written with and without the derates were the same file.

Parasitics and netlists
-----------------------

Sign-off's SPEF uses ``|`` as its divider, and the flat netlist's instance
names hold slashes. OpenSTA reads ``tbu.v`` and each SPEF with every loaded
net annotated and 656 drivers without loads left out, as in the block's own
session. With two copies under one top and ``read_spef -path``, each copy was
annotated too, apart from the ports that the trial top left open. OpenROAD's ``read_verilog`` keeps the escape before each slash,
and with the divider of the SPEF 41,819 drivers were left unannotated, so the
check reads the netlist in OpenSTA::

   handoff_spef: slow: FAIL 41819 loaded drivers have no parasitics and 8938 only some

``tbu.v`` and ``tbu_pg.v`` were byte for byte the netlists that sign-off wrote
for its own equivalence and LVS checks of this database, and ``make handoff``
now stops if either differs.

Domains by name and by supply
-----------------------------

The UPF puts ``u_msaa`` on VDD_MSAA by name. In the layout, 36 buffers named
under ``u_msaa`` are on VDD, and 667 cells on VDD_MSAA are named outside it,
the clock tree below ``u_gate_msaa`` and buffers of the domain's nets::

   handoff_abstract: 36 always-on cells under u_msaa feed its inputs, 667 cells on VDD_MSAA outside u_msaa feed only the domain and its clamps, 0 cross the domain otherwise

Every one of them was found to be harmless, so the check accepts exactly
those cells and fails on any other difference between the UPF and
``tbu_pg.v``.

Second pass
-----------

``make handoff`` ran on the second pass's block (``eco/6_final``, ECO of
commit b6aabb3) with the parasitics of its whole sign-off run, in 7 min 44 s,
and passed. Every view check passed: the abstract is 114.696 x 182.520 um with
157 pins on the west edge (M4), 131 on the south (M5) and 166 on the east
(M4), 12 supply sites on M9, and the netlist has 49,529 cells, 14,126 of them
on VDD_MSAA. In each corner 0 of 18 rows of the model table fail, and the
four output rows read hold better in the model than in the block, by up to
278 ps at SS (``hrdata[6]``: block 125.9 ps, model 403.8 ps). That block
misses the die-area goal, so its views are not the ones to release.

Third pass
----------

``make handoff`` ran on the released block (``eco/6_final`` of the release
run, commit db1e6b3) with the parasitics of its recorded sign-off run, in
3 min 12 s, and passed 25 of 25 view checks. The abstract is 114.156 x
181.440 um with 457 pins, and the netlist has 49,676 cells, 14,048 of them on
VDD_MSAA. The UPF check found 30 always-on input buffers under ``u_msaa`` and
480 region cells outside it, each on the supply that the layout allows. In
each corner the input checks and both latencies match the block to 0.1 ps,
setup on the outputs reads 5.1 to 11.4 ps lower in the model, and hold on the
outputs up to 220.6 ps higher (SS, ``hrdata[1]``: block 123.7 ps, model 344.3
ps)::

   slow     register to hrdata[1]                          hold slack       117.1     123.7     344.3   +220.6  model optimistic
   slow     gclk latency, latest clock pin                 arrival          439.6     418.7     418.7     -0.0  PASS

What was not run
----------------

The views of an earlier stage (``--stage 4_cts --estimate``) were written
once on the first pass's tree stage. No UPF tool read the hand-off UPF, and no
GPU top has read the views.
