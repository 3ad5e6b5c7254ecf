Protocol models
===============

Two Murphi models check the parts of the tile buffer where requests meet on
one resource or cross a clock boundary. The bank pipeline model follows one
bank's merge and flush traffic cycle by cycle. The control model follows the
apply handshake and the power sequencer as messages between hclk, gclk and the
PMIC. Both are checked with Rumur, and every choice that the architecture
left open is listed here. The RTL does not make the same choice everywhere,
and the specification (Model checking) lists the places where it departs, which
only the testbench checks.

You run them with ``make model``, which calls ``model/run.sh``. The script
generates each verifier with Rumur, compiles it with ``cc -O2 -mcx16
-pthread``, runs it with four threads and a limit of 300 s, and writes
everything under ``build/model/``. A counterexample trace is at the end of
``build/model/NAME.log``. The script fails on any error, on a run past the
limit and on output that it cannot read. It also runs each model with one fix
removed and passes only if that variant reports its fault.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` holds two merge lanes in lockstep, each with its own
bank (the color and meta macros, which share address and enables, as one
single-port memory), and one extension macro shared by both lanes. There are
two quad addresses, one on each flush row, so a tile has four pixels. Up to
three quads are in M1 to M6 and a fourth waits in I1. The model contains the
valid bits, same-pixel forwarding from both older quads in flight, the
extension free map with two entries, the flush of the previous tile with its
flushed-row scoreboard, and the arbiter of each bank. A macro gives read data
only in the cycle after a read and unknown data at any other time, and the
contents start unknown.

Each rule firing is one gclk cycle. The environment offers a quad (address
and the effect on each pixel), a tile end or nothing, and holds or stalls the
write-out. A pixel effect is one of: no coverage, a color that needs one more
color slot, or full coverage. Lane 1 takes no full coverage, because lane 0
already frees and reuses extension entries.

Data is checked against a sequential reference in acceptance order. Every
stored state carries its tile, its pixel and its lag, the number of quads
accepted on that pixel since the state was made. The merge at M4 must start
from exactly the state that the previous quad on the pixel produced, and the
flush must read the final state of its own tile. This abstraction keeps no
colors, so the state count does not grow with the number of merges.

The model checks that:

* every merge input and every flushed word, with its extension entry, is the
  reference state, and no unknown macro word is ever used
* a bank never gets two accesses in one cycle, and a merge write is never
  refused
* an extension entry has at most one owner, is never freed twice and is never
  read or written while free
* a flush that asks for a bank or an extension read is refused at most three
  cycles in a row (with the write-out ready)
* from every reachable state, with the write-out ready and nothing offered,
  the input stage, the pipeline and every flush drain within 24 cycles,
  which is the longest drain found.

Decisions
~~~~~~~~~

The architecture leaves these open, and the model fixes them as follows.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule in the model
   * - I1 checks
     - The valid bits and the scoreboard are read in I1 and registered for M1. They are read again every cycle while the quad waits.
   * - Skipping I1
     - A quad offered at the end of a write slot into an empty I1 is checked at once, against the valid bits and the scoreboard as they stand after that cycle's flush read, and may take M1 in the next read slot. The flush read of that slot is arbitrated as for any other M1 read, and a quad that loses waits in I1.
   * - Zero coverage
     - A lane whose pixel mask is zero does not read, write or set the valid bit. The quad is no forwarding source for that pixel.
   * - Forwarding
     - The address compare runs once, in the M2 cycle that captures the bank word, against the quads in M3/M4 and M5/M6. A match with the M6 quad loads its result at once, and a match with the M4 quad loads its M5 result one cycle later. The newer result overwrites the older, so M4 finds the newest in one forwarding register per lane.
   * - Holds
     - A hold keeps the quad and every younger quad where they are for one cadence, so M1 stays in read slots and M6 in write slots. The compare and the capture are not repeated.
   * - Extension reads
     - The M3 read is skipped when an older quad supplies the state. Two M3 reads on one macro hold the lanes for one cadence, lane 0 first.
   * - Extension writes
     - Every merge that leaves a pixel with three or four colors writes its entry at M6. Two such writes on one macro hold the lanes for one cadence, lane 0 first.
   * - Flush bank read
     - The flush reads a row in one cycle on every bank whose pixel is valid and clears those valid bits. It may take any cycle in which none of its banks has a merge access, so it takes write slots that carry no merge write.
   * - Flush against merge
     - A merge write always goes first. A flush read and an M1 read that need the same bank alternate, and when they need different banks both go in the same cycle.
   * - Flush extension read
     - It uses read slots only and alternates with an M3 read on the same macro. When the flush wins, the quad in M3 holds for one cadence.
   * - Freeing entries
     - The flush frees an entry when its extension read is granted. An entry freed at M5 or by the flush can be allocated from the next cycle, so a pixel may overflow although another pixel of the same quad frees an entry.
   * - Arbiter turns
     - Both turns restart at the end of each flush.
   * - Flush start
     - The flush of a closed tile starts when none of its quads is left in M1 to M6. The next row is read only after the staged row's extension reads.
   * - Scoreboard
     - Every row counts as passed after reset. Taking a tile end clears all rows, and the flush marks a row passed when it reads the row. A tile end is taken only when no closed tile waits for its flush.

What it leaves out
~~~~~~~~~~~~~~~~~~

The merge rule itself is not modeled, only its effect on color count and
extension entries. The overflow outcome is not compared with the reference.
MSAA off, the output formats, beat order and addresses are left out, and the
write-out appears only as a stall of the flush. The input queue is not
modeled: a quad arrives in I1 at the end of a read slot, or at the end of a
write slot into an empty I1, which it skips. One that arrives in a write slot
behind another quad reaches M1 in the same slot as one offered a cycle later. The allocator's
choice of macro is not modeled, since both lanes share one macro here.
Configuration sets, power and resets are in the control model.

Control model
-------------

``model/control.m`` holds the hclk side (``POWER.REQUEST``, ``APPLY`` writes,
the sending half of the handshake with its held set, and the flops that drive
``msaa_power_request``), the gclk side (the reset synchronizer, a two-flop
synchronizer for every crossing, the receiving half, the two-entry set queue,
tile start, tile end and flush end, and the power sequencer with its
four-cycle domain reset) and a PMIC. The two clocks tick in any order, so no
frequency ratio is assumed. ``grst_n`` and ``hresetn`` are each asserted and
released at any time, one at a time, and power-on is the start state. The
PMIC follows the request pin after any delay in both directions and may drop
power good once while the state is ON. A set is represented by its MSAA bit.

Every side names the edges it expects. An acknowledge edge that the sending
state does not wait for, a request edge that the receiving state does not wait
for, and power good rising in ON, DOWN or SAFE are errors.

With ``CLEAR_HANDSHAKE`` set, the model also holds the overflow count clear.
On hclk these are the write to ``OVERFLOW_COUNT``, the request, the pending
bit, the settle time and the synchronizers of the acknowledge and of the echo.
On gclk they are the request synchronizer, the acknowledge and the registered
gate enable. The count's clock has an edge when other work opens the merge
gate, which is a free choice at every gclk edge, when the registered clear
term opens it, and at the first edge after reset. The clear shares only the
clocks and the resets with the rest of the model, so run.sh checks it in runs
of its own (``control_clear``) with ``APPLY_AND_POWER`` off, and the runs of
the apply handshake and the sequencer leave it out. In the clear runs at least
two gclk edges fall between two hclk edges (``GCLK_FASTER``), as at 1.1 GHz
and 400 MHz. ``hresetn`` takes effect at hclk edges there, and a write ends
its data phase one edge after an address phase out of reset.

The model checks that:

* the clamps are closed and the domain is in reset whenever the rail may be
  off, except between a PMIC drop and its detection
* a tile with MSAA on merges or flushes only in ON or DOWN, or after a fault
  as a lost tile
* a lost tile exists only in OFF or SAFE, so it never meets a domain that
  is coming up or running
* an ``APPLY`` is never duplicated, never lost unless a reset allows it, never
  queued after a ``grst_n`` that must drop it, and its set is never taken while
  it may change
* a clear request is raised only after the last one has been served or cut,
  and it never falls before the core has cleared for it
* the core clears only for a raised request, for one that ``hresetn`` has cut,
  or at its first edge after ``grst_n``, where the count is still zero, so no
  reset adds a clear, and a cut request is never served once the count is
  shown again
* from every reachable state, with the resets released, ``REQUEST`` held, a
  prompt PMIC and tiles that run as soon as they may, the handshake returns to
  idle and the sequencer reaches ON (``REQUEST`` set) or OFF with the rail off
  (``REQUEST`` clear). A step is three gclk edges, one hclk edge and one PMIC
  move, and the limit is 12 steps, the longest found. The clear handshake,
  with the merge gate opened only by the clear, also returns to idle with no
  pending write, within 14 steps. A queued set with MSAA
  on may hold the sequencer in DOWN while ``REQUEST`` is clear, as the
  interface states.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule in the model
   * - Handshake and resets
     - Each side's handshake flop keeps its level through its own reset. ``hresetn`` does not clear the request, the held set or the sending state, so an ``APPLY`` in flight is always queued. ``grst_n`` does not clear the acknowledge. After ``grst_n`` the receiving side restarts from the acknowledge and the request level, and a request that is high while the acknowledge is low is acknowledged without being queued.
   * - Synchronizers
     - No crossing synchronizer is reset.
   * - ``APPLY_BUSY``
     - It is 1 until the acknowledge has fallen again, a few hclk cycles after the set is queued.
   * - ``APPLY`` during ``grst_n``
     - A set applied while the core is in reset may be queued or dropped.
   * - Power request path
     - The sequencer drives ``msaa_power_request`` from a gclk register, which two hclk flops carry to the pin. Neither reset alone clears them. The register changes only after the pin, fed back through a synchronizer, shows its last change.
   * - Power-down complete
     - After the request falls, the sequencer holds it low until both the pin and power good are seen low. This applies in SAFE and in OFF after a reset.
   * - Request kept through ``grst_n``
     - After ``grst_n`` the sequencer reuses a request that is still high only when ``REQUEST`` is set and power good is high. Otherwise it drops the request and waits as above.
   * - ``REQUEST`` cleared in UP
     - UP completes, and the power-down starts from ON.
   * - PMIC drop
     - The PMIC keeps the rail off after a drop until it sees the request pin low, and any low level at the pin clears the drop.
   * - Count clear and ``hresetn``
     - ``hresetn`` cuts the request at an hclk edge, drops a held write and starts the settle time. The settle time keeps the count hidden and the handshake busy.
   * - Count clear and ``grst_n``
     - The acknowledge is 0 in reset. A request that is still 1 is served at the first core edge after the reset, which the gate always passes, and a clear at that edge may repeat one already served.
   * - Lost tiles
     - A fault marks the merging tile with MSAA on and the flushing tile with MSAA on as lost. A queued tile that has not started is not marked. OFF starts a power-up only when no lost tile is queued or flushing. The request rises at the move to UP, so the pin is low while OFF waits. UP accepts good that is already high.

What it leaves out
~~~~~~~~~~~~~~~~~~

Set contents other than the MSAA bit, the compressed format, ``STATUS`` and its
synchronizers, the AHB-Lite protocol and ``scan_mode`` are left out. A tile is
three events, so merge and flush timing are not modeled. A lost tile is a flag
on its set, and its bypass beats, its closing beat and the allocator's entries
are not modeled. Both resets are
never asserted together except at power-on.

The clear runs hold no count value and no overflowed quads. A clear is an
event at the acknowledge's edge, so the quads counted around it and the mixed
code of the copy are not modeled. Synchronizers sample without metastability
or wire delay, and under these rules one settle cycle after a cut is enough
(the variant fails only at zero), while the RTL waits four for the timing in
the specification (Overflow count clear). The zero window after a normal clear
is not checked by the model.

Results
-------

Measured with ``model/run.sh`` on a 15-core machine shared with other jobs,
four threads each. A variant passes when it reports the fault in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time (s)
     - Result
   * - ``bank_pipeline``
     - every fix
     - 10,425,401
     - 166
     - no error
   * - ``control``
     - every fix
     - 442,027
     - 4
     - no error
   * - ``bank_pipeline_valid_at_write``
     - ``VALID_AT_M1=false``
     - 948,244
     - 7
     - merge starts from the clear state after an earlier write
   * - ``bank_pipeline_tile_end_not_held``
     - ``HOLD_TILE_END=false``
     - 843,280
     - 6
     - flush reads an unknown bank word
   * - ``bank_pipeline_short_drain``
     - ``DRAIN_LIMIT=23``
     - 166,368
     - 1
     - pipeline or flush fails to drain
   * - ``bank_pipeline_skip_misses_clear``
     - ``SKIP_SEES_CLEAR=false``
     - 805,362
     - 10
     - merge uses an unknown bank word
   * - ``control_good_as_level``
     - ``GOOD_HANDSHAKE=false``
     - 71,927
     - 0
     - domain held in reset while the rail may be off
   * - ``control_safe_passes_request``
     - ``SAFE_HOLDS_REQUEST_LOW=false``
     - 7,199
     - 0
     - power sequencer does not settle
   * - ``control_stale_apply_queued``
     - ``DROP_STALE_APPLY=false``
     - 277
     - 0
     - APPLY in flight at grst_n queued after the reset
   * - ``control_hresetn_clears_handshake``
     - ``HANDSHAKE_KEEPS_HRESETN=false``
     - 342
     - 0
     - set taken while it may change
   * - ``control_ack_without_release``
     - ``ACK_WAITS_FOR_RELEASE=false``
     - 509
     - 0
     - APPLY duplicated
   * - ``control_queued_tile_lost``
     - ``LOST_ONLY_STARTED=false``
     - 368
     - 0
     - power sequencer does not settle
   * - ``control_reset_drops_request``
     - ``RESET_KEEPS_REQUEST=false``
     - 96,954
     - 1
     - domain held in reset while the rail may be off
   * - ``control_clear``
     - every fix, clear only
     - 2,928
     - 0
     - no error
   * - ``control_clear_toggle_request``
     - ``CLEAR_LEVEL_HANDSHAKE=false``
     - 358
     - 0
     - clear that no write asked for
   * - ``control_clear_without_echo``
     - ``CLEAR_WAITS_FOR_ECHO=false``
     - 2,346
     - 0
     - clear request ends before the core has cleared
   * - ``control_clear_without_settle``
     - ``CLEAR_SETTLE=0``
     - 145
     - 0
     - clear cut by hresetn lands after the count is shown
   * - ``control_clear_any_clock_ratio``
     - ``GCLK_FASTER=false``
     - 1,080
     - 0
     - clear cut by hresetn lands after the count is shown

The bank pipeline verifier uses about 1 GB, and its time was 146 s to 166 s
over three runs with the same state count. Those figures are from before the
skip of I1 was modeled. With the skip the model has 10,988,087 states, 5%
more, and fires 40,225,863 rules against 29,190,897, because quads are also
offered in write slots. Both versions were run once more with three threads
on three cores of the same machine under a load of about 10: without the skip
in 262 s, with it in 326 s, both without error. That is past the 300 s limit
of ``model/run.sh``, which therefore needs four free cores for this model.
The scaled estimate with four cores is about 210 s, which has not been
measured. The variants in the table were measured on three cores with the
skip in place, and the ``control`` and ``control_queued_tile_lost`` rows come
from a run with the lost tiles modeled. The fault variants run with the
drain and settle checks off, so that their traces stay cycle by cycle, except
``control_safe_passes_request`` and ``control_queued_tile_lost``, whose faults
are found only by the settle check. ``control_good_as_level`` also runs without
resets and PMIC drops, ``control_safe_passes_request`` without PMIC drops, and
``control_queued_tile_lost`` without resets, so that each finds the plain case. State counts of the variants vary from run to run, because the
four threads reach the first error in a different order. The clear rows come
from one run of the whole script with three threads (``MODEL_THREADS=3``), in
which every run passed and the other rows gave their earlier state counts
(``bank_pipeline`` 10,988,087 states in 186 s, ``control`` 446,187 in 4 s).
The clear variants run without the settle check. The ``control`` and
``control_reset_drops_request`` rows come from a run of the whole script with
four threads on the model of the sequencer-driven request pin, in which all
18 runs gave their expected outcome and ``bank_pipeline`` had 10,988,087 states
in 150 s. ``control_reset_drops_request`` runs without the settle check.

Counterexamples as tests
------------------------

Each variant's trace is written below as a directed test. Cycle numbers count
gclk cycles from the first offered transfer, with quads sent one every two
cycles.

Valid bit set at the write
~~~~~~~~~~~~~~~~~~~~~~~~~~

Quad k covers one pixel of quad address A for the first time in the tile,
with a partial mask. Quads k+1 and k+2 do not cover that pixel (in the traces
found they lie at another address or have a zero mask there). Quad k+3 covers
the pixel again with another color. Quad k writes in cycle 7, the cycle in
which k+3 checks the valid bit in I1, so with the bit set at the write k+3
sees it clear, skips the read and has no older quad to forward from. It merges onto the clear color and
k's color is lost. The test sends the four quads back to back and compares
the pixel in the flushed tile with the merge rule applied to k and k+3 in
turn.

Tile end not held
~~~~~~~~~~~~~~~~~

Tile A ends, and tile B ends while the flush of A has not finished (the trace
uses two empty tiles). The first quad of tile C covers pixel 1 of address 0.
Because B's tile end was taken at once, the flush of A marks row 0 passed and
C's quad goes ahead, sets the valid bit at M1, and the flush of B then reads
that pixel as if B had written it. B's beat carries unknown or C's data for a
pixel that B never wrote, and the valid bit that C needs is cleared. The test
sends ``frag_tile_end`` twice back to back and then a quad of the next tile
on row 0, with ``out_ready`` at 1, so that the second tile end arrives while
the first flush still runs. B's beat for that pixel must carry B's clear
color with meta word ``32'h100``, and C's tile must hold C's quad.

Skip without the clear of its own cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile A writes pixel 1 of address 0 and ends. In the cycle in which the flush
of A reads address 0, which is a write slot, the first quad of tile B on
address 0 covers pixel 1 again and skips I1. The variant checks it against the
valid bits before that read's clear, so the quad reads the bank in the next
read slot, after the flush has taken A's word, and merges onto A's state
instead of B's clear color. The test ends a tile that wrote address 0, then
sends a quad of the next tile on address 0 at each of several offsets around
the start of the flush, so that one of them stands at I0 in the write slot of
the flush read, and checks that the pixel of the new tile holds only the new
quad's color.

Power good read as a level
~~~~~~~~~~~~~~~~~~~~~~~~~~

``REQUEST`` is set and cleared at once, so the sequencer powers up to ON and
goes down through DOWN and SAFE. The variant leaves SAFE as soon as the
request falls. ``REQUEST`` is set again before the PMIC lets power good fall,
so UP takes the old power good as its answer, runs the four reset cycles and
releases the domain reset. The PMIC then ramps the rail down under a running
domain. The test uses a PMIC model with a long fall delay, sets ``REQUEST``
again right after ``POWER_STATE`` reads SAFE, and checks that the domain reset
stays asserted and the clamps closed until power good has been low and risen
again.

``SAFE`` passes ``REQUEST`` to the PMIC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the review case. ``REQUEST`` is cleared in ON, and the sequencer goes
DOWN and then SAFE once no tile with MSAA on is left (the traces found have
one such tile or none). ``REQUEST`` is set again while it passes DOWN. With
``msaa_power_request`` equal to ``REQUEST`` in SAFE the request never falls,
the PMIC keeps power good high and SAFE waits forever. The test repeats this sequence and expects
``msaa_power_request`` to fall, power good to fall, and the state to pass
OFF and UP and reach ON again.

Stale ``APPLY`` queued after ``grst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``APPLY`` is written, and ``grst_n`` is asserted and released before gclk has
taken the set. With a request synchronizer that ``grst_n`` clears, the core
sees the request rise after the reset and queues the set. The test writes
``APPLY``, pulses ``grst_n`` one hclk cycle later, and expects
``STATUS.SETS_QUEUED`` to stay 0, ``APPLY_BUSY`` to fall, and a quad offered
afterwards to wait until the next ``APPLY``.

``hresetn`` clears the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``APPLY`` is written and gclk has sampled the request, then ``hresetn`` is
asserted. With the sending half cleared by ``hresetn``, gclk takes a set that
the hclk side has already dropped, and a new ``APPLY`` after the release can
be merged with the old request or lost. The test writes a set and ``APPLY``,
asserts ``hresetn`` in the next hclk cycle, writes a second set and ``APPLY``
after the release once ``APPLY_BUSY`` is 0, and checks that the tiles are
written with the first set and then the second, each exactly as written.

Acknowledge without release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receiving side that goes back to idle right after it acknowledges sees the
request still high and queues the same set again. The test writes one
``APPLY`` and expects ``STATUS.SETS_QUEUED`` to read 1.

Toggle request reset to the synchronized acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is review case DR-25. A write toggles the request, and the core clears
and toggles its acknowledge. ``hresetn`` then sets the request to the
synchronized acknowledge, which has not yet changed, so the core sees a
second toggle and clears again. Overflows counted between the two clears are
lost. The test counts overflowed quads, writes ``OVERFLOW_COUNT``, asserts
``hresetn`` for three hclk cycles a few cycles later, counts more overflowed
quads after the window, and checks that ``OVERFLOW_COUNT`` holds all of them.

Busy without the echo
~~~~~~~~~~~~~~~~~~~~~

A reset cuts or repeats a clear while its acknowledge is still on its way to
hclk. A busy state made only of the request and the synchronized acknowledge
lets a new write raise the request at once, and the late acknowledge then ends
it before the core has seen it, so the window closes before the clear. The
test writes ``OVERFLOW_COUNT``, asserts ``hresetn`` (and in a second case
``grst_n``) within two hclk cycles, writes again in the first cycle after the
release, and checks that every read after the second write's window returns
zero until the next overflowed quad, and that every later one is counted.

The model's synchronizers take a bit on the first hclk edge after it is
launched, so the echo and the acknowledge, launched by gclk edges a fraction
of a cycle apart, are always caught in step. In the RTL they are separate
synchronizers, each bounded only to 909 ps. When ``grst_n`` ends exactly as
the synchronized request falls, the echo can fall one hclk edge before the
repeated acknowledge rises, and a held write then starts and is ended by that
stale acknowledge before the core has served it. The count then shows zero,
which is correct only because ``grst_n`` has just cleared it and no quad can
be counted that soon after the reset. The model does not cover this case.

Cut request without the settle time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` cuts a request that the core has sampled but not yet served. The
core clears after the reset has ended, and without the settle time the count
is already shown then, so a read can return the old count and a later read
zero. The test writes ``OVERFLOW_COUNT`` with a count above zero, asserts
``hresetn`` for one hclk cycle at the first edge after the write, and reads
the count in every cycle after the release with no quads running. The reads
return zero up to the fourth hclk edge after the cut, and then one value, the
old count or zero, that does not change afterwards.
