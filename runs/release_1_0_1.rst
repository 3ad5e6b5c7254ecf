Release 1.0.1: timing views for every port
==========================================

Release 1.0.1 keeps the block of release 1.0 (RTL ``4513b7e``, flow and ECO
``db1e6b3``) and changes what it hands over. The views are written again from
the released database ``eco/6_final.odb`` and sign-off's SPEF of it, in the
build of the release run.

Cause
-----

The views of release 1.0 came straight from ``write_timing_model``. That
writer ignores ``set_timing_derate`` and gives one clock-to-output delay for
both the earliest and the latest change of an output. Against the block with
its derates, a top read hold on the outputs up to 220.6 ps better than the
block at SS, and the views left out up to 52.7 ps of the derates' setup at the
inputs. The check sampled one path for each group of ports.

Fix
---

Each corner now has an early view, read with ``read_liberty -min``, and a
late view, read with ``-max`` (Integration, Timing models).
``write_timing_model`` gives the pins, arcs and index of each view, and every
arc is then measured on the routed block with the corner's SPEF and derates,
on a 7 by 7 grid of clock and data transition or output load. Two guards move
the values to the safe side: one for the interpolation between grid points,
and one for the port nets, which a view sees as a lumped pin. Both views of a
corner are written in a session that reads that corner alone.

``make handoff-check`` now times every port at each corner for setup and hold,
flat and against the views read as the integration notes say, under the
sign-off's ``BUFx4_ASAP7_75t_R`` with 4 fF and a ``BUFx2_ASAP7_75t_R`` with
60 ps and 30 fF, and fails where a view reads more than 0.01 ps better than
the block.

Figures
-------

Pessimism is the block's slack less the view's, smallest over the ports at
the sign-off condition (``model_check.txt`` of this run). A negative figure
means that the view reads better than the block.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0, SS
     - 1.0, TT
     - 1.0, FF
     - 1.0.1, SS
     - 1.0.1, TT
     - 1.0.1, FF
   * - Setup at the inputs (ps)
     - -52.7
     - -39.0
     - -31.5
     - 1.07
     - 1.05
     - 1.04
   * - Hold at the inputs (ps)
     - -46.8
     - -34.9
     - -27.9
     - 1.51
     - 1.40
     - 1.21
   * - Setup at the outputs (ps)
     - -10.5
     - -7.8
     - -6.0
     - 1.40
     - 1.41
     - 1.41
   * - Hold at the outputs (ps)
     - -227.2
     - -162.1
     - -127.5
     - 2.40
     - 2.09
     - 1.67

The 1.0 figures compare the model with the derated block on the one path a
group of ports that its ``model_check.txt`` sampled, so the other ports could
read worse. The largest
pessimism of 1.0.1 at the sign-off condition is 3.40 ps on input setup,
3.32 ps on input hold, 8.07 ps on output setup and 4.56 ps on output hold.
Under the ``BUFx2_ASAP7_75t_R`` condition the smallest is 0.28 ps, on output
hold at ``hrdata[28]`` at SS.

``make handoff`` took 21 min 47 s at 4 sessions, 12 minutes more than before,
and its check 86 s. ``signoff run signoff/tbu.toml --release`` on the same
database gave SIGNOFF PASS with 29 checks passed, the record 26 of 26.

Bad input
---------

In a copy of the views, ``tbu_fast_early.lib`` was replaced by the late view
of the same corner, renamed. The check exited with status 1:

.. code-block:: text

   handoff_model: fast: FAIL signoff hrdata[22] hold: block 61.21 ps, view 227.95 ps
   handoff_model: fast: 422 of 1728 rows fail, 21 ports not timed, 4 port checks without a path in the block or the views
   handoff_check: FAIL the views do not agree

Not checked
-----------

Drivers and loads other than the two conditions rest on the guard alone, and
outside the tables' range the timer extrapolates. The guard's margin of 1.0 ps
was set after the second condition had read up to 0.72 ps better than the
block without it. Output transitions carry only the interpolation guard. 21
ports have no timing arc (unused AHB-Lite inputs, test controls under case
analysis and constant outputs), and the hold checks of ``grst_n`` and
``msaa_power_good`` have no path in either the block or the views. Only
OpenSTA 3.1 read the views.

The surviving mutant of the sign-off draw was worked through a power fault in
mid-merge (design review, DR-28). No port or register that the interface
specifies tells it apart, so no test was added and it stays listed. The
mutant figures are unchanged: 29 of 30 and 20 of 20.
