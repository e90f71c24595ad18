Halmahera-DMC design review
===========================

The plan was reviewed before design work by working concrete cases through it
step by step: requests colliding on one core, grants in consecutive cycles,
resets in mid-traffic, area and pins against the floorplan, and timing
budgets across boundaries and corners. Each finding below was shown with a
failing case, and the plan was corrected. No target of the specification was
eased. The tests are runs of the top-level testbench (named by their
``+test=`` argument), the two Murphi models, and the flow's own runs and
scripts. The DDR2 timing monitor of the testbench checks every command
spacing and bank state on every run.

Findings of the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read accepted in the same cycle as a write whose W data came 200
       cycles later waited for that data without bound. A read accepted one
       cycle after a write to the same address overtook it and returned old
       data.
     - high
     - Queue entry is the ordering point. A write enters after the later of
       its AW and last W handshakes, reads never wait for W data, and B is
       sent no earlier than queue entry.
     - ``+test=ordering``, ``model/murphi/requests.m``
   * - R2
     - Ready flags computed before the previous cycle's grant let two CAS
       commands be granted one cycle apart, and two ACTs inside tRRD.
     - high
     - Flags mean "met next cycle if nothing is granted now" and are masked
       in the grant cycle by a conflict table indexed by the previous
       command's type and bank.
     - DFI timing monitor, ``+test=workload``, ``+test=read_stream``,
       ``model/murphi/arbiter.m``
   * - R3
     - Open-row copies updated two cycles after a PRE let the head offer PRE
       twice more. A head classed as a hit before a refresh issued a CAS to
       a closed bank.
     - high
     - The open-row registers live in ``dmc_queue_head`` beside the arbiter
       and are updated in the grant cycle by the core's own PRE and ACT and
       by PREA.
     - ``+test=refresh``, ``+test=random``, DFI monitor's bank-state check,
       ``model/murphi/arbiter.m``
   * - R4
     - After a core reset alone the ports reopened while a bank was still
       open in the device, so the first read sent ACT to an active bank.
       Direct commands written during the reset were answered OKAY and never
       issued.
     - high
     - The ports stay closed after a core reset until software has
       initialized the device, starting with PREA, and started the
       controller. A direct command during a core reset gets SLVERR.
     - ``+test=core_reset``
   * - R5
     - A 60 um channel between two facing buffers held over 400 scan flops
       and about 700 pins entering from both sides, about 75% dense after
       the tree and repair, which is too dense to route.
     - high
     - Channels of at least 80 um between facing macros, with the queue
       macro facing the channel between stacks or the south band, so a
       stack is about 382 um tall.
     - global route of the first placement without overflow, with the
       channel density in its run record
   * - R6
     - A 0.4 ns macro clock offset left the ``A_DIN`` hold slack at
       -0.40 ns at slow and -0.14 ns at fast, so every SRAM input still
       needed a delay cell.
     - medium
     - The offset is built at about 0.85 ns at slow, within the read-path
       and input setup budgets, and delay cells are budgeted for what
       remains.
     - hold reports at the SRAM pins at slow and fast after the clock tree,
       hold-buffer area script
   * - R7
     - A grant built to 6.5 ns of logic arrived at 0.41 + 6.5 + 0.34 =
       7.25 ns against 6.94 ns, because the budget left out clock-to-Q and
       setup.
     - medium
     - 5.9 ns of logic and wire before the 5% derate.
     - slow-corner timing of the grant path after placement
   * - R8
     - An outline fixed from an early netlist moved away from 52% when
       ``OUTSTANDING`` changed and again when the scan flops were added.
     - medium
     - The outline is recomputed from each netlist with its scan flops until
       RTL freeze, and then fixed.
     - floorplan target script in CI
   * - R9
     - Two cores reading and two writing alternate the bus direction at
       7 cycles a burst, and refresh costs about 3%, so the throughput
       claim held only for one direction between refreshes.
     - medium
     - The target is stated for row hits in one direction between
       refreshes, and the reference model reports the mixed and long-run
       figures.
     - ``+test=workload`` and ``+test=read_stream``, both held to
       4.0 cycles a burst
   * - R10
     - A 32-bit load and a 32-bit store covering one aligned half were
       answered with SLVERR.
     - medium
     - Reads of any size up to 8 bytes and writes of 4 or 8 bytes within
       one 32-byte block are accepted. SLVERR is kept for a partly strobed
       32-bit half.
     - ``+test=narrow``
   * - R11
     - Two 39-bit beats packed into 78 bits shifted the byte-lane masks, so a
       write with one half masked left a stale bit and the next read saw a
       check-bit error.
     - medium
     - DFI data is 80 bits, two 40-bit phases of five byte lanes, with the
       top bit of the check lane tied low.
     - ``+test=ecc``
   * - R12
     - REF followed the refresh PREA after tRP, one cycle short of the tRPA
       that an eight-bank device needs.
     - medium
     - A tRPA register, tRP plus one cycle by default, is applied after
       every PREA and in the reference model.
     - ``+test=refresh``, DFI timing monitor
   * - R13
     - A reset asserted just before the PHY sampled a PRE reset the command
       flops at different times, so the PHY could see an ACT to a random
       row. A register reset could pass a half-updated value between the
       domains.
     - medium
     - Registers sampled by logic that keeps running enter and leave reset
       on their own clock edge.
     - ``+test=resets``, ``+test=reg_reset``

Later findings
--------------

These cases were found after the plan was first corrected, and were reviewed
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - C1
     - With four writes queued, the DFI side kept reading the single-port
       write buffer, so a WRITE could be issued before its last beat had
       been written into the SRAM.
     - high
     - A WRITE is offered only when its data is in the data path's staging
       register, which is filled from the SRAM in write order. The latency
       bound includes the wait.
     - Fixed. ``+test=ordering`` queues four writes behind row misses and
       a one-beat write right behind them, and reads the new data back.
       Passes.
   * - C2
     - While three cores streamed reads, the read-to-write turnaround in
       front of the fourth core's write was never met, and the write
       starved.
     - high
     - The column round-robin counts a core as ready once its row is open,
       tRCD is met and, for a write, its data is staged. It holds the other
       cores' column commands until that core has issued.
     - Fixed. ``+test=latency`` streams row-hit reads from three cores
       against one core's write, and the mirror case, and counts the
       other cores' column commands ahead of it (3 in both, the limit).
       ``model/murphi/arbiter.m`` holds the rule. Passes.
   * - C3
     - Internal registers reset asynchronously ahead of the boundary
       registers, which could then sample a mixed command or accept a
       transfer.
     - high
     - Reset assertion is synchronized too. Boundary registers enter reset
       one edge before the internal ones and leave it one edge after.
     - Fixed. ``+test=resets`` asserts the resets in each cycle of a
       command and of a transfer between the domains, with assertions
       that DFI and AXI outputs change only at clock edges. Passes.
   * - C4
     - A bank-map change left the open-row registers stale, so a CAS could
       reach another row.
     - high
     - Every start issues PREA and clears every open-row register before
       the ports open.
     - Fixed. ``+test=registers`` swaps the banks of cores 0 and 1 after
       traffic and checks PRE and ACT before any column command and the
       data. Passes.
   * - C5
     - A read handshaken one cycle before a write's ordering cycle enters
       the queue in the same cycle as the write, and the ordering rule and
       the entry cycles placed it differently.
     - medium
     - The ordering cycle is the later of the AW and last W handshakes.
       Earlier reads go ahead and all others behind, and the order holds
       when both enter in the same cycle, with the read first.
     - Fixed. ``+test=ordering`` places an AR in the cycle before, in and
       after the last W handshake, and ``model/murphi/requests.m`` checks
       the rule. Passes.

Macro pin channels and the keep-out guard band
----------------------------------------------

After the first sign-off the floorplan gained a guard band between the
keep-out and the rows, and placement now holds the cells on each macro's pin
nets (the driver of an input pin, the loads of an output pin) in the channel
that the pins face while the rest is placed again (commit cd3312c, runs
place-9 to route-9d). The two clock-tree attempts recorded with route-9
(route-9a and route-9b) and the tree per strip proposed there were reviewed
in the same way. The scripts and run records were read, and the figures
below were measured by read-only OpenROAD queries on the placed and
clock-tree databases of place-9 and cts-9, and on those of signoff-8 for the
state before the change. These queries are not part of the flow. The
detailed route of this placement (route-9d) was still running, so no routed
or extracted figure of the change exists yet.

A net crosses a macro when it has pins above and below the macro within the
macro's width. Its vertical part must then go round the end of the stack,
because no signal layer crosses a macro upright. The round-the-end length is
the horizontal distance from the net's nearest pins on each side to the
nearer end of the macro, halo included, with cells taken at their centres.
Channel density is standard-cell area, fill and decap excluded, over the row
area between the two buffers of a stack or in the 100 um in front of a queue
macro. The 60 um at each end of a channel (its mouth) is also counted alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - P1
     - On the signoff-8 layout the keep-out check failed on 93 fill cells in
       the rows that ended on the keep-out's west edge. The kit's cells draw
       NWell and pSD up to 0.30 um past their east and west edges and NWell
       up to 0.39 um past their top edge, as measured on the kit's
       standard-cell GDS.
     - medium
     - The placement blockage and the row cut stand four sites (1.92 um)
       west of the keep-out and one row south of it. On place-9 the nearest
       row ends 1.92 um west of the keep-out, and the nearest row under it
       ends 6.05 um below it (2.27 um on signoff-8, because the floorplan
       rounds the keep-out's south edge down to the row grid). The band
       takes about 2,700 um2 of rows, under 0.1 point of utilization. It
       stays open to signal routing, since the obstructions remain on the
       keep-out's edge, and it carries no rails or fill.
     - Fixed on the floorplan. Open until ``make check-keepout`` passes on
       a finished layout, since none has been finished since the change.
   * - P2
     - The floorplan target script compares instance and row outlines with
       the keep-out, so it passed on the signoff-8 placement while the GDS
       check failed. A floorplan that lost the guard band would be found
       only after the finish stage.
     - low
     - The floorplan target script should also require every row to end at
       least 0.39 um, the largest drawn extension of a kit cell, from the
       keep-out, with a bad case in ``tests/cases``.
     - Open.
   * - P3
     - The Halmahera-DMC floorplan, section Keep-out, still says that the
       rows are cut at the keep-out's west edge, and the same document says
       that placement is not fenced. Neither the guard band nor the held
       macro pin cells are described.
     - low
     - Describe both there, with the figures of P1 and P4.
     - Open.
   * - P4
     - The hold reaches only the cells next to a macro pin. Macro pin nets
       crossing a macro fell from 111 (49.7 mm round the ends) on signoff-8
       to 2 (1.4 mm) on place-9, but the nets one cell further back rose
       from 124 (64.0 mm) to 165 (66.5 mm). The path into ``A_MEN`` of the
       core 3 queue that failed in route-8 shows it. ``_23634_`` still sits
       in the core 3 stack channel with its loads in the south band, and the
       held driver ``_46754_`` in the south band now takes an input through
       the repair buffer ``place14438`` in the stack channel, which is
       driven from the south band. The path crosses the stack three times
       where it crossed once on signoff-8. Over all nets the round-the-end
       length is 314 mm against 322 mm.
     - high
     - Hold each macro input's fan-in back to its launching registers, and
       the fan-out of the registers at ``A_DOUT``, on the side that the
       pins face, so that a path crosses a stack at most once. Apply the
       hold again after repair and before legalization, because repair
       places its buffers by wirelength alone.
     - Open. The placement stage should report crossing nets and their
       round-the-end length by class, none for macro pin nets and their
       cones, and the run record the slack, slew and capacitance of the
       macro pin paths at global route. The route-9 record has no figure
       for the change's own aim.
   * - P5
     - Scan order follows a curve that ignores the macros, and the flops now
       held in the channels are stitched to flops across the stack. Scan
       nets crossing a macro rose from 215 (103.9 mm) on signoff-8 to 337
       (146.7 mm) on place-9. Each is a detour of up to about 800 um on a
       flop output, which can need slew and capacitance repair and takes a
       route through a channel mouth.
     - medium
     - Order each group within a channel or band first and cross a stack
       only at a strip end, with chain lengths still within 5%.
     - Open. Scan nets crossing a macro in the placement report. The chain
       spread is 4.0% on place-9.
   * - P6
     - A cell that stood east of its channel is moved onto the channel's
       east edge and held there, inside the soft blockage that keeps the
       mouths light. After the tree (cts-9) the east mouths of the core 0,
       1 and 2 stack channels are 68%, 70% and 72% dense, against 4%, 24%
       and 27% on signoff-8, while the middles fell from 79%, 80% and 67% to
       71%, 71% and 69%. The mouths were kept light because global routing
       overflowed there (groute-16).
     - medium
     - Spread the held cells over the channel's free rows outside the
       mouths instead of clamping them to its edge.
     - Open. Global routing of cts-9 (route-9a, route-9c) had no overflow.
       Mouth density and the congestion map at global route, and the
       detailed route's violations in route-9d, decide it.
   * - P7
     - 114 of the 1,428 held cells end outside their channel after
       legalization, up to 33.4 um past a channel end. The farthest are
       ``A_DOUT`` loads (``datapath.stage_data`` and the read buffers'
       ``arrived_data``). The legalizer's largest move in place-9 was
       100.4 um. None ends across a stack.
     - low
     - The spreading of P6.
     - Open. Held cells outside their channel after detailed placement, in
       the placement report.
   * - P8
     - The second placement runs for wirelength, since the timing-driven
       one stopped on RSZ-2008 at a buffer of the first placement. Placed,
       ``clk`` read -0.109 ns on 27 endpoints (place-9) against +0.036 ns
       (place-8r). How much of this comes from the missing timing weights
       is not known.
     - medium
     - None yet. A timing-driven second pass after the first placement's
       repair buffers are removed has not been tried.
     - Open.
   * - P9
     - The reasoning of route-9a and route-9b holds. On cts-9, 33 of 1,801
       leaf nets cross a macro (11.6 mm), against 25 of 1,803 on signoff-8,
       which fits the late leaves of clk-9, and neither delaying every other
       leaf nor copying each level into each strip removes a detour. A tree
       per strip rooted at the strip's end removes the cause, but the record
       leaves out four things. The SRAM clock trunk of every core ends in
       the stack channel, so the queue macro's leaf hangs on a trunk net
       that crosses the read buffer and the queue (about 800 um round the
       end). On signoff-8 the core 0 queue was clocked 0.561 ns ahead at
       slow and 0.188 ns at fast, below both offset windows. The functional
       insertion bar is 3.0 ns at slow and cts-9 reads 3.94 ns, while a top
       tree beside the columns lengthens the way to the farthest strip, the
       south band under core 2, about 2.7 mm from the clock pins. A strip
       holds registers of several scan groups, so the roots are per group
       and strip, and the 0.30 ns group and 0.40 ns domain skew bars apply
       across strips. A path between strips shares only the top tree, so
       5% OCV on about 4 ns of insertion can cost it up to about 0.2 ns of
       setup or hold.
     - high
     - Root each macro's leaf in the strip that its pins face, budget the
       insertion of the top tree in the run record before it is built, and
       balance the strip roots near the top in few stages.
     - Open. The clock check on global-route parasitics as in clk-9 (group
       and domain skew, insertion, SRAM offset), with no leaf or trunk net
       crossing a macro.

Some concerns were checked and showed no fault. The four cells that face two
channels are the core group clock gates, which drive the ``A_CLK`` pins of
their core's three macros. The tree stage disconnects those pins, so leaving
the gates free is right, and no other cell faces two channels. Hold at the
SRAM inputs did not change. cts-9 has 1,432 hold cells (23,384 um2), 24 of
them driving a macro pin, against 1,421 (23,204 um2) and 23 on signoff-8,
and its SRAM offsets on placement estimates are 0.86 to 0.95 ns. Whole
channels after the tree are 61% to 67% dense, against 59% to 71% on
signoff-8. The worst setup paths of route-9d at global route after repair
(-0.69 ns, read while the run was in progress) are core 3 AXI input paths
whose capture registers are clocked 0.76 ns earlier than the port budget's
reference and which carry two hold delay cells. They reflect the core 3
clock rather than this placement. No timing, extraction or sign-off was run
for this review, and the crossing counts use cell centres rather than pin
shapes.
