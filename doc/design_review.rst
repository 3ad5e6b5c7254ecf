Design review
=============

Afton-TBU merges quads by a read-modify-write of single-port banks, shares
those banks with the flush of the previous tile, keeps a configuration for each
tile across a clock crossing, and powers its resolve logic from a switched rail
under a request and good handshake. Most of the faults below come from those
features.

Each row gives a case that failed on the plan as first written, its severity,
the fix that the specification now holds, and the test or run that covers it.
High severity means that the fault loses data, hangs the block or drops a rail
in normal operation. Medium means that it misses a target, or fails only in
test or in a narrow case. Rows DR-12 to DR-15 were found in a later reading of
the plan. Rows DR-16 to DR-19 were found by later work on the RTL, the
testbench and the flow, and a row without a fix gives the reason instead.
Rows DR-20 to DR-23 were found in the review of the changes after the first
full pass, and DR-24 is a flush case that the testbench checks. DR-25 to
DR-27 were found in the review of ECO 1 (release 1.1, the clear of
``OVERFLOW_COUNT``), DR-29 by the work on its RTL and control model, and
DR-30 to DR-32 in a second review of that change. Their tests came with the
ECO's patch, and since release 2.0, whose sources hold ECO 1, they run on the
sources of the checkout. DR-28 is
the one mutant of the sign-off draw that no test catches, worked through a
power fault.
Testbench runs are named by their plusargs. For DR-4, DR-12, DR-13, DR-15 and
DR-22, ``make model`` also checks each Murphi model with the fix switched off
and expects the fault to come back.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the write in M5, four cycles after the read, quad k+2 reads in the cycle in which quad k writes the single-port bank. Reads slip to 2.5 cycles a quad, and a slipped read misses the forwarding window.
     - High
     - The write moves to M6, five cycles after the read, so reads and writes fall in alternate slots. Each quad forwards from both older quads in flight, and a quad is written eight cycles after it is accepted, or nine in the case of DR-17.
     - ``model/bank_pipeline.m``, ``+test=same_pixel``, ``+test=workload`` (``quad_interval``)
   * - DR-2
     - Software applies MSAA off and the next tile's base while tile N merges. Tile N's settings are copied as its flush starts, so it is flushed through the bypass and written at tile N+1's base.
     - High
     - The configuration belongs to a tile. ``APPLY`` queues a set (two entries), a tile's first transfer waits for its set, and the set goes with the tile to the flush and the write-out.
     - ``+test=modes``
   * - DR-3
     - Software sets the power request and MSAA on during an MSAA-off tile. Power-up reaches ON, the applied mode is still off, so power-down starts again, and this repeats until the tile ends.
     - High
     - Power follows ``POWER.REQUEST`` alone. A tile with MSAA on waits at its first transfer for ON, and power-down waits until no queued, merging or flushing tile has MSAA on.
     - ``model/control.m``, ``+test=power``
   * - DR-4
     - The request falls in SAFE, and software sets it again before the PMIC lowers good. Read as a level, good is still high, so the clamps open four cycles later and the rail then falls under open clamps.
     - High
     - Request and good form a four-phase handshake. A power-up needs good to rise after it was seen low since the last power-down. Good falling outside SAFE and OFF closes the clamps, resets the domain at once and sets ``POWER_FAULT``.
     - ``model/control.m``, ``+test=power``
   * - DR-5
     - ASAP7's scan flop has no reset, and its only reset flop has no scan input. With the second synchronizer stage replaced, ``frag_ready`` falls one gclk edge after ``grst_n``, so a quad can be taken as the logic enters reset, and with gclk stopped nothing resets.
     - Medium
     - Both stages stay DFFASRHQNx1 cells outside the chains, with a ``scan_mode`` bypass. ``frag_ready`` and ``out_valid`` are gated by the synchronizer output. Every other flop resets synchronously.
     - ``+test=reset_core`` on the RTL and on both netlists, and the CI floorplan check (``scripts/check_floorplan.tcl``), which counts the flops left out of scan
   * - DR-6
     - The kit's models of the 256x64 and 256x32 macros store the new word ORed into the old, and contents start unknown, so the second merge of a pixel reads X. The 128x64 macro has only an empty stub.
     - High
     - The project's own models of all three sizes have plain writes, unknown contents at start and read data only in the cycle after a read. Every simulation uses them.
     - ``scripts/test_memory.sh``, seen to fail on an OR-write model, ``+test=merge`` and ``+test=same_pixel``
   * - DR-7
     - Back-to-back tiles that write each pixel once give each bank 256 merge reads, 256 merge writes and 256 flush reads a tile. Quads slow to three cycles or more, and the flush also outranked merge reads.
     - High
     - A pixel's first merge in a tile needs no read, and the flush reads only written pixels. A merge read and a flush read that compete take turns. ``quad_interval`` is measured with no flush pending.
     - ``model/bank_pipeline.m``, ``+test=concurrent_flush``
   * - DR-8
     - Pixels 0 and 2 of a quad both hold three colors and want extension macro 0 in the same cycle, so one lane gets its colors after the match. At flush such a quad needs two reads of one macro, and the flush grows to about 320 cycles.
     - Medium
     - Extension reads use read slots and writes use write slots, by stage. Any lane can use either macro, and the allocator keeps two pixels of a quad off one macro. A remaining conflict holds the lanes one cadence and adds one flush cycle.
     - ``model/bank_pipeline.m`` with two lanes, ``+test=overflow``
   * - DR-9
     - At two resolve lanes a resolved quad took two half-empty beats, so the tile image doubled to 8 KB. At three lanes the number of beats was not whole.
     - Medium
     - A resolved quad is always one beat, made in one step at R = 4 and in two at R = 2, so a flush takes 256 or 512 cycles. R = 3 also needs two steps and misses the flush target, so it is not used.
     - ``+test=workload`` (``flush_cycles``, ``resolve_lanes``), and the RTL run at R = 2 and R = 4
   * - DR-10
     - Port registers must arrive within 45 ps of their mean. Ungated input flops at the west root and output flops behind a root gate 110 um east differ by more.
     - Medium
     - Every port register is ungated, on branches of equal depth.
     - Sign-off clocks check (port skew) at both corners
   * - DR-11
     - A 117 x 186 um block holds about 12 bump sites, so each VDD bump carries about 20 mA at 1.25 times peak load, more than a stock grid holds within 3%. With two VDD_MSAA bumps, one end of the region lies 68 um from a bump.
     - Medium
     - The bump assignment, the strap pitch on M8 and M9 at their 2 um maximum width and the feed points are set from an IR analysis of the first floorplan, for VDD, VDD_MSAA and VSS.
     - ``scripts/ir_drop.tcl`` at 1.25 times peak load on the first floorplan, then the sign-off ir check on the routed block
   * - DR-12
     - With the valid bit set by the merge write, a quad three places behind on the same pixel checks the bit in the cycle of that write and finds it clear. It skips its read, has no forwarding from that quad, starts from the clear color and erases the stored samples.
     - High
     - The valid bit is set when a covering quad takes its M1 slot, so the later quad reads the bank after the write.
     - ``model/bank_pipeline.m``, ``+test=same_pixel``
   * - DR-13
     - With the request following ``POWER.REQUEST`` in SAFE, a request set again during power-down raises it before the PMIC has lowered good. The PMIC keeps good high, and the sequencer waits in SAFE for a fall that never comes.
     - High
     - SAFE holds ``msaa_power_request`` low until good is seen low, whatever ``REQUEST`` says.
     - ``model/control.m``, ``+test=power``
   * - DR-14
     - During scan shift the register behind ``msaa_power_request`` takes shifted values, so the request can fall and the PMIC can switch off VDD_MSAA under the four chains of the switched domain.
     - Medium
     - ``scan_mode`` forces ``msaa_power_request`` high through an OR gate after the register.
     - The scan shift simulation, which checks the port during shift, and ``+test=power``
   * - DR-15
     - A second tile end arrives while the previous tile still flushes. Nothing holds it, so the scoreboard restarts for the new tile while the old flush runs, and quads of the following tile can change rows that the old flush has not read.
     - High
     - The tile end waits at the head of the input queue until the previous flush has read its last row, and the scoreboard restarts when the tile end is taken.
     - ``model/bank_pipeline.m``, ``+test=concurrent_flush``
   * - DR-16
     - Two or more pixels of a quad need an extension access in one slot on one macro, so the lanes hold for two cycles. A stream in which most pixels keep three or four colors runs slower than one quad every two cycles. The testbench reports 2.095 cycles a quad in ``+test=same_pixel``, 2.091 in ``+test=concurrent_flush`` and 1.993 on the workload's shading mix (sign-off run of ``299fe38``).
     - Medium
     - None in this design. Four lanes share two single-port extension macros, and the allocator already alternates a quad's new entries between them. The Interface page states the slower rate under Throughput.
     - ``+test=workload`` (``quad_interval``), ``+test=same_pixel``
   * - DR-17
     - A quad that reaches I1 in a read slot cannot take M1 in the following write slot and waits one cycle, so its merged state is written nine cycles after acceptance, against the eight of the requirements.
     - Medium
     - A quad at I0 in a write slot with I1 empty skips I1 and takes M1 in the next read slot (see DR-22). The slots keep their parity.
     - ``scripts/test_latency.sh`` (``+test=latency``)
   * - DR-18
     - ``out_kind`` and ``out_last`` are unknown after reset, because the write-out's beat kind and last registers have no reset. The project's four-state reset simulation finds them.
     - Medium
     - The kind and last registers of both write-out slots are reset.
     - ``scripts/reset_xsim.sh``
   * - DR-19
     - One clamp enable register drives about 300 clamp gates and, through the clamped beat valid, the select of all 128 data bits of the write-out. The deep buffer tree in front of the write-out's output flops costs setup slack.
     - Medium
     - Each data word of the write-out selects by its own clamped copy of the beat valid (``u_clamp_select``).
     - Setup timing of the placed block (the Runs page)
   * - DR-20
     - Power-down is requested while an MSAA tile flushes. If the enable of ``u_gate_msaa`` follows state ON alone, the domain clock stops in DOWN. A stream frozen empty shows ready through the open clamps, so the staged quads are taken and lost along with the tile's ``out_last``. A stream frozen full never drains, so DOWN never ends and the write-out hangs. In UP the domain gets no edge while its reset is held, and the clamps open onto flops that were never reset.
     - High
     - The gate's enable includes the sequencer's own domain clock enable, which is set in UP once good is seen, in ON and in DOWN, so the domain is clocked through both UP and DOWN.
     - ``+test=power`` (power-down requested during a compressed flush with ``out_ready`` high, and during a resolved flush stalled by ``out_ready`` low), and the reset-state check after power-up in ``scripts/domain_off_sim.sh``
   * - DR-21
     - The rail fails during UP while an MSAA tile waits at the head of the input queue for ON. If a fault marks every queued MSAA tile lost, and a power-up waits until no lost tile remains, the queued tile waits for ON and the sequencer waits for the tile, until ``grst_n``. The same happens from ON with an MSAA tile queued behind a merging one. A lost MSAA-off tile would also send bypass beats with undefined data.
     - High
     - Only an MSAA tile that has started merging or is flushing is marked lost. A queued tile holds no entry and waits for ON, and an MSAA-off tile is never marked. A power-up waits only for lost tiles in the lanes or the flush.
     - ``+test=power`` (a fault during UP with an MSAA tile waiting, and a fault with an MSAA tile queued behind a merging one, each followed by a new power request and a tile that takes every extension entry)
   * - DR-22
     - Quad A is accepted at edge 0 into an empty pipeline and written in cycle 8. Quad B is accepted at edge 3 while A is in M2, reaches I1 in a read slot, waits, reads in cycle 7 and is written in cycle 12, nine cycles after acceptance, though it shares no bank slot with A. At any odd spacing every second quad takes nine cycles.
     - Medium
     - A quad at I0 in a write slot with I1 empty goes straight to M1 in the next read slot, so B reads in cycle 5 and is written in cycle 10, two cycles behind A. The phase never moves. The skip and its bank reads are decided from the I0 registers: the head address with its one-hot row and column, and the covered pixels. Each arbiter has a request flop of its own for the skip's read.
     - ``scripts/test_latency.sh`` (``+test=latency``), ``model/bank_pipeline.m``
   * - DR-23
     - An MSAA tile flushes with ``out_ready`` low, both write-out slots full and quad 255 in the stream. The rail fails, the domain reset clears the stream, and no quad of the tile is left to take the bypass. The base queue moves on only at a beat with ``out_last``, so the next tile is written at this tile's base with its beat count carried on, and every later tile is misaddressed until ``grst_n``.
     - Medium
     - A lost tile is closed explicitly. The flush sets a flag while the tile's last quad is inside the domain, and at a fault with the flag set it sends one bypass beat with ``out_last`` before anything else. A count of quads against returned beats, as first planned, cannot serve compressed quads, since no per-quad completion leaves the domain.
     - ``+test=power`` (a fault with quad 255 inside the domain and ``out_ready`` low, followed by two single-sample tiles whose beat addresses are checked)
   * - DR-24
     - A resolved tile at R = 4 in which each of the 256 quads holds one pixel with three colors, so that all 256 extension entries are in use, is flushed with no quads behind it. The allocator puts the first 128 entries on one macro, so each quad's entry read competes on that macro with the read of the quad ahead. If those reads could not overlap, each quad would take two cycles and the flush 512.
     - Medium
     - None needed. Each quad's entry is read ahead as the quad enters the staging register, and a resolved quad whose entries were all read ahead takes one cycle, so the flush takes 1,024/R cycles. The testbench measures 256 cycles at R = 4.
     - ``+test=overflow`` (``full_extension_flush_cycles``, which fails above 1,024/R)
   * - DR-25
     - A clear request that toggles, and that ``hresetn`` resets to the synchronized acknowledge, makes clears that nobody wrote. The core clears and acknowledges, and ``hresetn`` is held for three hclk cycles. At its first edge the request copies the acknowledge, still 0, so the core sees a toggle and clears again, and the acknowledge that follows is copied back, giving a third clear. Overflows counted between the clears are lost.
     - High
     - A four-phase level handshake, as the apply handshake uses. ``hresetn`` sets the request to 0 and ``grst_n`` the acknowledge to 0. The core clears only on a high synchronized request with a low acknowledge, and hclk raises the request only while the handshake is idle.
     - ``make model`` (``control_clear`` with a reset of either side at every step, and its toggle variant), ``+test=reset_fabric`` and ``+test=reset_core`` (each reset alone in mid-clear, a read in the first cycle after it and a count of later overflows), seen failing with ``tests/cases/eco1_faults/toggle_request_reset.patch``
   * - DR-26
     - A clear never reaches a saturated count if the request synchronizer and the acknowledge hang on the count's gated clock. With nothing counted the leaf has no edge, so the acknowledge never returns, the count reads zero from then on and every later overflow is hidden until ``grst_n``. Below saturation the clear lands only with a later overflow.
     - High
     - The request synchronizer runs on the ungated gclk. The acknowledge stays on the count's clock, and the clear term joins the count's enable and, through ``overflow_clear_clock_enable``, the enable of ``u_gate_merge``.
     - ``+test=overflow`` (65,551 overflowed quads to 0xFFFF, then a clear and seven more), seen failing with ``tests/cases/eco1_faults/request_sync_on_count_leaf.patch``, and the ECO's equivalence and gate-level simulation on its final netlist
   * - DR-27
     - A clear of 0x5555 (Gray 0x7FFF) drops 15 bits on one edge. Within the 909 ps bound one hclk edge can take the new acknowledge with a mixed code such as Gray 0x4000, which reads as 0x7FFF, and only the refill cycles hide it. Without wire delays the acknowledge and the count arrive together, so a window that ends at the acknowledge shows no mixed code in simulation.
     - Medium
     - The count's crossing states the clear and its zero window in its reason. The read path hides the count until the acknowledge has returned and the synchronizer has been refilled.
     - ``scripts/test_clear_window.sh``, with a synchronizer model that takes each changing bit one cycle late at random, seen failing with ``tests/cases/eco1_faults/window_at_acknowledge.patch``. That fault also fails ``+test=overflow`` and ``+test=reset_core``, whose reads while overflows stream in check the shortest window.
   * - DR-28
     - After a power fault, a quad of the lost tile with a partial mask reads the entry of a three-color pixel on extension macro 1 while the clamps are closed. With clamp gate 75 of ``u_clamp_extension`` held open (the surviving mutant), bit 11 of color 2 takes the level that the unpowered macro leaves instead of 0. For a pixel with colors (clear, A, B) and sample indices (1, 2, 0, 0), a quad of color ``32'h0`` with mask ``4'b1100`` matches color 2, which reads 0 through the closed clamp, and color 0 keeps the clear color. With the bit at 1, color 2 reads ``32'h800``, nothing matches, and the quad's color takes the free slot 0.
     - Medium
     - None in the design. The bit is read data of extension macro 1 and carries no allocation, since grants and pointers cross through ``u_clamp_lane0`` to ``u_clamp_lane3``. The interface leaves a lost tile's data undefined, because its colors 2 and 3 are lost with the rail. Entry requests come only from pixels with two colors, so ``OVERFLOW_COUNT`` is unchanged, and so are the beat count, addresses, ``out_last``, ``STATUS`` and the tile after power-up. No test written from the interface can tell the mutant apart, so it stays the one survivor.
     - ``+test=power`` for the lost tiles' beats and the tile after power-up, and ``scripts/domain_off_sim.sh`` for a known value at every clamp gate while clamped, on the final netlist
   * - DR-29
     - With the handshake busy only while the request or the synchronized acknowledge is 1, ``hresetn`` cuts a request that the core has already sampled. The core still clears and acknowledges after the reset, a new write raises the request at once, and the late acknowledge ends it before the core has seen it, so the window closes before the clear and the old count is shown.
     - High
     - The synchronized request returns to hclk as an echo, which keeps the handshake busy, and a cut request starts a settle time of four hclk cycles that keeps the count hidden and the handshake busy until a late clear has crossed.
     - ``make model`` (the variants without the echo and without the settle time), ``+test=reset_fabric`` (``hresetn`` one edge after a write, followed by a write in the first cycle after the release)
   * - DR-30
     - The settle time after a cut request is derived at the 909 ps gclk period. At 500 MHz a cut request can still be served 6.9 ns after the cut, and its count reaches the first stage by 7.8 ns, after the third hclk edge, so the value shown from the fourth edge can be a mixed code.
     - Medium
     - None in the RTL. The specification derives the range, one hclk cycle of margin up to a gclk period of 1,060 ps and none up to 1,894 ps, and the integration notes give it.
     - The derivation in the specification (Overflow count clear). The random-delay test runs at 909 ps only.
   * - DR-31
     - The specification said that synthesis gives the count a fine clock gate. It has none, because its reset overrides its enable, so the count has an edge whenever ``u_gate_merge`` is open and none while the lanes are idle.
     - Medium
     - The specification is corrected. The design needs no change, because the clear term opens ``u_gate_merge``.
     - ``+test=overflow`` (the clear of a saturated count)
   * - DR-32
     - The control model catches bits launched on one edge on one hclk edge. In the RTL the echo and the acknowledge cross in separate synchronizers. If ``grst_n`` ends exactly as the synchronized request falls, the echo can fall one hclk edge before the repeated acknowledge rises, and a held write is then ended by that stale acknowledge before the core has served it.
     - Medium
     - None. The count shows zero, which is correct, because ``grst_n`` has just cleared it and no quad can be counted within about 10 ns of the reset. The models page states what the model leaves out.
     - None beyond the models page (Busy without the echo)
