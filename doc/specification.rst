Specification
=============

Afton-TBU is the 4x MSAA tile buffer of one shader core. It holds one tile of
32 x 32 pixels, merges the shaded quads that the core sends into it, and writes
each finished tile to memory, resolved to one color a pixel, as single samples,
or as its compressed samples. The GPU carries one block for each shader core.
The block is hardened flat in ASAP7 and runs on gclk at 1.1 GHz (909 ps), with
an AHB-Lite slave on hclk (400 MHz) for its control registers. The resolve
arithmetic, the extension allocator and the extension memories are powered from
a switched rail, VDD_MSAA, which the PMIC turns off while the GPU renders
without MSAA.

The ports, the registers, the merge rule and the output formats are defined on
the Interface page. This page describes how the block implements them, and
derives its floorplan and budgets.

Data flow
---------

Quads enter at the west edge into a four-entry input queue. Each quad is split
into its four pixels, one for each bank, and four merge lanes work on them in
lockstep. A lane reads the stored state of its pixel from the bank macros,
merges the new color and coverage into it, and writes the result back. After
the tile ends, the flush sequencer reads the tile back in quad order. With MSAA
on, the data goes through the resolve lanes or the compressed stream in the
switched domain. With MSAA off, a bypass in the always-on domain carries it.
The write-out sends the beats from the east edge.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 10 40

   * - Unit
     - Module
     - Domain
     - Job
   * - Input stage
     - ``tbu_input``
     - VDD
     - Four-entry input queue, split of each quad into lanes, tile-end order
   * - Merge lane (one a bank)
     - ``tbu_merge_lane``
     - VDD
     - Read-modify-write of one pixel a quad, color match, sample indices, spill to the extension, same-pixel forwarding
   * - Pixel valid map (one a bank)
     - ``tbu_valid_map``
     - VDD
     - One written-in-this-tile bit for each of the bank's 256 pixels
   * - Merge control
     - ``tbu_merge_control``
     - VDD
     - Read and write slots, stage moves and holds, bank requests one cycle ahead, forwarding selects, extension read picks, overflow count and its clear
   * - Bank arbiter (one a bank)
     - ``tbu_bank_arbiter``
     - VDD
     - Address and enables of the bank's two macros from the registered requests
   * - Flush sequencer
     - ``tbu_flush``
     - VDD
     - Quad order of the flush, flushed-row scoreboard, staging of 332 bits a quad
   * - Write-out
     - ``tbu_writeout``
     - VDD
     - Choice between the region's beat and the MSAA-off bypass, beat address, two output slots at the pins
   * - Registers
     - ``tbu_registers``, ``tbu_apply_sync``
     - VDD
     - AHB-Lite slave and register file on hclk, apply handshake, status copies, sending half of the count clear
   * - Power sequencer and clamps
     - ``tbu_power_sequencer``, ``tbu_clamp``
     - VDD
     - Clamp enable, domain reset, domain clock enable, power request
   * - Extension allocator
     - ``tbu_extension_allocator``
     - VDD_MSAA
     - Free map of the 256 extension entries, free-entry queues
   * - Extension port
     - ``tbu_extension_port``
     - VDD_MSAA
     - Extension write picks and the order of lane, flush and read-ahead accesses on the two extension macros
   * - Resolve lane (R of them)
     - ``tbu_resolve_lane``
     - VDD_MSAA
     - Average of one pixel's four samples a cycle
   * - Compressed stream
     - ``tbu_compress``
     - VDD_MSAA
     - The stream of flushed quads into the resolve lanes, or their stored words in beat order, with the extension reads of the flush

Everything on VDD_MSAA, and nothing else, is inside instance ``u_msaa`` of
module ``tbu_msaa``. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``tbu_sram_256x64``, ``tbu_sram_256x32``,
``tbu_sram_128x64``, ``tbu_clock_gate``, ``tbu_sync`` and ``tbu_reset_sync``.

The number of resolve lanes R (parameter ``RESOLVE_LANES``) is the sizing
parameter. It is planned at 4 and is set between 2 and 4 after the first
synthesis, to the value whose placed cell count comes nearest 48,000.
``CONFIG.RESOLVE_LANES`` reports the value. R = 3 is not usable (see Flush,
Staging and write-out).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 10 28

   * - Instances
     - Macro
     - Size (um)
     - Domain
     - Contents
   * - ``u_color_ram0`` to ``u_color_ram3``
     - fakeram_256x64
     - 16.72 x 42.0
     - VDD
     - Colors 0 and 1 of the bank's 256 pixels
   * - ``u_meta_ram0`` to ``u_meta_ram3``
     - fakeram7_256x32
     - 8.36 x 42.0
     - VDD
     - Four 2-bit sample indices, the color count (0 to 4) and an 8-bit extension pointer
   * - ``u_msaa.u_extension_ram0`` and ``u_msaa.u_extension_ram1``
     - fakeram7_128x64
     - 16.72 x 21.6
     - VDD_MSAA
     - Colors 2 and 3 of 128 extension entries each

Bank b holds pixel b of every quad at the quad address. The color and meta
macros of a bank share their address and enables. Each macro has a single
port, so a cycle is either a read or a write. Read data is valid only in the
cycle after a read and is unknown at every other time, so every consumer
captures it in that one cycle. The contents are unknown at
power-up, and those of the extension macros again whenever VDD_MSAA returns.

The kit's simulation models of fakeram_256x64 and fakeram7_256x32 OR each
write into the old word, and fakeram7_128x64 has only an empty stub. The
project uses its own models of all three sizes in every simulation. They write
the new word alone, start with unknown contents, and give read data only in the
cycle after a read, with X after an idle or a write cycle. A write with X on
``ce_in`` or ``we_in``, and the other not 0, makes the addressed word X. When
Yosys reads a model, the X after an idle or a write cycle becomes any value,
and the array is read in every cycle. The data in the cycle after a read is the
same in both readings.

``scripts/test_memory.sh`` runs a memory test in Icarus against the three
models, which must pass. It also runs the kit's fakeram_256x64 model, read at
run time from the flow's platform with its specify block removed, which must
fail on the plain-write check.

Merge pipeline
--------------

Cycles alternate between read slots and write slots, on a phase bit in
``tbu_merge_control``. A lane reads its bank for a new quad in a read slot and
writes an older quad's merged state in a write slot, so each lane takes one
quad every two cycles. The four lanes move in lockstep. The phase bit toggles
only while the merge clock runs, which does no harm because nothing outside the
merge clock uses it.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - Stage
     - Cycle
     - Slot
     - Work
   * - I0
     - c-2
     -
     - Quad at the head of the input queue, next to the west pins. Valid bits and flushed-row check looked up. In a write slot with I1 empty the quad moves straight to M1
   * - I1
     - c-1
     - write
     - Quad, valid bits and row check registered at the lanes. The quad moves to M1 only at the end of a write slot
   * - M1
     - c
     - read
     - Bank read for each pixel whose valid bit is set, with address and enable at both bank macros in this cycle. Valid bits set at the end of the cycle
   * - M2
     - c+1
     - write
     - Macro data captured
   * - M3
     - c+2
     - read
     - Extension read when the stored color count is above 2, the mask is partial and no older quad supplies colors 2 and 3
   * - M4
     - c+3
     - write
     - First half of the merge: color match against up to four stored colors
   * - M5
     - c+4
     - read
     - Second half of the merge: sample indices, spill or free, entry grant or hold
   * - M6
     - c+5
     - write
     - Color, meta and, on a spill, extension writes at the granted pointer. Overflow counted at the end of the cycle

M1 and M2 share one register set in each lane, and M3 and M4 another. The
write comes five cycles after the read, an odd number, so a bank's reads and
writes never fall in the same slot.

A quad that stands at I0 in a read slot moves to I1 in the following write
slot and takes M1 from there. A quad that stands at I0 in a write slot while I1
is empty skips I1 and takes M1 in the next read slot. Without the skip it would
reach I1 in a read slot and wait there a cycle. The phase bit never moves, so
reads and writes keep their slots and forwarding keeps its spacing of two
cycles. When I1 holds a quad, the head quad moves to I1 behind it as before.

Count the edge that accepts a quad as edge 0, and cycle k as the cycle that
ends with edge k. With nothing competing for the bank or extension slots, the
quad's M6 write is then in cycle 8 when it stands at I0 in a read slot, and in
cycle 7 when it skips I1. A quad waits longer only behind another request for
the same bank or extension slot (an older quad, a flush read on its turn or a
hold), or for the scoreboard, its configuration set or the switched domain.

.. list-table::
   :header-rows: 1

   * - Quad at I0 in
     - I0
     - I1
     - M1 read
     - M6 write
   * - read slot
     - cycle 1
     - cycle 2
     - cycle 3
     - cycle 8
   * - write slot, I1 empty
     - cycle 1
     - skipped
     - cycle 2
     - cycle 7

Bank requests
~~~~~~~~~~~~~

The merge control resolves every conflict one cycle ahead and hands each bank
arbiter registered one-hot requests (merge read, merge write, flush read). The
arbiter only selects the address and the enables, two or three gate levels
after the request flops, so the grant reaches the macro pins within the cycle.

The decision to move the quad in I1 to M1 starts from registers only. They are
the quad's valid bits and row check, registered at I0, the stage valid bits,
and the flush's want, turn and registered valid bits of its next address.

A quad that skips I1 is decided from the I0 registers in the cycle in which it
stands at the head. The input queue keeps, beside the head address, its row
and column decoded one-hot and the pixels that the quad covers, all loaded
before the pop selects the next head, so none of them passes the queue's read
multiplexer. The valid bits are looked up through the one-hot row and column
(an AND-OR of 16 by 16), masked by a flush clear landing in the same cycle,
and decide both the skip and its bank reads. Each arbiter takes the skip's read
in a request flop of its own and ORs it with the other merge read after the
flops, so the lookup meets no multiplexer on its way to the request. The row
check at I0 compares the head address with ``flushed_rows``.

A pixel whose valid bit is clear is not read, and with MSAA off no merge reads
a bank, because the new color replaces the pixel's state.

Holds
~~~~~

A quad that cannot move on at the end of M2 or M4 steps back and repeats its
read slot. From M2 it returns to M1 and reads the bank again. From M4 it
returns to M3 and keeps its state, taking in any result forwarded in the
meantime. A quad in M5 waits in place, and one in M6 stays for another cadence
while it still has extension writes to make. Each hold costs one cadence of two
cycles. Three things cause a hold:

* two lanes in M3 that read one extension macro (see Extension slots),
* two lanes in M6 that write one extension macro, where the quad stays in M6
  and holds the quad in M5,
* an allocator whose two free-entry queues together hold fewer entries than
  the quad in M5 is granted. This is only the refill lag, never a true lack of
  entries.


Same-pixel forwarding
~~~~~~~~~~~~~~~~~~~~~

Two quads on one lane are at least two cycles apart, so quads k+1 and k+2 read
the bank before quad k writes it. In every write slot the quad in M6 forwards
its new state to the quad in M2, into the captured macro data, and to the quad
in M4, into the state that M5 uses (or back into the M3 state if that quad
steps back). Only pixels that the M6 quad touched are forwarded, with the
extension pointer that the allocator granted at M5. A younger quad thus
receives the result of each older quad in order, and the newest one is applied
last. The table shows the cycles when four quads in a row go to one pixel.

.. list-table::
   :header-rows: 1

   * - Quad
     - I1
     - M1 read
     - M6 write
     - Older state
   * - k
     - c-1
     - c
     - c+5
     - the bank, or the clear color
   * - k+1
     - c+1
     - c+2
     - c+7
     - k, forwarded into M4 at c+5
   * - k+2
     - c+3
     - c+4
     - c+9
     - k into M2 at c+5, then k+1 into M4 at c+7
   * - k+3
     - c+5
     - c+6
     - c+11
     - the bank after k's write, then k+1 into M2 at c+7 and k+2 into M4 at c+9

The loop from one quad's merge result to the next quad's merge spans two
cycles, the lane's cadence, so it needs no further pipelining.

A forwarded state carries a flag that tells whether colors 2 and 3 are in it.
They are absent when the older quad skipped its extension read, which it does
only when its color matched color 0 or 1 and colors 2 and 3 are unchanged. A
younger quad that already holds colors 2 and 3, from a read in this or an
earlier read slot or from an earlier forward, then keeps its own copy.

Valid bit
~~~~~~~~~

A pixel whose valid bit is clear has the clear-color state of the tile and is
not read. A quad touches a pixel when its mask for the pixel is non-zero with
MSAA on, or has bit 0 set with MSAA off. The bit of each touched pixel is set
when the quad takes its M1 slot, not by the quad's write. The set is registered
and reaches the map at the end of M1. The flush clears the bits of an address
on all four banks at the end of its read cycle, one cycle after it scheduled
the read. Both wide map updates therefore start from registers.

A quad looks up its bits at I0, in the cycle in which it moves on, from the
one-hot row and column that the input queue keeps for its head address. Bits
that the quad in M1 or a quad leaving I1 is about to set are ORed in, a flush
clear landing in that cycle is applied, and the result is registered into I1.
A quad that skips I1 uses the bits at once for its M1 reads. Sets reach the map
only at the end of a read slot, so in the write slot in which a quad skips,
only the clear must be applied. While the quad waits in I1, a clear of its
address clears its bits as it lands. A set and a clear never meet on one
address, because merges touch only rows that the flush has passed, and a tile
end waits for an empty pipeline.

The write would be too late for quad k+3 in the table above. That quad looks up
the bit in cycle c+4, before quad k's write, and its forwarding covers only
quads k+1 and k+2. With a bit set by the write, quad k+3 would find it clear,
skip its read, start from the clear color and erase the samples of quad k. Set
at M1, the bit is seen by every later quad, and quad k+3 reads the bank in
cycle c+6, after quad k's write.

Stored words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Word
   * - Color
     - ``{c[1], c[0]}``
   * - Meta
     - ``{13'b0, pointer[7:0], n[2:0], s[3], s[2], s[1], s[0]}``
   * - Extension
     - ``{c[3], c[2]}``

Colors at or beyond n are stored as zero, so ``c[1]`` is 0 when n is 1, and a
new extension entry is written as ``{32'b0, C}``.

Extension entries
-----------------

A pixel with three or four colors keeps colors 2 and 3 in an extension entry.
Bit 7 of the pointer selects the macro (``u_extension_ram0`` or
``u_extension_ram1``) and bits 6:0 the address. The allocator keeps an exact
free map of all 256 entries. An entry is taken when a merge makes the color
count grow from 2 to 3. It is returned when a merge brings the pixel back to
one color, and during the flush when ``tbu_compress`` captures the entry's
data. With no free entry the pixel overflows as the merge rule on the Interface
page states, and the quad is counted one cycle after it commits at M5. The lane
does not stall. With MSAA off no entry is used.

Allocation
~~~~~~~~~~

Within one quad, entries go to the pixels that need one in pixel order (0 to
3), from the entries that were free before the quad. An entry that the same
quad frees serves only later quads. A quad that finds F free entries therefore
gives entries to the first F pixels that grow to three colors, and the others
overflow. While no earlier tile is flushing, the outcome is exact.

Each macro has a free-entry queue four deep, refilled with the lowest free
entry of that macro, one a cycle. The first pixel of a quad to get an entry
takes the macro on which fewer of the quad's kept entries lie (macro 0 on a
tie), and later grants in the quad alternate. A macro whose queue is empty is
replaced by the other.

The grant and the hold at M5 are decoded from registers only. The quad is held
exactly when it is entitled to more entries than the two queues hold together,
since one queue stands in for the other. The granted pointers are registered at
the commit and held while the quad is in M6, where the lane and the extension
port take them. In the lane the grant only chooses between two finished
results, and without it the pixel overflows and makes no extension write.

The queues, the free map and the free count are updated in the cycle after the
commit. The next quad reaches M5 two cycles after a commit at the earliest, so
the outcome stays exact. A flush free also reaches the map a cycle late, which
matters only while a tile is flushing, where the Interface page leaves the
outcome free.

Extension slots
~~~~~~~~~~~~~~~

The extension macros are allotted by stage, not by lane. Lane reads (M3) use
read slots and lane writes (M6) use write slots, and each macro serves one
access a cycle. On each macro a lane goes first, then a read for the quad in
the stream or the staged quad, then a read ahead for the next staged quad (see
Extension reads of the flush). Among lanes the lowest wins, and among flushed
pixels the lowest pixel.

At M3 the merge control picks one lane for each macro from the lanes whose
captured state has more than two colors but lacks colors 2 and 3, whose mask is
partial, and for which no older quad in M5 or M6 will forward colors 2 and 3.
The address compares with M5 and M6 are registered a cycle ahead, so the pick
starts from registers, and the extension port is told which macros a lane takes
ahead of the pick. A lane whose new color equals color 0 or 1 never uses colors
2 and 3, but it still takes part, so that the pick does not wait for the color
compare. It does not retry when it loses, unless its older quad forwards a
state without colors 2 and 3. Any other lane that loses retries in the next
read slot, and the quad holds.

At M6 ``u_msaa`` lets the lowest lane on each macro write, at the allocator's
pointer for a new entry, and reports the other lanes as blocked. They write in
the next write slot. The report passes the clamps, so while the domain is off
no lane is blocked.

Each hold costs one cadence, so while many pixels hold three or four colors the
lanes take fewer than one quad every two cycles, as the Interface page states
under Throughput.

Flush
-----

``frag_tile_end`` closes the tile. The flush then schedules quad addresses 0 to
255 in order. For each address it reads every bank whose pixel is written, all
at the same address, and sends the tile's clear color for the others. An
unwritten pixel becomes n = 1, every ``s[i]`` = 0, pointer 0, ``c[1]`` = 0 and
``c[0]`` = the clear color. A quad with no written pixel needs no bank and
passes in any cycle. Pixels with three or four colors also read their
extension entry, which is freed once the stream has captured its data.

The flush keeps the valid bits of the address that it schedules next in a
register, looked up at the following address as it schedules a read, and at
address 0 while idle. Those bits cannot change in the meantime, because the
pipeline is empty when a flush starts and the next tile touches only rows that
the flush has finished scheduling.

Bank arbitration
~~~~~~~~~~~~~~~~

A merge write has first choice. In a read slot, while deciding the write slot
that follows, the merge control lets the flush read only if none of the banks
it needs is written by the quad in M5. That test does not wait for a possible
allocator hold, so the flush may give up a write slot that the merge then does
not use.

In a read slot, when the banks of a flush read and of a merge read overlap, one
``flush_turn`` bit for the whole block decides. It toggles on every such
conflict, so the two strictly alternate and both advance. A repeated read, from
a quad stepping back out of M2, always goes before the flush and leaves the bit
as it is.

For a quad that would skip I1, the flush is tested against every pixel that
the quad touches, because the quad's valid bits arrive too late for the
flush's decision. On the merge's turn the flush then gives way even where the
quad's pixel is not written, and the bit toggles. On the flush's turn the quad
loses only where its pixel is written, and then moves to I1 instead.

With no quads the flush schedules one quad address every cycle. A pixel's first
merge in a tile needs no read, and the flush reads only written pixels. A tile
that writes each pixel once therefore costs each bank two accesses a pixel, the
merge write and the flush read, and the lanes can keep one quad every two
cycles while the previous tile flushes. Every repeated pixel adds a merge read,
which the flush shares.

Flushed-row scoreboard
~~~~~~~~~~~~~~~~~~~~~~

A quad row is 16 quad addresses. While a tile is flushing, a quad of the next
tile may use its bank only after the flush has scheduled the quad's row. The
scoreboard is a counter ``flushed_rows`` from 0 to 16, and a quad on row r may
move to M1, from I1 or by skipping it, once ``flushed_rows`` is greater than r.
The counter resets to 16, is set to 0 when a tile end is taken, and becomes
r + 1 when the last quad of row r is scheduled. The compare is registered into
I1 and made again every cycle while the quad waits, so a quad that waits for
its row goes one cycle after ``flushed_rows`` passes it. A quad that waits holds the quads
behind it in the input queue.

A tile end waits at the head of the input queue until three things hold:

* the flush of the previous tile has read its last row, which is two cycles
  after its last read was scheduled, when that read has been captured,
* every merge stage from I1 to M6 is empty, pending extension writes included,
* the flush clock runs, which the tile end at the head requests.

At most one tile is therefore flushing at a time. Since the tile's last quad has
already been written when its tile end is taken, the tile's flush starts at
once. Waiting for the merge stages to drain costs a few cycles at each tile
change.

``out_ready`` low stalls the flush and, through the scoreboard, the next tile's
quads on rows that are not yet read.

Staging and write-out
~~~~~~~~~~~~~~~~~~~~~

A flushed pixel carries 83 bits (pointer, n, sample indices, ``c[1]`` and
``c[0]``), and a quad 332 bits, since the 13 zero bits of the meta word are
dropped. The data is captured in a four-entry queue next to the banks in the
cycle after the read, and registered again at the edge of the switched region.
The flush schedules a read only when it holds a free entry of that queue. Four
credits sustain one quad a cycle.

With MSAA on, quads go to the stream in ``u_msaa``, which feeds the resolve
lanes or sends the compressed beats. With MSAA off they take the bypass in the
VDD domain, which sends ``c[0]`` of each pixel as a beat of kind 1. A quad
takes the bypass only when ``u_msaa`` holds no quad or beat, so that the tile
order is kept. The beat layouts of all three formats are given on the Interface
page (Write-out).

The write-out holds two beat slots at the east pins, on the ungated gclk. The
port shows the head slot through a 2:1 multiplexer, and a new beat goes to the
other slot or to an empty one. ``out_ready`` moves only the slot flags, the
head and the ready to the sources, and a beat stays unchanged until it is
taken. The head is kept in five copies that toggle together, one for each data
word and one for the other outputs, to keep the clock-to-output path short. The
kind and last registers are reset, so ``out_kind`` and ``out_last`` are known
before the first beat.

The ready to ``u_msaa`` and the bypass is registered. It is 1 when fewer than
two beats will be held after the cycle, which sustains one beat a cycle while
``out_ready`` is 1. Each data word chooses between the region and the bypass by
its own clamped copy of the region's beat valid (``u_clamp_select``). The
address of a beat is the tile's base plus 16 bytes for each beat, and the base
comes from a two-entry queue that is filled at each tile end.

.. list-table::
   :header-rows: 1

   * - Format
     - Beats a quad
     - Tile flush with no quads
   * - Resolved, R = 4
     - 1, one quad a cycle
     - 256 cycles
   * - Resolved, R = 2 or 3
     - 1, in two steps
     - 512 cycles (``flush_cycles`` reads 512 at R = 2)
   * - Single sample (MSAA off)
     - 1
     - 256 cycles
   * - Compressed
     - 3 to 5
     - 768 to 1,280 cycles

At R = 3 the lanes take three pixels and then one, so a quad takes two steps as
at R = 2. Lanes that take pixels across quad boundaries are not built, so R = 3
misses the flush target and only R = 2 and R = 4 are usable. A resolved quad
whose entries were all read ahead still takes one cycle. A flushed quad whose
extended pixels share one macro, or meet a lane access, costs one more cycle
for each extra entry read.

Extension reads of the flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream (``tbu_compress``) takes one flushed quad at a time from the staging
register and feeds the resolve lanes or the compressed beats. A resolved quad
needs colors 2 and 3 in its first cycle there, so ``u_msaa`` reads its entries
ahead as it enters the staging register, and while it waits there, on any macro
that neither a lane nor the stream uses. That data is kept only if the quad is
taken in the cycle in which it arrives, and is read again otherwise. Entries
still missing when the quad is taken are read then, and the quad waits a cycle
for them. At R = 2 a quad waits while the quad ahead takes its second step, so
its data can be read twice, which can add a cycle. A compressed quad reads its
entries after it is taken and sends colors 0, colors 1 and meta meanwhile.

The extension macros' outputs go only to a register in the stream. An entry is
freed when its data is captured there, so a read whose data is dropped frees
nothing.

Tiles lost at a power fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A power fault resets the domain, so the allocator returns with every entry
free, while the meta words of a tile that was merging still hold extension
pointers and color counts above 2. Flushed through the domain after power
returns, such a tile would free its entries a second time. The block therefore
marks tiles lost on the edge of the fault and keeps them away from the domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tile at the fault
     - Outcome
   * - MSAA on, merging (at least one quad loaded)
     - ``set_lost`` is set on the head set in ``tbu_apply_sync``. The tile's remaining quads merge with the clamps closed, and the mark travels with the set to the flush at its tile end
   * - MSAA on, flushing
     - ``flush_lost``, and the lost bit of each queued and staged quad, is set in ``tbu_flush``
   * - MSAA on, queued but not started
     - Not marked. It holds no entry and waits for ON as before
   * - MSAA off
     - Never marked

A quad of a lost tile, and any MSAA quad that reaches the staging register
while the clamps are closed, takes the bypass as one beat of kind 0 carrying
``c[0]`` of each pixel. The flush and the tile order therefore never hang, but
the data is not defined by the merge rule, and a compressed tile sent this way
has one beat a quad. A lost tile reads no extension entry ahead and frees no
entry. An MSAA quad still merging when the clamps close reads no hold, no
grant and no blocked write through them, so its pixels that need an entry
overflow and the quad finishes rather than hold the lanes.

Quads already inside ``u_msaa`` at the fault are dropped with its reset. The
flush keeps a flag ``last_inside``, set when it hands the tile's last quad to
the domain and cleared when the write-out takes the domain's beat with
``out_last``. If the flag is set at the fault, the flush sends one bypass beat
with ``out_last`` (``closing``) before any later quad, so that the base queue
pops and the beat count restarts at the next tile.

The sequencer starts a power-up from OFF only when ``lost_tiles`` is 0, that
is when no lost set is at the head of the queue and the flush holds no lost
quad or closing beat. A lost tile that is still merging must therefore be
closed by its tile end before the domain comes back on.

Configuration sets
------------------

The mode, output format, base and clear color belong to a tile. Software writes
them and then ``CONTROL.APPLY``, as the Interface page describes. The set
crosses to gclk in ``tbu_apply_sync`` by a four-phase handshake.

On hclk, an ``APPLY`` copies ``MODE``, ``BASE`` and ``CLEAR`` into
``held_set`` at the edge that ends its data phase and raises ``request``. A
write to ``MODE`` just before the ``APPLY`` is therefore in the set and one
just after is not. ``request`` falls when the synchronized acknowledge is seen.
On gclk the set is pushed into the queue when the synchronized request is high,
the acknowledge is low and fewer than two sets are queued. The core then raises
its acknowledge and drops it once it sees the request low. With two sets queued
the acknowledge waits until a tile end frees a slot. ``held_set`` changes only
on an ``APPLY``, which needs the handshake idle, so the core never samples it
while it changes.

``CONTROL.APPLY_BUSY`` is the OR of ``request``, the synchronized acknowledge
and the core's synchronized request brought back to hclk. It therefore stays 1
until the whole handshake is idle again, a few hclk cycles after the set has
joined the queue. An ``APPLY`` written while it is 1 is ignored.

The queue has a head and a tail entry. A tile takes the set at the head. The
input stage lets the first transfer of a tile (a quad or a tile end) pass only
when a set is queued and, for a set with MSAA on, when the power state is ON.
When the tile end is taken, the head set leaves the queue and travels with the
tile to the flush and the write-out, so a closed tile is written with its own
mode, format, base and clear color while the next tile merges with its own. A
push and a pop never fall in the same cycle while two sets are queued.

The handshake assumes that gclk is faster than hclk, so that the core sees a
request that is high or low for a single hclk cycle.

Registers
---------

The AHB-Lite slave in ``tbu_registers`` takes an address phase when ``hsel``,
``hready`` and ``htrans[1]`` are 1 and ``haddr[11:5]`` is zero, so offsets
0x020 to 0xFFF read zero and ignore writes, with no aliasing. ``haddr[1:0]``,
``hsize``, ``hburst``, ``hprot`` and ``htrans[0]`` are ignored. Write data is
taken at the edge that ends the data phase. ``hready`` is not checked in the
data phase, because the slave inserts no wait states. ``hrdata`` is driven from
the registered address phase through the read multiplexer and is zero outside a
read data phase. A read right after a write to the same register returns the
new value. ``hreadyout`` is always 1 and ``hresp`` always 0.

Status crossings
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Field
     - Crossing
     - Latest hclk edge at which a read sees it
   * - ``GOOD``, ``POWER_FAULT``
     - Synchronizer
     - k+1
   * - ``OVERFLOW_COUNT``
     - 16-bit Gray code through a synchronizer, converted to binary in the read path
     - k+1
   * - ``OVERFLOW``
     - OR of the synchronized Gray bits
     - k+1
   * - ``POWER_STATE``, ``SETS_QUEUED``
     - Synchronizer, then a copy register that loads only a value seen at two successive edges
     - k+3

Edge k is the hclk edge at which the first synchronizer stage takes the new
value, which is the first or the second edge after the change. From the gclk
edge that changes a value, a single bit therefore shows within three hclk
cycles and ``POWER_STATE`` or ``SETS_QUEUED`` within five. A mixed code of the
multi-bit fields is never read. The Gray count is safe because it changes at
most once every two gclk cycles (1,818 ps), while the crossing is bounded to
909 ps, so at most one bit is in flight at a sample. A clear and ``grst_n``
are the exceptions, since each sets many bits to zero on one edge, and the read
path hides the count while the zero crosses (see Overflow count clear).

The overflow count is kept only in Gray code, in 16 flops on gclk. It counts
a quad with at least one overflowed pixel one cycle after the quad commits at
M5, which keeps the allocator's grant off the counter's path. It saturates at
0xFFFF and is cleared by ``grst_n`` and by a write to ``OVERFLOW_COUNT``.

The status synchronizers and copies are not reset by ``hresetn``, so the first
read after an ``hresetn`` is correct. After power-on they are unknown for about
four hclk cycles, until the core has been reset and the values have crossed.

Overflow count clear
~~~~~~~~~~~~~~~~~~~~

A write of any value to ``OVERFLOW_COUNT`` clears the count, as the Interface
page describes (Clearing the overflow count). The clear crosses by a
four-phase level handshake, built like the apply handshake. The request is a
register on hclk in ``tbu_registers``. A two-flop synchronizer takes it into
gclk beside the count in ``tbu_merge_control``, and the acknowledge and the
synchronized request return to hclk through two more.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Register
     - Clock
     - Reset
     - Function
   * - ``u_registers.overflow_clear_request``
     - hclk
     - ``hresetn``, 0
     - Raised when a write finds the handshake idle, lowered when the synchronized acknowledge is 1
   * - ``u_registers.overflow_clear_pending``
     - hclk
     - ``hresetn``, 0
     - Set by a write while the handshake is busy, cleared when it raises the request
   * - ``u_registers.overflow_clear_settle[3:0]``
     - hclk
     - none
     - Shift register that holds the count hidden and the handshake busy after the request falls, for one cycle after a normal fall and four after a cut by ``hresetn``
   * - ``u_registers.u_overflow_clear_acknowledge_sync``, ``u_overflow_clear_echo_sync``
     - hclk
     - none
     - Synchronizers of the acknowledge and of the core's synchronized request (the echo)
   * - ``u_merge_control.u_overflow_clear_request_sync``
     - gclk, ungated
     - none
     - Synchronizer of the request
   * - ``u_merge_control.overflow_clear_acknowledge``
     - ``merge_clock``
     - ``grst_n``, 0
     - Takes the synchronized request under the count's enable
   * - ``merge_gate_enable[3:0]``
     - gclk
     - ``grst_n``, 1
     - Enables of the four merge gates, which take the clear term beside the merge term (see Clocks)

The handshake is busy while the request, the synchronized acknowledge, the echo
or the settle register is 1. A write to ``OVERFLOW_COUNT`` while it is idle
raises the request at the edge that ends the data phase. A write while it is
busy sets the pending bit, which raises the request at the first edge at which
the handshake is idle, so every write is served by one clear that starts after
it. On gclk the clear term is 1 while the synchronized request and the
acknowledge differ. With the request at 1 and the acknowledge at 0, the count
is set to zero and the acknowledge rises on the same edge. A quad that would be
counted at that edge is not counted. With the request at 0 and the acknowledge
at 1, the acknowledge falls and the count is unchanged.

The count runs on ``merge_clock[2]``, which ``u_gate_merge2`` stops while the
lanes are idle. Synthesis gives the count no fine clock gate of its own,
because its reset overrides its enable, so the count keeps its enable as a
multiplexer at each flop and has an edge only while ``u_gate_merge2`` is open.
With the lanes idle, and so at a saturated count with no quads, it has none.
For this reason the request synchronizer runs on the ungated gclk, as the
other crossings do, and the clear term joins the enable of every gate above
the count. It is part of the count's own enable, and it opens the merge gates
one cycle after it rises, through ``merge_gate_enable``. It stays out of
``merge_clock_enable`` in ``tbu_input``, which also feeds the domain clock
enable and keeps its release 1.0 terms. The acknowledge takes
the synchronized request whenever the count's enable is 1, so it changes on the
count's edge. The core clears at most four gclk edges after the request reaches
the first stage: two synchronizer stages, the gate enable, and the clearing
edge.

Zero window
^^^^^^^^^^^

A clear can change all 16 Gray bits on one edge, so ``u_overflow_sync`` can
take a mix of the old and the cleared code. The read path therefore returns
zero in ``OVERFLOW_COUNT`` and ``STATUS.OVERFLOW`` while the request, the
pending bit or the settle register is 1. The window is sized as follows, with
every crossing bounded to 909 ps and a first stage that may resolve one edge
late.

#. The request leaves its register at hclk edge w, which ends the write's data
   phase. The core clears between 1.8 ns and 5.5 ns later (909 ps of path, one
   gclk cycle to the first sampling edge, one more for a late first stage, and
   the four edges above).
#. The acknowledge rises with the cleared count. The first stage takes it at
   edge h1, one of w+1 to w+4, and it is synchronized at h1+1. The request falls
   at h1+2, and the settle register hides the count for one more cycle.
#. The count's bits reach the first stage within 909 ps of the clear, so the
   sample at h1+1, 2,500 ps after h1, is clean. From h1+2 on, both stages hold
   samples taken at h1+1 or later, and the count is shown from h1+3. That leaves
   one hclk cycle of margin, and the window lasts four to seven hclk cycles.
#. After the fall, the acknowledge falls within 5.5 ns and its synchronized
   value within five hclk cycles, so a held write raises its request at most six
   cycles after the fall, and its window closes at most 20 hclk cycles after the
   first write.

The timing above is derived at the gclk period of 909 ps, and only the cut
by ``hresetn`` depends on it. There the last clear can land 909 ps plus three
gclk periods after the cut, and its count reaches the first stage 909 ps later.
The count is shown once the fourth hclk edge after the cut has passed, so the settle time
keeps one hclk cycle of margin for gclk periods up to 1,060 ps (943 MHz) and
holds without margin up to 1,894 ps (528 MHz). At a slower gclk, a read just
after a cut clear could take a mixed code. The Integration notes give this
range.

Simulation without wire delays cannot show a window that is too short, because
the acknowledge and the count reach hclk on the same edge. A test of the
project's own builds the design with a synchronizer model that takes each
changing bit one cycle late at random.

Clear under resets
^^^^^^^^^^^^^^^^^^

``hresetn`` sets the request and the pending bit to 0 and leaves the
synchronizers and the settle register running. A request raised two or more
hclk edges before the cut is always served, because the core still sees it for
at least two gclk edges after the cut, and by then more than 5.5 ns have passed
since the write. One cut at the first edge after its write may still be served, and may
also be missed. A request cut by ``hresetn`` can still be served until its
synchronized value has fallen, at most 3.6 ns after the cut, and that clear
reaches the first stage of the count synchronizer within another 909 ps. The
cut therefore shifts a 1 into the settle register, which hides the count and
keeps the handshake busy for four hclk cycles. The sample at the second edge
after the cut is clean, and the count is shown once the fourth edge has passed. A late
acknowledge of the cut request, which would otherwise end a new request before
the core has seen it, has passed the synchronizer by the time the settle
register and the echo have fallen. A held write is dropped, and ``hresetn``
never raises the request, so it adds no clear.

``grst_n`` sets the count and the acknowledge to 0 and leaves the handshake
on hclk alone. A request that is 1 during the reset is served at the first gclk
edge after the core leaves reset. That edge always reaches the count, because
``merge_gate_enable`` resets to 1, and no quad can
be counted at it, because ``overflow_seen`` is also reset. A clear in flight at
``grst_n`` is therefore completed, and so is a write made while ``grst_n`` is
low. If the core had already served the request before the reset, it serves it
once more at that first edge, on the zeroed count, so the repeat changes
nothing. A read returns zero while the request is 1.

In a four-state simulation, hold ``hresetn`` low for at least five hclk edges,
and release ``grst_n`` only after hclk has had an edge with ``hresetn`` low.
Until then the settle register, the request and with it the enables of the
merge gates are unknown. In silicon this can at most add a clear of a
count that is already zero.

Count across ``grst_n``
^^^^^^^^^^^^^^^^^^^^^^^

The reset of the count changes many Gray bits on one gclk edge, like a clear,
but hclk learns of it only through the reset itself. The count can change as
early as the first gclk edge after ``grst_n`` falls, and ``grst_n`` and the
count each reach hclk within 909 ps, so the count can reach
``u_overflow_sync`` up to 909 ps before hclk sees the reset. A copy of the
reset that passed a two-flop synchronizer would come one hclk edge too late.
``tbu_registers`` therefore holds a second reset synchronizer,
``u_core_reset_sync``, on hclk. Its output falls at once with ``grst_n`` and
rises after the second hclk edge of the release.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Register
     - Clock
     - Reset
     - Function
   * - ``u_registers.u_core_reset_sync``
     - hclk
     - ``grst_n`` ORed with ``scan_mode``, asynchronous
     - Two DFFASRHQNx1 stages built as ``u_reset_sync``, bypassed by ``scan_mode``. Test mode holds the copy released, so that ``grst_n``, a gclk input for the tester, reaches no hclk flop
   * - ``u_registers.core_reset_settle[2:0]``
     - hclk
     - none
     - Shift register that takes the inverted output of ``u_core_reset_sync`` at bit 0 and hides the count while any bit is 1

Bit 0 takes the reset at the first hclk edge after the synchronizer's output
falls, as every gclk register takes ``core_reset_n`` as a synchronous reset.
The first sample that ``u_overflow_sync`` can take after the change is at an
hclk edge h, and it is read through the second stage from edge h+1 on. If
``grst_n`` reached hclk before h, bit 0 is set at h, or at h+1 if it resolves
late. Otherwise ``grst_n`` arrived less than 909 ps after h, so bit 0 is set
cleanly at h+1. In both cases the read path returns zero before it can show a
mixed code. A read whose data phase ends at or before the second hclk edge
after ``grst_n`` falls shows the old count or zero, and every later read
returns zero until the window below ends.

After the release, the last change of the count lands at most 909 ps plus two
gclk periods after the release, and reaches the first stage 909 ps later. The
synchronizer releases at the second hclk edge r2 or later, so bit 2 clears at
r2+3, and the second stage then holds the sample taken at r2+2, at least
7,500 ps after the release. The window keeps one hclk cycle of margin for gclk
periods up to 1,591 ps and holds for any gclk that is faster than hclk. The
register has no reset, so that ``hresetn`` cannot cut the window short. Under
Verilator the synchronizer releases one edge early, as noted under Core reset,
and the window is one cycle shorter.

Power sequencer
---------------

Power follows ``POWER.REQUEST`` alone, and the mode follows the tile. The
sequencer in ``tbu_power_sequencer`` runs on gclk. Its register ``state`` holds
the ``STATUS.POWER_STATE`` code of the Interface page (Power states) directly,
and codes 5 to 7, which cannot be reached, act as SAFE. It drives the clamp
enables (one register for each clamp group, see Power domains),
``domain_reset_n``, ``domain_clock_enable``, which permits the domain's root
clock gate to open (see Clocks), and the request register ``rail_request``
behind ``msaa_power_request`` (see Power request pin).

Power-up
~~~~~~~~

From OFF, a synchronized ``REQUEST`` of 1 moves the state to UP, raises
``rail_request`` and clears ``POWER_FAULT``, provided that the rail is at rest
and no tile lost at a power fault remains (see Tiles lost at a power fault).
UP takes the synchronized good as soon as it is high. It needs no flag of its
own for good having been low, because the request rises only with good seen
low. The only power-up that can start with good already high uses a request
that ``grst_n`` has kept (see Core reset), when the domain has just been
reset.

.. list-table::
   :header-rows: 1

   * - gclk edge
     - Event
   * - e0
     - In UP with good high, ``domain_clock_enable`` rises
   * - e1
     - The gate's enable register ``msaa_clock_enable`` rises
   * - e2 to e5
     - Four domain clock edges with ``domain_reset_n`` low
   * - e5
     - ``domain_reset_n`` rises, so e6 is the domain's first edge out of reset
   * - e6
     - The clamps open and the state is ON

The sequencer counts the reset edges from ``msaa_clock_enable`` itself, so the
domain gets exactly four edges in reset. The gate stays open through UP.

Power-down
~~~~~~~~~~

ON moves to DOWN when ``REQUEST`` is seen at 0. DOWN returns to ON when
``REQUEST`` is seen at 1, which takes priority, and otherwise moves to SAFE once
no queued, merging or flushing tile has MSAA on. The condition is
``msaa_busy`` low, where ``msaa_busy`` is 1 while a queued set has MSAA on,
while the flushing tile has MSAA on (reading, staged or queued in the flush),
or while ``u_msaa`` holds data. A merging tile is covered by the first term,
because its set stays queued until its tile end is taken. The gate stays
open through DOWN, so the stream drains before the clamps close. On the edge
that enters SAFE the clamps close, the domain reset is asserted and
``domain_clock_enable`` falls. ``msaa_clock_enable`` follows one cycle later,
so the domain gets one more edge, with its reset asserted, before the rail
falls.

SAFE drops ``rail_request`` and holds it low, whatever ``REQUEST`` says, until
the rail is at rest, and then moves to OFF, where a pending request starts the
next power-up. A request that simply followed ``REQUEST`` in SAFE could rise
again before the PMIC had dropped the rail. The PMIC would then keep good high,
and the sequencer would wait in SAFE for good to fall and never leave.

A set with MSAA on that is already queued keeps DOWN waiting, while its tile
waits for ON. Setting ``REQUEST`` again ends the wait.

Loss of power
~~~~~~~~~~~~~

If the synchronized ``msaa_power_good`` is low while ``domain_clock_enable``
is 1 (in ON, in DOWN, or in UP after good was seen), the clamps close, the
domain reset is asserted and the domain clock stops on the same edge.
``POWER_FAULT`` is set and the state becomes SAFE. This takes priority over
every other transition. The condition is also the ``power_lost`` signal that
marks tiles lost (see Tiles lost at a power fault).

After a fault, SAFE also waits for ``REQUEST`` to be seen at 0 before it moves
to OFF. Without that wait a fault with ``REQUEST`` still at 1 would lead
straight through OFF into UP, and the power-up would clear ``POWER_FAULT``
within a few gclk cycles, before software could read it. After a fault you
clear ``REQUEST`` and set it again. ``POWER_FAULT`` stays 1 until that
power-up starts, or until ``grst_n``.

Power request pin
~~~~~~~~~~~~~~~~~

``rail_request`` is a gclk register of the sequencer. It is carried to the pin
by ``u_registers.u_power_request_sync``, a two-flop synchronizer on hclk, so
that the pin leaves an hclk register, and the pin is brought back into gclk by
``u_power_sequencer.u_pin_sync``. Apart from a clear by both resets, the
sequencer changes ``rail_request`` only once the returned pin shows its last
level, so every level reaches the pin and lasts at least one hclk cycle there.
The rail is at rest when ``rail_request``, the returned pin and the
synchronized ``msaa_power_good`` are all 0, which after a fall means that the
PMIC has seen the fall and answered it.

``rail_request`` rises only on the move from OFF to UP, which needs the rail
at rest, and SAFE drops it once the pin shows it high. The pin is therefore 1
in UP, ON and DOWN and falls in SAFE, each one to three hclk cycles after the
sequencer, and it never asks for the rail while the sequencer cannot use it. In
OFF a request waits for the rail at rest and for the last lost tile, with the
pin low. The synchronizers have no reset, and ``hresetn`` alone reaches the pin
only through ``REQUEST``.

``rail_request`` has no reset either, so it keeps its level through
``grst_n`` and a core reset does not switch the rail off. A reset that dropped
it could also cut a rise that has not yet reached the pin. The pin would then
pulse after the sequencer had seen the rail at rest, and the next power-up
would take the good of that pulse while the PMIC switches the rail off, which
is the control model's counterexample for this rule. In OFF, a request
that is still high after the reset moves to UP if ``REQUEST`` is 1, good is
high and no lost tile remains. Otherwise OFF drops it once the pin shows it,
and waits for the rail at rest as after SAFE. A request that good has not
answered is dropped only in this case, when ``grst_n`` falls during a
power-up. A register copy of ``hresetn`` (``fabric_reset_n``) enters gclk
through ``u_fabric_reset_sync``, and only both
resets together, as at power-on, clear ``rail_request`` at once. That also
gives it a known value in a four-state simulation, once the core has had an
edge in reset with the synchronized ``hresetn`` low. If a rise has not yet
reached the pin at that clear, the pin can still show it as a short pulse. The
next request needs a new write of ``REQUEST``, which ``hresetn`` has cleared,
and for gclk periods below 1,250 ps the pulse has come back through
``u_pin_sync`` before that write can take effect.

The pin is the output of ``u_power_request_sync`` ORed with ``scan_mode``.
``rail_request`` is on a scan chain and takes arbitrary values during shift.
Without the OR gate, a shift could drop the request and switch off the rail of
the domain's own scan chains.

Resets
------

Each clock domain can be reset while the other runs. The outcome at the ports
is given on the Interface page (Resets). This section gives the mechanisms.

Core reset
~~~~~~~~~~

``grst_n`` is asserted asynchronously and released through ``tbu_reset_sync``,
two DFFASRHQNx1 cells. The first stage has D at 0 and its set input on
``grst_n``, and the second takes the first stage's output with its reset input
on ``grst_n``. The synchronized reset falls at once and rises after the second
gclk edge of the release. Both stages are kept out of scan replacement, because
ASAP7's scan flop has no reset, and ``scan_mode`` selects ``grst_n`` directly.
``frag_ready`` and ``out_valid`` are gated by the synchronizer output, so they
fall as soon as ``grst_n`` falls and stay low until the gclk logic has left
reset. No port therefore takes a transfer while the logic behind it is in
reset. Every other gclk flop is reset synchronously from the synchronizer
output.

Note that the kit's Verilog model of DFFASRHQNx1 lets both stages change on one
edge under Verilator, so a Verilator run shows the release one edge early.
Icarus with the same models, and the cell's Liberty function, give two edges.

The sequencer restarts in OFF with the clamps closed, the domain in reset, its
clock stopped and ``POWER_FAULT`` clear. ``rail_request`` keeps its level
through the reset, and OFF uses a kept request only while ``REQUEST`` is 1 and
good answers it (see Power request pin). Any other request rises only
with the rail at rest, so a reset in SAFE, or one that drops the request while
good is still high, cannot start a power-up on the good of an earlier
request.

While the core is in reset, its acknowledge follows the synchronized apply
request and nothing is pushed. An ``APPLY`` in flight is therefore acknowledged
and dropped, and ``APPLY_BUSY`` clears even while ``grst_n`` is held low. The
queue is empty after the reset. An ``APPLY`` written after ``grst_n`` rises is
always queued. One written while ``grst_n`` is low is dropped, except in about
the last two gclk cycles of the reset, where it may be queued. A clear of the
overflow count in flight is completed instead (see Overflow count clear).

Fabric reset
~~~~~~~~~~~~

``hresetn`` is released synchronously to hclk, as AMBA requires, and is used
directly as a synchronous reset. The registers and ``hrdata`` take their reset
values at the first hclk edge with ``hresetn`` low. A data phase already under
way in the cycle in which ``hresetn`` falls still returns its data. A transfer
in the first hclk cycle after the release is served.

``hresetn`` clears ``request``, so a set in flight is queued if the core has
already pushed it, and is lost otherwise, also while it waits for a free slot.
``APPLY_BUSY`` can stay 1 for a few cycles after the release, until the acknowledge and the echo of the cut
handshake have returned. One narrow case remains. If ``hresetn`` cuts a request
within about two hclk cycles of its ``APPLY``, and a new ``APPLY`` follows
within about five hclk cycles of the release, the late acknowledge of the first
can clear the second request. The second set is still queued if a slot is free,
and lost if the first set filled the queue. ``STATUS.SETS_QUEUED`` tells which.

The synchronizers of the handshake and the status fields have no reset, so that
``hresetn`` cannot hide a handshake in flight. The overflow count clear closes
the narrow case above with a settle time after a cut request (see Overflow
count clear).

Switched domain
~~~~~~~~~~~~~~~

The sequencer holds ``u_msaa`` in reset from power-on until step e5 of a
power-up, and again from SAFE.

Clocks
------

gclk enters at the middle of the west edge and is distributed to the regions
before it is gated. Each region's root clock gate stands at the region's tap,
with its enable register beside it. There are seven root gates, each a
``tbu_clock_gate`` with a test enable: four for the merge (one for each bank
band), two for the flush (the flush column and the write-out) and one for the
switched domain.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Enable register
     - Clocks
     - Enabled while
   * - ``u_gate_merge0`` to ``u_gate_merge3``
     - ``merge_gate_enable[3:0]``
     - Bank band b (``merge_clock[b]``): merge lane, valid map, bank arbiter, color and meta SRAM of bank b. ``u_gate_merge2`` also clocks the merge control, with the flush's scheduling and bank requests and the overflow count
     - a quad is pushed, the input queue is not empty, the merge pipeline is busy, or the flush is reading, or the overflow count clear is changing its acknowledge
   * - ``u_gate_flush``
     - ``flush_gate_enable[0]``
     - Flush sequencer and staging (``flush_clock``)
     - the flush or its staging is busy, ``u_msaa`` is busy, or a tile end is at the head of the input queue
   * - ``u_gate_writeout``
     - ``flush_gate_enable[1]``
     - The write-out's base queue and beat count (``writeout_clock``)
     - as ``u_gate_flush``
   * - ``u_gate_msaa``
     - ``msaa_clock_enable``
     - Everything in ``u_msaa``. The tree below the gate lies inside the region
     - ``domain_clock_enable`` of the sequencer is 1 and one of these: the state is UP or DOWN, the merge enable is 1 under a head set with MSAA on, the flushing tile has MSAA on, or ``u_msaa`` reports its stream busy or an allocation pending

The enable registers of the merge and flush gates are in the top and reset to
1, so that the gated registers see their synchronous reset. ``tbu_input`` forms
their terms, which leave registers at their sources, so each enable has a full
cycle to cross the block to its gate. It also registers the same terms in
``merge_clock_enable`` and ``flush_clock_enable``, which ``msaa_clock_enable``
and the tile end read. Every merge copy also takes the clear term of
``tbu_merge_control``, although only ``u_gate_merge2`` clocks the count, so
that every register sees the same edges as behind a single merge gate. The
copies of an enable are equal registers, which synthesis is told to keep apart
(``keep``) so that each can be placed beside its own gate.

The enable of ``u_gate_msaa`` is the register ``msaa_clock_enable`` in the top,
placed beside the gate, which resets to 0. Its terms come from registers up to
110 um away, so each gets a full cycle of flight. ``u_msaa`` reports the
stream busy while it holds a quad or a beat, and the allocation pending while a
take, return or flush free is still to be applied or a free-entry queue can be
refilled. Both reports pass a clamp and read 0 while the clamps are closed.
Only the stream's report orders the bypass, so the allocator's refills never
hold back a tile with MSAA off. A quad is accepted at least four cycles before
it reaches M3, and the gate opens two cycles after the acceptance, so the
domain runs a cycle or more before the first extension read. Between these
terms the domain's flops hold their state, so the free map, the free count,
the free-entry queues and the stream keep their contents across idle cycles.

Synthesis adds fine clock gates on register banks with enables. The input
queue, the sequencer, the synchronizers and the port registers stay ungated. The port
registers are the input queue's capture flops, the write-out's two beat slots
with their head copies, and the AHB flops. They sit on branches of equal depth,
because sign-off holds each within 45 ps (5% of 909 ps) of their mean clock
arrival at every corner.

hclk enters on the south edge and clocks the AHB-Lite slave and the register
file.

Clock tree
~~~~~~~~~~

The tree is built in the flow's clock tree stage, between two project scripts.
Before the tree is built, ``flow/clock_tree.tcl`` does the following:

#. It finds the clock regions from the floorplan (west strip, four bank bands,
   flush column, write-out, switched region and south area) and moves each
   root gate, with its enable register, to its region's tap. The switched
   region's tap lies on the always-on side of its west edge.
#. It heads the ungated loads nearest each tap with a clock gate of the same
   cell type whose enable is tied on, so that every register passes one gate
   stage. The enable stays open while the block is timed and repaired,
   because OpenSTA passes no rising edge through a gate whose enable is a
   constant, and is tied before detailed routing.
#. It builds the trunk: a buffer at the gclk pin, one at the middle of the
   core, and one a tap, each tap buffer half the longest tap distance from the
   middle and from its tap, on nets with a double width and spacing rule.
#. It takes the ten SRAM clock pins off their nets. The tree builder would
   otherwise put the macros on a tree of their own, clocked well ahead of the
   registers around them.
#. It estimates clock wires with M5's resistance, because the tree is routed on
   M4 to M7.
#. It lifts the switched region. The tree builder places buffers without regard
   to the region, and the legalizer that follows it cannot move a buffer out of
   the region's middle.

Each root gate's output is then a clock of its own, and the tree builder
buffers each of them and hclk with BUFx4 to BUFx12 (LVT), balancing the fine
gates below each root gate. After that,
``flow/post_cts.tcl`` does the following:

#. It connects each SRAM clock pin to the leaf buffer of its own clock that lies
   nearest to the pin.
#. It makes the region again. Every buffer and dummy load below
   ``u_gate_msaa`` joins the region's group, so the switched tree lies in the
   region and is supplied from VDD_MSAA. Each side of the region edge is then
   legalized in its own pass.
#. It pads each root gate whose registers are early against the latest
   region's mean with at most two delay cells.
#. It reads the constraints again, so that port delays count from the mean
   clock arrival of the built tree. ``scan_en`` and ``scan_mode`` are left free
   in the flow, so that the shift paths get hold repair with the functional
   ones. Sign-off times each mode with its own case analysis.
#. It buffers the test controls, which were constants until then, and repairs
   setup at the slow corner and hold at the fast corner with a hold margin of
   20 ps. Sign-off holds hold to at least 10 ps, which covers the few
   picoseconds by which the GPU top's flat timing can read hold inside the
   block worse than the block alone.

Crossings
~~~~~~~~~

gclk and hclk are asynchronous. Every signal that crosses between them, and
``msaa_power_good`` into either, passes a two-flop synchronizer or is held
stable under a synchronized handshake. ``grst_n`` enters each clock domain
through a reset synchronizer of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - Direction
     - Synchronizers
   * - Apply request
     - hclk to gclk
     - ``tbu_apply_sync.u_request_sync``. The held set is sampled only under the handshake
   * - Apply acknowledge, and its echo of the request
     - gclk to hclk
     - ``tbu_apply_sync.u_acknowledge_sync``, ``u_echo_sync``
   * - ``POWER.REQUEST``
     - hclk to gclk
     - ``tbu_power_sequencer.u_request_sync``
   * - ``rail_request``, to ``msaa_power_request``
     - gclk to hclk
     - ``tbu_registers.u_power_request_sync``
   * - ``msaa_power_request``, back to the sequencer
     - hclk to gclk
     - ``tbu_power_sequencer.u_pin_sync``
   * - ``fabric_reset_n``, the register copy of ``hresetn``
     - hclk to gclk
     - ``tbu_power_sequencer.u_fabric_reset_sync``, which acts only while the core is in reset
   * - Status fields
     - gclk to hclk
     - ``tbu_registers.u_state_sync``, ``u_queued_sync``, ``u_overflow_sync``, ``u_fault_sync``
   * - ``msaa_power_good``
     - to both
     - ``tbu_power_sequencer.u_good_sync``, ``tbu_registers.u_good_sync``
   * - ``grst_n``
     - to both
     - ``u_reset_sync`` for gclk, ``tbu_registers.u_core_reset_sync`` for hclk, which only hides the overflow count
   * - Overflow count clear request
     - hclk to gclk
     - ``tbu_merge_control.u_overflow_clear_request_sync``
   * - Overflow count clear acknowledge, and its echo of the request
     - gclk to hclk
     - ``tbu_registers.u_overflow_clear_acknowledge_sync``, ``u_overflow_clear_echo_sync``

Every crossing is bounded by ``set_max_delay 909 -ignore_clock_latency`` with
``set_false_path -hold``.

Power domains
-------------

VDD_MSAA powers ``u_msaa`` alone: the resolve lanes, the compressed stream,
the extension allocator, the extension port and the two extension macros.
Everything else is on VDD, the clamps and the domain's root clock gate
included. VSS is common to both and joined in metal. The UPF file describes
the two domains, their supply ports and nets, the power states ON and MSAA_OFF,
and the clamps as the isolation of ``u_msaa``.

Every output of ``u_msaa`` passes a clamp gate of ``tbu_clamp`` in the VDD
domain at the boundary of the region, and every one clamps to 0.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Instance
     - Bits
     - Outputs
   * - ``u_clamp_extension``
     - 128
     - Read data of the two extension macros
   * - ``u_clamp_lane0`` to ``3``
     - 9 each
     - The lane's grant and granted pointer
   * - ``u_clamp_control``
     - 6
     - Blocked lane writes and the allocator's hold, to the merge control, and the allocator's pending report, to the domain's clock gate
   * - ``u_clamp_stream``
     - 135
     - Staging ready, busy, and the beat's valid, last, kind and data
   * - ``u_clamp_select``
     - 4
     - Copies of the beat valid, one for each data word of the write-out

Each bit is an AND2x2_ASAP7_75t_R (instance ``clamp_bit[i].low.u_gate``), fed
by an inverter of its clamp enable that the gates of its instance share. The
module can also clamp a bit to 1 with an OR2x2_ASAP7_75t_R
(``clamp_bit[i].high.u_gate``), which no output uses. With the clamps closed,
hold, grants and blocked writes read 0, so the lanes never wait on the
switched domain. Inputs of the domain need no clamp.

Each clamp group has its own enable register in ``u_power_sequencer``, so that
each can be placed beside its clamps. All seven take the same next value, and
synthesis is told to keep them apart.

.. list-table::
   :header-rows: 1

   * - Register
     - Output
     - Clamps
   * - ``clamp_register_lane[0]`` to ``[3]``
     - ``clamp_enable_lane[0]`` to ``[3]``
     - ``u_clamp_lane0`` to ``3``
   * - ``clamp_register_control``
     - ``clamp_enable_control``
     - ``u_clamp_control``
   * - ``clamp_register_extension``
     - ``clamp_enable_extension``
     - ``u_clamp_extension``
   * - ``clamp_register_stream``
     - ``clamp_enable_stream``
     - ``u_clamp_stream``, ``u_clamp_select``, and the bypass choice

Each output is its register ANDed with ``~scan_mode``, so ``scan_mode`` opens
the clamps and the domain's chains shift out. The registers reset to the
clamped value and are 1 in every state but ON and DOWN. The ``msaa_off`` mode
sets its case analysis on the output pin of each of the seven registers.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - gclk 909 ps, hclk 2,500 ps
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``msaa_off``
     - as ``func``
     - as ``func``, and the output pin of every ``clamp_register_*`` at its clamped value (0 on the QN pin of an ASAP7 flop)
   * - ``shift``
     - gclk and hclk at 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1

The SDC is in ps and fF. It applies 5% derates, early and late, on cells and
nets, and 10% on the macros, whose views are typical only.

Scan
----

Every flop except the stages of the two reset synchronizers and the stages of
the crossing synchronizers is replaced by an SDFH cell. The replacement is done by script,
because the flow's own scan replacement fails on ASAP7. SDFH has only an
inverted output, so each chain inverts. The 16 chains each stay within one
clock and one power domain. From the estimated flop counts, about 11 chains
are on gclk in VDD, 4 in VDD_MSAA and 1 on hclk.

Floorplan
---------

The block is a rectangle 1.6 times as tall as it is wide, with its long west
side against the shader core, at 54% starting utilization. The outline is
derived in the flow from the first synthesis, from the area of the synthesized
cells and of the macros.

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.54}, \qquad
   W = \sqrt{A_{core} / 1.6}, \qquad H = 1.6\,W

The width is then rounded up to whole placement sites and the height to an
even number of rows, so that the north and south rails are on the same net. The
die adds a margin of 1.08 um on each side. The macros are fixed at
4,936 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Macros
     - Area (um\ :sup:`2`)
   * - 4 x fakeram_256x64, 16.72 x 42.0
     - 2,809
   * - 4 x fakeram7_256x32, 8.36 x 42.0
     - 1,404
   * - 2 x fakeram7_128x64, 16.72 x 21.6
     - 722
   * - Total
     - 4,936

The units are estimated at about 40,000 cells in 6,800 um\ :sup:`2` at
synthesis. As an estimate, this gives a core of
(6,800 + 4,936) / 0.54 = 21,700 um\ :sup:`2`, or 117 um from west to east by
186 um from south to north.

::

    north
    +-------+---------+------------+--------+--------+----------------+
    |       | color 0 |  lane 0    | meta 0 |        |  u_msaa        |
    |       |  (MY)   |  arbiter 0 |  (R0)  |        |  resolve lanes |
    | frag  +---------+------------+--------+ flush  |  extension     |
    | input | color 1 |  lane 1    | meta 1 | stage  |  macro 0       |
    | queue +---------+------------+--------+        |  allocator     |
    |       | color 2 |  lane 2    | meta 2 |        |  extension     |
    | gclk  +---------+------------+--------+        |  macro 1       |
    | root  | color 3 |  lane 3    | meta 3 |        +---- clamps ----+
    |       |         |            |        | regs,  |  write-out     | out_*
    |       |         |            |        | seq.   |                |
    +-------+---------+------------+--------+--------+----------------+
      AHB-Lite, hclk, power control and scan pins on the south edge

Bank bands
~~~~~~~~~~

The four bank bands fill the core from the north edge with a pitch of 46 um,
or H/4 if the core is shorter. That leaves 4 um between the 42 um macros of
neighboring bands, which the macros' halos of 2 um take. The color macro faces east (MY)
and the meta macro faces west (R0). The macros have all their pins on one edge,
so both pin edges open onto the lane, its arbiter and its valid map between
them. This keeps the grant wire under 20 um and the read data wire under 30 um.

The west to east budget, as an estimate, is as follows.

.. list-table::
   :header-rows: 1

   * - Column
     - Width (um)
     - Basis
   * - West strip
     - 14
     - At least 14 um so that its rows get taps. The input queue needs only about 3 um
   * - Color macros
     - 16.7
     - Macro width
   * - Lanes, arbiters, valid maps
     - 34
     - About 5,100 cells a bank at 54%, over a 46 um band
   * - Meta macros
     - 8.4
     - Macro width
   * - Flush stage, registers, sequencer
     - 10
     - What remains
   * - Switched region
     - 33
     - See below

Switched region
~~~~~~~~~~~~~~~

The region is one rectangle at the east edge over the north three quarters of
the rows (about 140 um). Its area is the synthesized cells of ``u_msaa`` at the
starting utilization plus the two extension macros with their 2 um halos.

.. math::

   A_{region} = \frac{A_{msaa\,cells}}{0.54} + 2 \times (16.72 + 4)(21.6 + 4)

The estimate puts about 29% of the cells in ``u_msaa`` (11,700 of 41,000 in
the units' estimates at R = 4), or 1,940 um\ :sup:`2`. That gives
1,940 / 0.54 + 1,061 = 4,650 um\ :sup:`2`, and over 140 um a width of about
33 um. The region is an exclusive fence for the instances of ``u_msaa``. The
extension macros stand flush with the east core edge and face west. The
write-out sits in the south-east corner below the region, so that no VDD cell
lies inside it. The flush stage between the meta macros and the region
registers the 332 bits of a flushed quad that converge there.

Buffers and tie cells that the flow adds after the floorplan are in no group,
so before and after global placement the flow adds to the region each new cell
that serves only the region. After global placement a cell on the wrong side of
the region edge is moved across it, and detailed placement legalizes it. Global
placement is not run again, so the rest of the placement keeps its timing.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length (um)
     - Spacing
   * - West
     - 155 fragment pins, ``gclk`` and ``grst_n`` at the middle
     - 186
     - about 1.2 um
   * - East, below the region
     - 166 write-out pins
     - 46
     - about 0.28 um, or 5 M4 tracks
   * - South
     - 94 AHB-Lite pins, ``hclk``, 2 power control pins, 34 scan pins
     - 117
     - about 0.9 um

Signals route on M1 to M7. M8 and M9 carry only power.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

VDD and VSS use the kit's rails, straps on M5 to M7 that reach every macro, and
straps on M8 and M9 at their maximum width of 2 um. VDD_MSAA has its own rails
and straps inside the region, up to M9. Bumps sit on a 50 um grid and appear as
M9 pins of the block, each a group of straps under the bump.

A block of 117 x 186 um holds 3 x 4 = 12 bump sites. The region is about
140 um tall, so a column of sites that lies over it holds at least two sites
whatever its vertical offset. The block's offset to the bump grid is chosen so
that one column lies over the region. Those sites carry VDD_MSAA (at least
two) or VSS, and VDD and VSS alternate over the rest.

Peak load is sustained quads with a concurrent flush and every macro active
every cycle. The macros take 4 x 5 + 6 x 3 = 38 mW, of which 6 mW is on
VDD_MSAA. The cells are estimated at 30 to 40 mW, about 29% of it on VDD_MSAA.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power at 1.25 x peak
     - Current at 0.7 V
     - Limit (3%)
   * - VDD
     - 67 to 76 mW
     - 95 to 108 mA
     - 21 mV
   * - VDD_MSAA
     - 18 to 22 mW
     - 26 to 31 mA
     - 21 mV

With 5 VDD sites, each VDD bump carries about 20 mA, and with 2 VDD_MSAA sites
each carries about 15 mA. The grid carries about 4 W/mm\ :sup:`2`. The site
assignment, the strap pitch on M8 and M9 and the feed points are set from an IR
analysis of the first floorplan, for VDD, VDD_MSAA and VSS.

Routing and timing ECO
----------------------

Signals are routed on M2 to M7, and the clock nets on M4 to M7. The stock
repair after global routing is skipped, since it stalled in the router's pin
access. Setup and hold are repaired after the tree, and the routed block is
then extracted and corrected by an ECO stage (``make eco``) into flow variant
``eco``.

The ECO changes only the threshold voltage of cells. ASAP7 draws the LVT, RVT
and SLVT flavors of a cell with the same outline and pins, so every routed wire
stays valid and only the GDS is written again. ``flow/eco_swaps.tcl`` reads
the routed block with its extracted parasitics at both corners and lets the
repair choose the swaps on the failing setup paths, with a margin of 10 ps.
The repair drops the wires of every net that it touches, so
``flow/eco.tcl`` applies the chosen swaps to a fresh copy of the routed
block, checks that each swap keeps the cell's outline and pins and that every
net keeps its wires, and writes the database for the finish stage.

The tree can leave a register on a leaf buffer far from the leaf's other
sinks, where the long wire breaks the clock slew limit.
``flow/eco_clock_sinks.tcl`` moves every clock sink that lies more than 80 um
from its leaf driver onto the nearest leaf of the same root and polarity,
and routes the changed nets again. Elsewhere the leaves reach their sinks
within 66 um.

An ECO that adds cells (hold or delay buffers, slew repair, a split clock
leaf) needs detailed routing again. On this block such a run stopped after 75
minutes with DRT-1231, a pin with no access point, on a net that the ECO had
not touched.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. The
numbers below use the clock periods and uncertainties of the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Derivation
     - Budget
   * - Fragment inputs to the queue's capture flops
     - 909 - 410 - 27 = 472 ps, less setup and the 5% derate
     - about 420 ps, so the flops sit at the pins
   * - ``frag_ready`` from its flop
     - 909 - 410 - 27 = 472 ps, less clock-to-output and derate
     - about 400 ps
   * - Write-out slots to ``out_*``
     - 909 - 455 - 27 = 427 ps, less clock-to-output and derate
     - about 370 ps, so the slots sit at the pins, with one 2:1 multiplexer after them
   * - ``out_ready`` to the write-out
     - 909 - 455 - 27 = 427 ps, less setup and derate
     - about 380 ps, to the slot flags, the head copies and the ready register only
   * - AHB-Lite inputs and outputs
     - 2,500 - 1,250 - 75 = 1,175 ps, less setup or clock-to-output and derate
     - about 1,150 ps
   * - Crossings, ``msaa_power_good`` and ``grst_n``
     - ``set_max_delay``, no hold check
     - 909 ps
   * - Bank grant to macro pins
     - 909 - 27 - 55 (setup 50 ps plus 10%) = 827 ps, less clock-to-output
     - registered one-hot requests, two or three gate levels, under 20 um of wire
   * - I0 registers to the request flops of a quad that skips I1
     - 909 - 27 = 882 ps, less clock-to-output, setup and derate
     - at most 14 gate levels (12 in a Yosys mapping of the units), with the valid maps and the merge control placed between the input queue and the arbiters
   * - Macro read to the lane register
     - 909 - 27 - 240 (218 ps plus 10%) = 642 ps, less setup
     - under 30 um of wire and no logic
   * - Hold at macro inputs
     - 50 ps plus 10%, plus 8 ps uncertainty
     - 63 ps of minimum delay at every macro input
   * - Merge recurrence, M5 result to M4
     - two cycles
     - 2 x 909 - 27 = 1,791 ps
   * - Port registers
     - 5% of 909 ps
     - within 45 ps of their mean arrival

Paths that leave ``u_msaa`` pass one clamp gate. The beat and the busy flag
leave registers, and the extension read data leaves the macros. The staging
ready, the hold, the grants and the blocked writes also depend on registers in
the VDD domain, so these paths cross the boundary twice within the cycle.

Model checking
--------------

The bank pipeline and the control messages are checked by two Murphi models,
which the Protocol models page describes with their sizes, the rules that their
writer had to fix, what they leave out, their results and the directed test
that each counterexample became. Both pass with every fix in place. With a fix
switched off, each brings its fault back: the valid bit set at the write, a
tile end that is not held, a quad that skips I1 without the clear of its own
cycle, power good read as a level, SAFE passing ``REQUEST`` to the PMIC, a stale ``APPLY`` queued after ``grst_n``, ``hresetn``
clearing the apply handshake, an acknowledge without release, and a core reset
that drops the power request before the pin has shown it. The
overflow count clear is checked in its own run of the control model, and its
variants bring back a toggle request reset to the synchronized acknowledge, a
busy state without the echo, and a cut request without the settle time.

The RTL was written beside the models and does not follow them everywhere. In
the rows below the model's result does not cover the RTL's rule, and only the
testbench checks it.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Subject
     - Model
     - RTL
   * - Forwarding
     - One address compare in M2 against the quads in M3 to M6. The newest result ends in one forwarding register for each lane.
     - In every write slot the quad in M6 forwards into the quads in M2 and M4.
   * - Holds
     - The quad and every younger quad stay where they are for one cadence. Compare and capture are not repeated.
     - A quad steps back from M2 to M1 and reads the bank again, or from M4 to M3.
   * - Valid bits and row check
     - Read in every cycle that the quad is in I1, or once at acceptance for a quad that skips I1. Set in the cycle of the M1 read, and cleared in the cycle in which the flush decides and reads.
     - Looked up at I0 with bypasses for the sets and clears still in flight. Set at the end of M1 and cleared a cycle after the flush decides. The row check is a cycle late.
   * - Extension reads
     - Every covered pixel gets a new color, so a lane whose state lacks colors 2 and 3 always reads them.
     - A lane whose new color equals color 0 or 1 takes part in the pick but does not hold the lanes when it loses.
   * - Extension writes
     - Every merge that leaves three or four colors writes its entry at M6.
     - Only a merge that stores its color in slot 2 or 3 writes the entry. ``u_msaa`` picks the lanes.
   * - Flush entry reads
     - Read slots only. The flush and an M3 read on one macro take turns, and no flush request waits more than three cycles in a row.
     - Any slot in which no lane uses the macro, also ahead for the next staged quad. Lanes always go first, so the three-cycle bound is not proved for this rule.
   * - Freeing entries
     - The flush frees an entry when its read is granted, and a freed entry can be allocated from the next cycle.
     - Freed when the stream captures the data. Every free reaches the free map a cycle late, and entries leave through a queue for each macro.
   * - Arbiter turn
     - Restarts at the end of each flush.
     - Toggles on every conflict and never restarts.
   * - Flush rows in flight
     - The next row is read only after the staged row's extension reads.
     - Up to six quads, in the staging queue, the staging register and the stream.
   * - ``hresetn`` and the apply handshake
     - ``hresetn`` keeps the request, the held set and the sending state, so an ``APPLY`` in flight is always queued. The variant that clears them reports a fault.
     - ``hresetn`` clears ``request``. An ``APPLY`` in flight may be lost, and one written soon after the release can be lost too (see Resets, Fabric reset).
   * - Overflow count clear
     - Synchronizers sample without metastability, bits launched on one edge are caught on one edge, and at least two gclk edges fall between two hclk edges. Under these rules one settle cycle after a cut is enough, and the echo and the acknowledge always fall and rise in step.
     - The settle register waits four hclk cycles after a cut, and the count stays hidden for one cycle after the request falls, from the timing above. Only the random-delay test checks the window.
