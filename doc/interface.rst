Interface
=========

The tile buffer unit (``tbu``) holds one 32 x 32 pixel tile at 4x MSAA for one
shader core. It takes shaded quads on the fragment port, merges them into the
tile, and writes each finished tile out on the write-out port, resolved to one
color a pixel, as single samples, or as its compressed samples. Software sets
each tile's mode, base address and clear color over AHB-Lite. This page gives
what you see at the ports and in the registers, fully enough to build a test
from it.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``gclk``
     - in
     - 1
     -
     - Core clock, 909 ps
   * - ``grst_n``
     - in
     - 1
     - async
     - Core reset, asserted low asynchronously, released through a two-flop synchronizer
   * - ``frag_valid``
     - in
     - 1
     - gclk
     - A transfer is offered
   * - ``frag_ready``
     - out
     - 1
     - gclk
     - The input queue takes the transfer
   * - ``frag_quad``
     - in
     - 8
     - gclk
     - Quad address, ``{row[3:0], column[3:0]}``
   * - ``frag_color``
     - in
     - 128
     - gclk
     - RGBA8 color of pixel p at ``[32p+31:32p]``
   * - ``frag_coverage``
     - in
     - 16
     - gclk
     - Sample mask of pixel p at ``[4p+3:4p]``, bit i for sample i
   * - ``frag_tile_end``
     - in
     - 1
     - gclk
     - The transfer carries no quad and closes the tile
   * - ``out_valid``
     - out
     - 1
     - gclk
     - A beat is offered
   * - ``out_ready``
     - in
     - 1
     - gclk
     - The memory interface takes the beat
   * - ``out_data``
     - out
     - 128
     - gclk
     - Beat data
   * - ``out_address``
     - out
     - 32
     - gclk
     - Byte address of the beat
   * - ``out_kind``
     - out
     - 3
     - gclk
     - Beat kind, see `Write-out`_
   * - ``out_last``
     - out
     - 1
     - gclk
     - Last beat of the tile
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2,500 ps, asynchronous to ``gclk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, released synchronously to ``hclk`` and used as a synchronous reset
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``msaa_power_request``
     - out
     - 1
     - hclk
     - Asks the PMIC to power VDD_MSAA
   * - ``msaa_power_good``
     - in
     - 1
     - async
     - VDD_MSAA is up. Synchronized in both clock domains
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: bypasses the core reset synchronizer, holds the hclk copy of ``grst_n`` released, opens the clamps and holds ``msaa_power_request`` high
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, driven low in the RTL and stitched after placement

Both ``scan_en`` and ``scan_mode`` must be 0 in functional operation.

A transfer is taken at a gclk edge with ``frag_valid`` and ``frag_ready`` both
1. Hold ``frag_valid`` and the transfer until then.

Tile data
---------

A tile has 16 x 16 quads. Pixel p of a quad (0 top left, 1 top right, 2 bottom
left, 3 bottom right) is held in bank p at the quad's address. Each pixel has
four samples and keeps between one and four distinct colors.

A pixel's state is its color count n (1 to 4), its colors ``c[0]`` to
``c[n-1]``, and one 2-bit sample index ``s[i]`` for each sample i, which
selects the color of that sample. Colors at or beyond n read as zero. A pixel
that has not been written in the current tile has the state of the tile's clear
color: n = 1, ``c[0]`` = clear color, every ``s[i]`` = 0.

Merge rule with MSAA on
~~~~~~~~~~~~~~~~~~~~~~~

Quads of one tile are merged in the order in which they were accepted. For
each pixel of a quad, with color C and sample mask M:

1. If M is zero, the pixel is left as it is.
2. If M is ``4'b1111``, the state becomes n = 1, ``c[0]`` = C, every ``s[i]`` = 0.
3. Otherwise, if some ``c[j]`` with j < n equals C, the lowest such j is taken,
   and ``s[i]`` = j for every sample i in M.
4. Otherwise a color slot j is found for C. A slot j < n is free when no sample
   outside M has ``s[i]`` = j. The lowest free slot is taken if there is one.
   Otherwise j = n and n grows by one. Then ``c[j]`` = C and ``s[i]`` = j for
   every sample i in M.
5. When step 4 makes n grow from 2 to 3, the pixel needs an extension entry. If
   none is free, n stays 2 and the pixel overflows: of colors 0 and 1, the one
   that the fewest samples outside M keep (the lower index on a tie) is
   replaced by C, and its samples and those in M take it. The quad then counts
   as an overflow (see ``STATUS`` and ``OVERFLOW_COUNT``).

Because a pixel has four samples, step 4 always finds a slot when n is 4. A
color that no sample uses any longer keeps its slot, and n never falls except
at step 2. The extension entry of a pixel is freed when step 2 brings it back
to one color, and when the pixel is flushed. An entry that a pixel frees
serves later quads only, so another pixel of the same quad that needs an entry
at that moment may overflow.

There are 256 extension entries. Whether a pixel overflows depends only on the
number of pixels that hold an entry, in acceptance order, as long as no earlier
tile is still being flushed. While an earlier tile is flushing, its entries are
freed as its rows are read, so the outcome for a pixel of the next tile that
needs an entry in that time is free: it may take an entry or overflow.

Merge rule with MSAA off
~~~~~~~~~~~~~~~~~~~~~~~~

Only sample 0 exists. A pixel whose mask has bit 0 set takes n = 1,
``c[0]`` = C, every ``s[i]`` = 0. Other mask bits are ignored, and no extension
entry is used.

Same pixel and same resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more quads of one tile on one pixel, at any spacing
     - Merged in acceptance order, exactly as the merge rule applied to each in turn
   * - A quad of tile N+1 on a pixel that tile N's flush has not read yet
     - The quad waits in the input stage. Tile N is written out with its own state
   * - The flush and a merge on one bank in one cycle
     - Order is free. Both complete, and neither changes the other's data
   * - Two pixels of a quad that need the same extension macro in one cycle
     - Order is free. The lanes hold for two cycles and the data is as the merge rule gives
   * - ``frag_tile_end`` while the previous tile is still flushing
     - The tile end waits at the head of the input queue until that flush has read its last row

Configuration sets
------------------

The mode, output format, base address and clear color belong to a tile. You
write them to ``MODE``, ``BASE`` and ``CLEAR`` and then write 1 to
``CONTROL.APPLY``. This copies the three registers as they are at that write
into a held set, which crosses to the core clock and joins a two-entry queue.
A write to ``MODE``, ``BASE`` or ``CLEAR`` after the ``APPLY`` write changes only
the next set.

A tile takes the set at the head of the queue. Its first transfer (quad or tile
end) waits at the head of the input queue until a set is queued, and, when the
set has MSAA on, until the power state is ON. At ``frag_tile_end`` the set is
removed from the queue and goes with the tile to the flush and the write-out,
so a closed tile is written with its own set while the next tile merges with
the next set. Every tile therefore needs one ``APPLY``.

``CONTROL.APPLY_BUSY`` is 1 from the ``APPLY`` write until the set is in the
queue and the handshake has returned to idle. After an ``APPLY`` that finds a
slot free it stays 1 for 5 to 9 hclk cycles at a gclk period of 909 ps, and for
7 to 13 hclk cycles at 1,894 ps. The spread comes from the phase of the two
clocks and from each of the four synchronizers, which can take a change one
cycle late. While the
queue holds two sets, a further ``APPLY`` stays busy until a tile end frees a
slot. An ``APPLY`` written while ``APPLY_BUSY`` is 1 is ignored.

Write-out
---------

After ``frag_tile_end``, once the tile's last quad has been merged and the
previous tile's flush has ended, the tile is flushed. The flush reads quad
addresses 0 to 255 in order and sends the beats of each quad in order. Every
beat of tile N is sent before any beat of tile N+1. A beat is taken when
``out_valid`` and ``out_ready`` are both 1. ``out_valid`` stays 1 and the beat
stays unchanged until it is taken.

Beat b of a tile (b = 0 for the first) has ``out_address`` = (BASE + 16b)
modulo 2^32, and
``out_last`` = 1 on the tile's last beat. Word p of a beat is
``out_data[32p+31:32p]``.

.. list-table::
   :header-rows: 1

   * - Set
     - Beats a quad
     - ``out_kind``
     - Word p of the beat
   * - MSAA off
     - 1
     - 1, single sample
     - ``c[0]`` of pixel p
   * - MSAA on, resolved
     - 1
     - 0, resolved
     - the average of pixel p's four samples
   * - MSAA on, compressed
     - 3 to 5
     - 2, 3, 4, then 5 for each extension beat
     - beat kind 2: ``c[0]``; kind 3: ``c[1]``; kind 4: the meta word; kind 5: see below

The resolved average takes each 8-bit channel k of the four sample colors
``c[s[0]]`` to ``c[s[3]]`` and gives ``(sum + 2) >> 2``.

The meta word of a pixel is ``{21'b0, n[2:0], s[3], s[2], s[1], s[0]}``.

Extension beats carry colors 2 and 3 of each pixel with n of 3 or more, in
pixel order, two pixels a beat. A pixel's 64 bits are ``{c[3], c[2]}``, the
first pixel at ``out_data[63:0]`` and the second at ``out_data[127:64]``. A
quad with one or three such pixels has zero in the upper half of its last
extension beat. A quad with none has no extension beat.

A pixel that was not written in the tile is sent with the tile's clear color as
its state, so ``c[1]`` is zero and the meta word is ``32'h100``.

``out_ready`` low stalls the flush. The next tile's quads on rows that the
flush has not yet read wait in the input stage.

Registers
---------

The registers are on ``hclk``. Accesses are 32-bit, at word addresses, and
``haddr[1:0]`` and ``hsize`` are ignored. Every transfer completes with no wait
state and an OKAY response. Addresses not listed read as zero and ignore
writes. Bits that the table does not list read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``APPLY``: write 1 to queue the set; reads as ``APPLY_BUSY``
   * - 0x004
     - ``MODE``
     - RW
     - 0
     - bit 0 ``MSAA``: 4x MSAA on; bit 1 ``COMPRESSED``: compressed format when MSAA is on
   * - 0x008
     - ``BASE``
     - RW
     - 0
     - bits 31:4 tile base address; bits 3:0 read as zero
   * - 0x00C
     - ``CLEAR``
     - RW
     - 0
     - clear color, RGBA8
   * - 0x010
     - ``POWER``
     - RW
     - 0
     - bit 0 ``REQUEST``: VDD_MSAA wanted
   * - 0x014
     - ``STATUS``
     - RO
     -
     - bits 2:0 ``POWER_STATE``; bit 3 ``GOOD``, ``msaa_power_good`` as synchronized; bit 4 ``OVERFLOW``; bit 5 ``POWER_FAULT``; bits 9:8 ``SETS_QUEUED``, 0 to 2
   * - 0x018
     - ``OVERFLOW_COUNT``
     - RW
     - 0
     - bits 15:0: quads with an overflowed pixel since ``grst_n`` or the last clear, saturating at 0xFFFF; a write of any value clears it
   * - 0x01C
     - ``CONFIG``
     - RO
     -
     - bits 2:0 ``RESOLVE_LANES``, the number of resolve lanes (2 to 4)

``STATUS`` and ``OVERFLOW_COUNT`` are copies from the core clock. Single-bit
fields and ``OVERFLOW_COUNT`` lag the core by up to three ``hclk`` cycles.
``POWER_STATE`` and ``SETS_QUEUED`` are taken only when two successive samples
agree, so they lag by up to five and never show a mixed code. ``OVERFLOW`` is 1
when ``OVERFLOW_COUNT`` is not zero.

Clearing the overflow count
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of any value to ``OVERFLOW_COUNT`` clears the count. The core then
counts from zero again and saturates at 0xFFFF as before. To measure the
overflows of one frame, you write ``OVERFLOW_COUNT`` before the frame and read
it after the frame.

The clear crosses to the core clock and its acknowledge crosses back. From the
hclk cycle after the write's data phase until the clear has completed,
``OVERFLOW_COUNT`` and ``STATUS.OVERFLOW`` read zero. The clear completes one
hclk cycle after its request has fallen on the returned acknowledge, between
four and seven hclk cycles after the write. A read in any later cycle shows the
count again, with the lag given above. The count is hidden in this window
because its copy may hold a mix of the old and the cleared value.

The core takes the clear between 1.8 ns and 5.5 ns after the hclk edge that
ends the write's data phase. Which overflowed quads remain in the count follows
from the gclk edge at which the core counts each quad:

.. list-table::
   :header-rows: 1

   * - Quad counted
     - In the count after the clear
   * - at or before the edge that ends the write's data phase
     - never
   * - within 5.5 ns after that edge
     - free: it may or may not be counted
   * - later
     - always, up to saturation

A write that arrives while an earlier clear is still in flight (from its write
until its handshake is idle, at most six hclk cycles after its request has
fallen) is held, and one more clear starts as soon as the handshake is idle. Further writes before
that clear starts are merged into it. Every write is therefore served by
exactly one clear that starts after it, and the count after the last window
never holds a quad that the core counted before the last write. The registers
read zero until the held clear has completed. Its own window lasts four to
seven hclk cycles from its start, as above, and ends at most 20 hclk cycles
after the write whose clear was in flight. A write needs no check of the window, since you can write
``OVERFLOW_COUNT`` at any time.

Power states
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``POWER_STATE``
     - Name
     - Clamps
     - Domain
     - ``msaa_power_request``
   * - 0
     - OFF
     - closed
     - in reset, clock stopped
     - 0
   * - 1
     - UP
     - closed
     - in reset, clock runs once good is seen
     - 1
   * - 2
     - ON
     - open
     - running
     - 1
   * - 3
     - DOWN
     - open
     - running, waiting for MSAA tiles to end
     - 1
   * - 4
     - SAFE
     - closed
     - in reset, clock stopped
     - 0

The table gives ``msaa_power_request`` as the sequencer drives it. The pin
follows on hclk one to three hclk cycles later. In OFF the request can be 1
only while ``grst_n`` holds the sequencer in reset and for a few cycles after
it (see Resets).

Power follows ``POWER.REQUEST`` alone. From OFF, a request moves to UP and
raises ``msaa_power_request``, once ``msaa_power_request`` and the
synchronized ``msaa_power_good`` are both seen low. In UP, once good is seen
high, the domain clock runs with its reset held for four cycles, then the
reset is released, the clamps open and the state is ON. Clearing
``REQUEST`` moves ON to DOWN. DOWN waits until no queued, merging or flushing
tile has MSAA on, then closes the clamps, asserts the domain reset, stops the
domain clock and enters SAFE. Setting ``REQUEST`` again while in DOWN returns
to ON. SAFE drops ``msaa_power_request`` and holds it low, whatever
``REQUEST`` says, until the pin and ``msaa_power_good`` are both seen low, and
then enters OFF. A request during SAFE is acted on from OFF. The request
therefore rises only once good is low after its last fall.

If ``msaa_power_good`` falls while the state is ON or DOWN, or in UP after it
was seen high, the clamps close and the domain reset is asserted at once,
``POWER_FAULT`` is set, and the state becomes SAFE. After a fault, SAFE also
waits until ``REQUEST`` has been seen at 0, so you must clear ``REQUEST`` and set
it again to power up. ``POWER_FAULT`` is cleared when that power-up starts, and
by ``grst_n``.

A tile with MSAA on waits at its first transfer until the state is ON. If you
leave ``REQUEST`` at 0 such a tile never starts.

After a power fault, a tile with MSAA on that had loaded at least one quad, or
was flushing, is lost. Its remaining quads are still accepted and written out,
one beat a quad with ``out_kind`` 0 and undefined data, so that the write-out
never hangs. A quad of a lost tile in which a pixel needs an extension entry
counts as an overflow, because no entry is granted while the clamps are
closed. If the fault drops the tile's last quad inside the switched
domain, one such beat with ``out_last`` set closes the tile, and the next tile
starts at its own base. A tile with MSAA on that is queued but has loaded no
quad is not lost and waits for ON, and a tile with MSAA off is never lost.

A power-up starts from OFF only when no lost tile remains, so a lost tile that
is still open must receive its ``frag_tile_end`` before the state can reach
UP. Until then the state stays OFF with ``REQUEST`` at 1 and
``msaa_power_request`` at 0.

While ``scan_mode`` is 1, ``msaa_power_request`` is held at 1 and the clamps
are open.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``grst_n`` asserted
     - ``frag_ready`` and ``out_valid`` fall at once, without a clock edge. Every core-clock register, the input queue, the set queue, the tile state and a flush in progress are cleared. The tile in progress is lost and no further beat of it is sent. The power sequencer goes to OFF with the clamps closed and the domain in reset. ``msaa_power_request`` keeps its level. The ``hclk`` registers keep their values. An ``APPLY`` in flight is dropped, unless its data phase ended within two gclk cycles before ``grst_n`` rises, when it may be queued. ``STATUS.SETS_QUEUED`` tells which. ``APPLY_BUSY`` clears. The overflow count is cleared. A read of ``OVERFLOW_COUNT`` or ``OVERFLOW`` whose data phase ends at or before the second ``hclk`` edge after ``grst_n`` falls returns the count before the reset or zero, and later reads return zero. A clear of the count in flight, and a write to ``OVERFLOW_COUNT`` while ``grst_n`` is low, are completed, not dropped: the core takes the clear when it leaves reset, and ``OVERFLOW_COUNT`` and ``OVERFLOW`` read zero until the clear has completed.
   * - ``grst_n`` released
     - Two ``gclk`` edges later the core leaves reset, and ``frag_ready`` rises in the next cycle. A quad offered in that first cycle is taken once a set has been applied. The set queue is empty until you apply again, apart from such an ``APPLY``. If ``msaa_power_request`` stayed 1, the sequencer uses it while ``REQUEST`` is 1 and ``msaa_power_good`` is high, and goes to UP, where that good is accepted. Otherwise it drops the request, and raises it again from OFF as in any power-up, once the pin and good are both seen low. ``OVERFLOW_COUNT`` and ``OVERFLOW`` read zero up to the fourth ``hclk`` edge after the release, and show the count again from the seventh edge at the latest. A clear still in flight is taken at the first ``gclk`` edge after the core leaves reset, before any quad can be counted. This holds also for a clear that the core had already taken before the reset, so the reset never adds a clear that changes the count.
   * - ``hresetn`` asserted
     - The registers return to their reset values, so ``REQUEST`` is 0 and power-down starts. ``msaa_power_request`` stays 1 until the state is SAFE. No AHB transfer is taken, ``hreadyout`` is 1 and ``hrdata`` is 0. An ``APPLY`` in flight is either queued or dropped, and the order is free. ``STATUS.SETS_QUEUED`` tells which. The core goes on merging and flushing, and the overflow count keeps its value. A clear whose write ended its data phase two or more ``hclk`` edges before the first edge with ``hresetn`` low is completed. A clear whose write ended one edge before is completed or dropped, and the order is free. A held write is dropped, and a write whose data phase ends at an edge with ``hresetn`` low is not taken. No clear is added.
   * - ``hresetn`` released
     - A transfer in the first ``hclk`` cycle after the release is served. If ``hresetn`` cut a clear, ``OVERFLOW_COUNT`` and ``OVERFLOW`` read zero up to the fourth ``hclk`` edge after the first edge with ``hresetn`` low, and then show the count, cleared or not. A write to ``OVERFLOW_COUNT`` in the first cycles after the release, while the cut clear could still be taken, is held and served as described in Clearing the overflow count. Without a cut clear, the first read returns the count as before the reset.

Throughput
----------

The input queue takes one transfer a cycle and holds four. The merge lanes take
one quad every two cycles, so a sustained stream is accepted at one quad every
two cycles. A quad is accepted and its merged state written within eight
cycles when nothing competes.

A resolved tile flush with no quads sends a beat every 4/R cycles on average,
so 256 cycles at R = 4 and 512 at R = 2. A single-sample flush takes 256
cycles. A compressed flush sends 3 to 5 beats a quad. A quad whose extended
pixels share one extension macro, or meet a lane access, adds one cycle for
each extra entry read, and at R = 2 each quad with an extended pixel adds up to
one more cycle.

The benchmark figures are measured by the testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``quad_interval``
     - (cycle of the last acceptance - cycle of the first) / (quads - 1), over 1,024 quads sent back to back with no flush pending: four passes over the tile, each in raster order, with the shading mix below
   * - ``flush_cycles``
     - cycles from the first to the last beat of a resolved tile flush with no quads, plus one, with ``out_ready`` held at 1
   * - ``resolve_lanes``
     - ``CONFIG.RESOLVE_LANES``

The shading mix of ``quad_interval`` stands for a scene of triangles over a
cleared tile. Each pixel position has two colors. In each pass a pixel is fully
covered by one of them with probability 3/4, and otherwise covered by one of
them with a random mask that is neither empty nor full. Pixels that end up with
three colors still occur, at edges where the clear color survives.

Two pixels of one quad that both need an extension access in one slot share the
two extension macros, and when more of them meet on one macro the lanes hold
for two cycles. A stream in which most pixels keep three or four colors is
therefore slower than one quad every two cycles. The testbench's same-pixel
and concurrent-flush runs print their own intervals for the record.
