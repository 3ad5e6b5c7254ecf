First synthesis
===============

The first synthesis read the committed RTL at R = 4 and flattened the whole
design before mapping. It mapped the design and then stopped in the constraint
check that runs after synthesis, with these lines from the flow's log::

   Warning: There are 2 input ports missing set_input_delay.
     grst_n
     msaa_power_good
   Warning: There are 2 unconstrained endpoints.
     u_power_sequencer.u_good_sync.first_stage$_DFF_P_/D
     u_registers.u_good_sync.first_stage$_DFF_P_/D
   constraints: 2 findings from check_setup
   Error: synth_odb.tcl, 7 constraints: 0 constraint warnings and 2 check_setup findings, listed above

Cause
-----

Both ports are asynchronous. ``grst_n`` enters the reset synchronizer and
``msaa_power_good`` enters its two synchronizers, and the constraints bound
those paths with ``set_max_delay`` alone. ``check_setup`` lists an input or
endpoint that only a path delay times as unconstrained, so the check counted two
ports and two synchronizer inputs that are in fact constrained.

The run also showed that a flat synthesis cannot feed the floorplan. ABC renames
every gate to a bare number, so the cells of ``u_msaa`` could no longer be found
by name to put them into the region MSAA.

Fix
---

The constraint check now asks the timer for a path through each item that
``check_setup`` lists. An item that a path delay times is reported as such and is
not counted, and any other item still stops the flow. The first run with the
project's own constraints shows the same four items passing::

   check setup: grst_n is timed by a path delay alone
   check setup: msaa_power_good is timed by a path delay alone
   check setup: u_power_sequencer/u_good_sync.first_stage$_DFF_P_/D is timed by a path delay alone
   check setup: u_registers/u_good_sync.first_stage$_DFF_P_/D is timed by a path delay alone
   check setup: 0 findings

Synthesis now keeps the top-level units, ``u_msaa`` among them, as their own
modules and flattens only below them, so the region can be filled by hierarchy
name.

.. list-table::
   :header-rows: 1

   * - Synthesis of the committed RTL
     - Flat
     - Units kept
   * - Standard cells
     - 43,194
     - 43,814
   * - Flops
     - 7,696
     - 7,702
   * - Clock gates
     - 27
     - 50
   * - SLVT share
     - 13.0 %
     - 23.6 %

Not checked
-----------

The flat run's own synthesis report was overwritten by a later run of the same
flow variant, so only the figures above remain of it and its chip area is not
known. The second synthesis differs from the first in more than the kept units
(the clock gate count and the threshold-voltage mix also moved), and no run
separates those causes.
