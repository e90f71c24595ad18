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

Strip clock tree and channel spreading
--------------------------------------

The third clock-tree attempt (commit 176fd51, runs cts-10 and cts-10c)
builds a tree for each scan group and strip between macros, joined by a
spine of taps between the macro columns, with balance delay ahead of each
strip root. The same commit spreads the cells that placement moves into a
channel, legalizes before the second placement and buffers every port, and
removed the reset false path from the flow SDC. The change was reviewed on
the cts-10 and place-10b databases by read-only OpenROAD queries (placement
estimates, two threads), which are not part of the flow. The items below
also give the state after cts-10c, after the change was taken out again
(commit f945b53), and after the tree returned without the spreading
(commit b18dc3e, cts-10d).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - P10
     - Insertion delay is over the 3.0 ns limit before routing. The review
       query on cts-10 at slow in func mode gave 3.558 ns on ``clk`` (max
       sink ``slice1.entry[22]``) and 3.496 ns on ``reg_clk``. The latest
       branch before balancing is the write-buffer beat registers behind
       functional gates (``slice2/3.u_write_buffer.beats[*]``). Those sinks
       carry only 1 added buffer, and their clock passes gate 0.68 ns,
       spine tap 1.65 ns, feed root, and ``slgcp_1`` output 2.54 ns (0.62 ns
       in the gate, which drives roots in further strips). Every other sink
       is delayed to match. On average a sink carries 8.8 added delay
       buffers: 3,071 leaf skew, 295 root delay and 25 group balance
       buffers, with 15 ``buf_4`` in series on the register group. Group
       balance also overshot, to 3.464 ns on core 1 against its 3.388 ns
       target (cts-10 log). Global routes add to all of this (clk-9: up to
       1.3 ns).
     - high
     - First write the insertion budget of the top tree into the run record
       (P9 asked for this). Then shorten the latest branch: add repeaters to
       the spine, feed the functional gates from the group driver ahead of
       the taps, and give the gate outputs and feed nets to the tree
       builder, so that the gated branch is no longer the longest.
     - Open. cts-10c reads 3.177 to 3.297 ns on estimates with repeaters on
       the spine (runs/route-10.rst). With a driver beside each functional
       gate (cts-11) the latest leaf reads 3.200 ns on estimates and
       3.342 ns on global routes (P20, runs/route-11.rst).
   * - P11
     - The nets kept from the tree builder break the fanout and slew limits.
       Seven feed-root nets drive 9 to 20 gate clock pins against the
       fanout limit of 8 (``clock_strip_root_gates_30`` and ``_40`` drive
       20). The split loop never sees them because ``buffer_loads`` copies
       the group gate net's SIGNAL type. In all, 550 of the 6,108 nets of
       the clock network are SIGNAL (review query, cts-10). At typical, 172
       clock-tree pins are over 150 ps (301 at slow). The worst are
       ``clock_spine_tap_41/A`` at 0.706 ns and ``tap_42/A`` at 0.647 ns,
       because their spine nets run about 1.3 mm from the gate at
       y ≈ 1510 um to taps at y 215 and 608 um with no repeater. Also over
       150 ps are 73 functional-gate CLK pins (up to 0.48 ns), 21 gate
       outputs (up to 0.47 ns), 28 root-delay inputs and 24 strip-root
       inputs. The tree builder's ``-repair_clock_nets`` added one repeater
       (``wire21271``, group 2) and no others.
     - high
     - Set CLOCK on every net that the stage creates under a clock. Split
       the feed roots by position into groups of 8 or fewer. Add repeaters
       to each spine net at ``clock_buffer_distance``. Put the functional
       gates' output nets in ``-clk_nets``. The requirement is to build to
       the slew limit at slow.
     - Changed in cts-10c (gate outputs typed as clock nets, so that the
       fanout split took 12 nets, and spine repeaters every 400 um),
       not measured after the change. The stage was taken out with
       commit f945b53 and is the flow's again from commit b18dc3e.
   * - P12
     - With the ``-setup`` false path removed, the merged flow SDC times
       rst_n against a limit that no mode has. ``set_max_delay 7.14
       -ignore_clock_latency`` still counts the tester input delay (4.0 ns)
       and the clock arrival at its reference register (3.633 ns). The
       path therefore arrives at 7.828 ns against 6.914 ns required, and no
       repair can bring it under 7.661 ns. Review query on cts-10 at slow,
       same path: flow.sdc -0.914 ns, func.sdc +6.719 ns, capture.sdc
       recovery +4.963 ns. The stage reports this false -0.91 ns as its
       WNS. Hold repair also left the real removal check at
       ``core_reset.sync_first/RESET_B`` failing: -0.070 ns at slow and
       -0.118 ns at fast, in flow.sdc and in capture.sdc alike ("Unable to
       repair all hold checks within margin", cts-10). Setup on the same
       path is negative, and that probably stops hold repair from adding
       delay there.
     - high
     - Put the false path back with its reason. The one-period bound is
       timed in func at sign-off, and the tester delay belongs only to the
       test modes. Then check the removal slack in capture at both corners
       on the next tree.
     - Fixed. cts-10c put the false path back (hold after repair +0.03 ns),
       and commit f945b53 returns the SDC of route-9d.
   * - P13
     - OCV between strips is not covered by CRPR. The worst ``clk`` setup
       path of cts-10 (-0.010 ns, func, slow, review query) runs from
       ``datapath.decode_high.data[8]`` (strip 7, tap 33, root 27) to
       ``datapath.ecc_corrected_toggle`` (strip 8, tap 34, root 23). The
       two clock paths share nothing below ``wire21271`` (1.136 ns). Below
       that point the launch side has 2.47 ns and the capture side 2.23 ns
       of clock, including 9 and 10 ``buf_2`` root-delay stages. CRPR gives
       back 0.111 ns, so about 0.24 ns of the path goes to the 5% derate.
       The root balance places all of its delay below the point where the
       strips divide.
     - medium
     - Equalize the strips on the shared part, with taps placed at equal
       delay and the balance delay at each tap rather than at each root.
       Report the CRPR credit of paths between strips in the run record.
     - Open.
   * - P14
     - Skew over a domain goes over its limit at fast, because balancing is
       done only at slow. Review query, cts-10, fast: ``test_clk`` in
       capture 0.408 ns (limit 0.40) and ``clk`` in func 0.390 ns. Both
       ends are delay chains. The latest sinks carry 7 ``buf_2`` skew
       stages (``slice2.u_front.read_entries[3]``, 1.846 ns). The earliest
       are the register group with 15 ``buf_4`` in series (1.439 ns). At
       slow the same domains read 0.274 ns and 0.165 ns.
     - high
     - Balance groups and leaves against the worse of slow and fast, or use
       one cell type for every balance stage. Cut the register group's
       15-stage chain (P10).
     - Open.
   * - P15
     - Spreading clears the mouths (P6) but packs the next 150 um. On
       place-10b the four write/read buffer channels read 2 to 6% in the
       60 um mouths but 65 to 81% in the 150 um bands behind them. On cts-10
       the bands read 74 to 95% (strip 5 east band 95%) and the middles 81
       to 86%. Whole channels read 61.4 to 75.4%, against 61 to 67% on
       cts-9 and the 75% failing case of R5. Clock cells take 10 to 14% of
       the row area in these channels. One sequence value sets both x and
       y, so cells moved in both coordinates fall on a diagonal.
     - medium
     - Spread moved cells over the whole channel length outside the
       mouths, weighted by free row area, and keep room for the tree's
       cells (about 12%). Use independent sequences for x and y.
     - Open. place-10c spread the moved cells over the whole channel, and
       its global route still ended with 30 overflows in the core 0
       channel (x 216 to 273 um, y 1605 to 1685 um) after 50 extra
       iterations. The spreading was taken out with commit f945b53, and
       place-10d, with the clamp of place-9 and port buffers, routes
       globally with no overflow.
   * - P16
     - The register strip roots do not stay at the strip ends. All 91 roots
       given in ``-clk_nets`` end up at the centres of their trees. For
       example, ``clock_strip_root_4`` sits at (536.6, 1323.0), while its
       sibling ``clock_strip_root_gates_5``, built at the same point, is
       still at (919.7, 1330.6). The 12 feed roots that were not given to
       the tree builder all stay at x = 919.7 or 1166.9 um. The stage's
       detailed placements moved no cell more than 72.9 um, so the tree
       builder did this. The root delay chains then go into the middle of
       the channels, and each tap drives a wire of about 400 um into the
       strip to a ``buf_2``.
     - medium
     - Keep each root as a fixed driver (placed FIRM before the tree
       builder) or pass the tree builder the net below it. Place the delay
       chain at the strip end.
     - Changed in cts-10c (roots and taps held while the tree builder runs),
       not measured.
   * - P17
     - Functional gates with registers in two strips route their clock
       round the column end. Review query, cts-10: 9 gate output nets have
       the driver and a load on opposite sides of a macro, 4.17 mm round the
       ends in all. They include ``slice1.u_write_buffer.beats[0..3]``
       (626 to 653 um each), ``datapath.staging[3]`` (403 um) and
       ``slice3.u_write_buffer.beats[0..3]`` (288 to 313 um). These are the
       only clock nets that cross a macro. By the earlier review's query,
       0 of 5,706 clock nets cross on cts-10, against 118 of 6,107 on
       cts-9.
     - medium
     - Clone the gate once per strip in its wrapper, each copy fed from the
       spine, or hold the gate in the strip that holds most of its
       registers and feed the other strip from the spine.
     - Open. A driver beside each such gate (commit 60b9fe9) takes the
       long net off the gate's output. The net from the driver still goes
       round the column end.
   * - P18
     - The ``--global-route`` option routes the whole design once in each
       of its four sessions. ``-allow_congestion`` lets a result taken on
       an overflowed route pass without a word, and the session names no
       overflow. The layer adjustments are a copy of the route stage's and
       can drift from them. No bad input for the option is kept in
       ``tests/cases``.
     - low
     - Route once and save the database for the sessions. Print the
       overflow and fail when it is nonzero. Source the route settings from
       one file. Add a case.
     - Fixed. The option was taken out (commit f945b53).
       ``scripts/clock_at_global_route.tcl`` routes once and stops on any
       overflow.
   * - P19
     - The root balance assumes 0.13 ns for each ``buf_2`` stage. The first
       stage drives the long wire from the tap and takes 0.17 to 0.31 ns
       (``clock_root_delay_231`` 0.245 ns, ``_309`` 0.235 ns), so a root
       can pass the group's latest mean, against the comment. The comment
       says "latest registers", but the room comes from root means. The
       spine ends up in the gap only because the group gates sit 46 um from
       the east column's west edge. With the gates east of x ≈ 1544 um the
       mean of the outside points would fall over the east column's macros,
       and nothing checks for that.
     - low
     - Take the stage delay from the timing after each round. Fix the
       comment. Fail the stage when a spine x or tap lies within a column's
       x span.
     - Open.

Other items. P4 is not addressed. By the same crossing query, place-10b has
155 nets one cell back from a held cell crossing a macro (65.0 mm), against
165 (66.5 mm) on place-9. The abandoned place-10a reduced these to 124
(53.1 mm) but raised scan crossings to 478 (195.0 mm) and other crossings to
447 (184.6 mm). P6 (mouths) and P7 are fixed at placement. P9's trunk and
strip points are met on estimates, but its insertion and OCV points are
still open (P10, P13).

Some concerns were checked and showed no fault:

- The room and depth order of the root balance. Roots are sorted by
  ancestor depth, so a parent is always given its delay before its children.
  A parent's room is the minimum over all roots below it, so a child's room
  less the parent's delay is never negative.
- Sinks outside every strip go to the nearest column and then the nearest
  strip. None of the 5,706 clock-typed nets of cts-10 crosses a macro, and
  neither do the tap, feed, root, trunk or leaf nets in the driver-to-load
  query. The register group's single root needs no spine.
- Spine taps (x 993 to 1137 um) and all 49 SRAM trunk buffers sit in the
  gap between the columns. Each SRAM trunk ends in the strip that its
  macro's pins face, and no trunk or SRAM leaf net crosses a macro. The
  ``except`` list of the group balance now takes every trunk.
- SRAM offsets on estimates (cts-10): 0.855 to 0.949 ns at slow and 0.407 to
  0.564 ns at fast, inside both windows. This includes the core 0 queue
  macro (0.945 ns and 0.481 ns), which was outside both windows on
  signoff-8.
- Group skew on estimates (cts-10) is 0.083 to 0.256 ns in every group,
  mode and corner.
- Hold after the tree: cts-10 added 1,004 hold buffers, and ``clk`` hold on
  estimates is +0.011 ns at fast. The removal check of P12 is the only hold
  failure found.
- P7: 1 of the 1,428 held cells on place-10b is outside its channel, by
  2.1 um (114 on place-9, P7). Legalizing before the second placement leaves
  the held cells in their channels.
- buffer_ports: 1,404 of 1,410 ports are on a net of their own with one
  cell. The six that are not are VDD, VSS, ``test_clk`` (two loads) and
  three unused inputs (``axil_wdata[30]``, ``dfi_rddata[39]``,
  ``dfi_rddata[79]``).
- The clock ports are left to the tree.

Not checked in this review:

- No global-route, extracted or routed figure of cts-10.
- The shift mode.
- Port budgets after buffer_ports. The review sessions did not rebuild the
  mean-arrival references, so their port paths were discarded.
- The removal check before this change (cts-9). Only the cts-10 and
  place-10b databases were opened.
- Whether the two ``shift_phase`` register clock pins, at 0.181 ns at
  typical, were over 150 ps before the change.
- Equivalence and scan after gate cloning, since that fix is only proposed.

Driver beside the multi-strip functional gates
----------------------------------------------

Commit 60b9fe9 places a ``sg13g2_buf_16`` (``clock_gate_driver_*``) beside
every functional clock gate whose registers leave the gate's strip, and the
driver takes over the strip roots that the gate drove. The change was
reviewed on the tree-stage database of that commit (cts-11 below) against
cts-10d, by read-only OpenROAD queries with the functional SDC, placement
estimates and two threads. These queries are not part of the flow. A
latency is the mean of early and late arrival at a register clock pin, and
insertion is the latest such latency of a group. The routed figures that
motivated the change (route-10d, clk-11) were taken as given, except that
the latest leaves of route-10d (cores 0 and 1) were traced back to the
gates ``datapath.staging[0]`` and ``slice1.u_write_buffer.beats[2]``, as
claimed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - P20
     - The gated branches still set the latest registers, and the driver is
       one more stage on them. The review query on cts-11 at slow took each
       register's latency less the root, leaf and group balance delay on its
       path. In every core group the latest branch is a gate with a driver
       (``slice2.u_write_buffer.beats[3]`` 2.946 ns,
       ``slice3.u_write_buffer.beats[0]`` 2.766 ns,
       ``slice1.u_write_buffer.beats[1]`` 2.725 ns and
       ``datapath.staging[0]`` 2.281 ns). On the core 2 branch the split
       buffer ``clock_fanout_193`` takes 0.21 ns, the gate 0.25 ns and
       ``clock_gate_driver_118`` 0.16 ns, three stages that an ungated strip
       root does not have. Core 2's mean of 3.048 ns became the target of
       the group balance (cts-11 log), so the other groups were delayed to
       it. Insertion reads 3.200 ns on ``clk`` (core 0) and 3.187 ns on
       ``reg_clk`` against the 3.0 ns limit. The same query gave 3.372 ns on
       cts-10d, and route-10d measured 3.48 ns, so routing can be expected
       to add about 0.1 ns.
     - high
     - Clone each multi-strip gate once per strip in its wrapper, with each
       copy fed from the spine tap of its own strip (P17). That removes the
       driver, the split stage and the net round the column end. Until then
       split the gate feed roots by position when they are built (P11), so
       that the fanout split after the tree builder adds no stage there.
     - Open. P10 stays open with it.
   * - P21
     - Group balance ends outside its own tolerance. The cts-11 log
       balances to 3.048 ns and ends with the register group at 3.112 ns
       and core 0 at 3.108 ns, 0.064 and 0.060 ns over the target against a
       tolerance of 0.04 ns (cts-10d at most 0.016 ns over). A ``buf_4``
       stage in the register group's chain of 13 takes 0.12 to 0.16 ns
       (review query, cts-11, slow), so whole stages can leave about
       0.06 ns either way, and the loop never takes a stage out. The
       overshoot adds directly to the insertion of P20.
     - low
     - Round down in every round but the last, as the leaf balance does.
       Set the tolerance to half a stage or trim the rest with a smaller
       cell, and print each group's final offset from the target.
     - Open.
   * - P22
     - The new comment in the tree stage cites run clk-11 for the 0.99 ns
       gate output slew and the latest leaves, but the run table has no
       clk-11 row and no run record holds these figures.
     - low
     - Add clk-11 to the run table and to the route-10 record, with its
       figures (0.99 ns at ``datapath.staging[0]``, 20 of 129 gate outputs
       over 0.43 ns, 3.48 ns insertion) and the branches that set the
       latest leaves.
     - Fixed. runs/route-11.rst holds clk-11 and cts-11.

Some concerns were checked and showed no fault:

- Drivers. Of the 124 functional gates on cts-11, the 39 whose registers
  leave the gate's strip have exactly one driver each and the other 85 have
  none, which matches the stage log. Every driver is placed 8.1 to 23.4 um
  from its gate's output pin after the stage's last detailed placement, and
  ``check_placement`` passes. Each driver sits on a net of its own gate
  alone and drives one to three strip roots.
- Hold during the tree builder. The driver is added to the list of cells
  placed FIRM before ``clock_tree_synthesis``. Its net is not given to the
  tree builder either, so the move of P16 cannot happen to it.
- Net types and fanout. Of the 5,372 nets traced from the clock ports, the
  only SIGNAL nets are the three clock port nets and the two mux outputs
  (``clock_control.core_clock`` and ``register_clock``), as on cts-10d.
  Both nets at every driver are CLOCK. No clock net drives more than 8
  pins.
- Slew on estimates at slow. Gate outputs reach at most 0.148 ns on cts-11,
  against 0.685 ns on cts-10d (``datapath.staging[0]``, 14 gates over
  0.43 ns). Driver outputs reach 0.070 ns and strip root inputs below a
  driver 0.110 ns. Clock pins over 0.15 ns fell from 128 to 43, the worst
  now ``clock_fanout_191/A`` at 0.283 ns. At fast the gate outputs reach
  0.067 ns.
- Gate and driver together take 0.358 to 0.397 ns at slow on all 39 gates.
  That is earlier than the gate alone on cts-10d for 17 gates (up to
  0.182 ns) and later for 22 (up to 0.110 ns, on gates of 8 registers). The
  later ones are not the latest branches, so they only need less balance.
- Hold at the gated registers. Register-to-register hold at fast on cts-11
  is +0.04 ns at the registers behind multi-strip gates, +0.05 ns behind the
  other gates and +0.03 ns elsewhere (cts-10d +0.04, +0.04 and +0.03 ns).
  Only register-to-register paths were read, because the review sessions
  did not rebuild the port references. The stage added 860 hold buffers
  against 949. The gate enable checks have at least +1.12 ns of setup at
  slow and +0.44 ns of hold at fast.
- OCV between strips. The worst setup path at slow is still the P13 case
  (``datapath.decode_high.data[4]`` to ``ecc_corrected_toggle``,
  -0.02 ns on cts-11). Its clock paths part at ``clock_group_driver_208``
  and hold 2.39 and 2.12 ns below it, with 0.08 ns of CRPR. The change
  neither adds to nor removes this.
- SRAM offsets are 0.872 to 0.947 ns at slow (stage report) and 0.392 to
  0.485 ns at fast (review query, 32 nearest registers), inside both
  windows.

Insertion and skew by group in ns, from the review query (func mode,
placement estimates):

==================  ======================  =====================  =========================  =====================  =========================
Group               Insertion slow cts-10d  Insertion slow cts-11  Skew slow cts-10d, cts-11  Insertion fast cts-11  Skew fast cts-10d, cts-11
==================  ======================  =====================  =========================  =====================  =========================
register (reg_clk)  3.316                   3.187                  0.112, 0.108               1.369                  0.054, 0.052
core 0              3.302                   3.200                  0.168, 0.181               1.451                  0.140, 0.123
core 1              3.372                   3.123                  0.195, 0.175               1.461                  0.139, 0.137
core 2              3.340                   3.143                  0.139, 0.159               1.584                  0.208, 0.200
core 3              3.320                   3.163                  0.172, 0.181               1.505                  0.128, 0.121
all of clk          3.372                   3.200                  0.237, 0.252               1.584                  0.299, 0.261
==================  ======================  =====================  =========================  =====================  =========================

The stage added less balance delay than cts-10d. Root delay cells fell from 312 to 182
(2,831 to 1,651 um2), leaf skew cells from 2,956 to 2,452 (32,957 to
28,022 um2) and SRAM trim cells from 71 to 46, while group balance cells
rose from 22 to 23. The 39 drivers take 1,769 um2. The register group still
carries 13 ``buf_4`` in series, 1.648 ns at slow and 0.692 ns at fast
(P14). The design area after repair is 2,061,428 um2 against 2,067,760 um2.

Not checked in this review:

- No global-route, routed or extracted figure of cts-11. The change aims at
  the routed slew of clk-11, which placement estimates understate.
- The shift and capture modes and the typical corner.
- The flow's clock skew and slew scripts, which open four-thread sessions.
- Electromigration on the driver output nets, and clock power.

Delay chain of the shift phase registers
----------------------------------------

Commit 210fa4c puts a chain of ``sg13g2_buf_2`` (``shift_phase_delay_*``)
ahead of the clock pins of the two ``clock_control.shift_phase`` registers.
These registers sit on the core clock mux output beside the four group
gates. The chain is built at the slow corner until their ``clk`` latency is
within 0.06 ns of the mean latency of the core groups' registers, because
in shift they are the only registers that ``test_clk`` clocks directly and
the test-port budgets count from them. The change was reviewed on the
tree-stage database of that commit (cts-12 below) against the tree-stage
database of cts-11, which has the same placement and differs only in
``flow/cts.tcl`` and ``flow/halmahera_dmc/clock.tcl``. Read-only OpenROAD
queries with four threads were used, one corner per session, with placement
estimates (``set_estimates`` and ``estimate_parasitics -placement``). Each
session read the mode's SDC files as the sign-off configuration lists them,
after ``::clock_tree_built 1``, with every clock propagated. These queries
are not part of the flow. Shift was timed at slow, typical and fast on
both databases, capture and func at slow and fast on both and capture also
at typical on cts-12, and the flow SDC at slow and fast on cts-12 and at
slow on cts-11. A latency is the mean of
early and late arrival at a register clock pin, as sign-off's port
reference measures it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - P23
     - Shift hold at the ports fails at fast and typical, because the chain
       is balanced at slow only. The 25 ``buf_2`` stages take 2.779 ns at
       slow, 1.747 ns at typical and 1.188 ns at fast, measured from the
       mux output. The tree from the same point to the mean register takes
       2.731, 1.817 and 1.293 ns, so it slows less from fast to slow
       (2.11 times against 2.34 times). The reference ``shift_phase[0]/CLK`` is then
       0.048 ns later than the mean of the shift-clock registers at slow,
       0.070 ns earlier at typical and 0.105 ns earlier at fast (review
       query, cts-12, shift). At fast, input hold reads -0.08 ns on 70
       endpoints (-1.88 ns in all, 55 of them in group 2) and removal
       -0.05 ns at ``core_reset.sync_first`` and ``sync_second``. At
       typical, input hold reads -0.01 ns on 3 endpoints
       (``slice0.u_front.w_data[52]`` the worst). The tree stage repairs
       hold on the flow SDC. There the ``test_clk`` reference is a tree
       register at the mean of all registers (``axi1_rvalid`` at fast), and
       the same paths read +0.02 ns, so that repair cannot see the shift
       reference's offset.
     - high
     - Balance the chain at the fast corner, where the hold checks are
       tight, and let output hold at slow bound it from above. By the stage
       delays above (0.111, 0.070 and 0.048 ns), 27 stages would put the
       reference about 0.27, 0.07 and -0.01 ns from the mean. Input hold at
       fast would then be about +0.02 ns and output hold at slow about
       +0.12 ns (extrapolated, not run). A chain of stages that scale
       between the corners as the tree does would leave more margin on
       both sides. The stage should print the chain's offset at slow and
       fast.
     - Fixed in the flow (commit 870d33b): the ECO round measures the
       chain on the extracted routes at slow and fast, prints both offsets
       and adds ``buf_2`` stages until the registers are no earlier than
       the core groups' mean at fast. The routed figures are in the run
       records.
   * - P24
     - The new comment in the tree stage says that every shift port path
       missed hold or removal by about 3 ns on signoff-11. The record gives
       -2.232 ns hold and -1.889 ns removal at slow, and -0.996 and
       -0.868 ns at fast. About 2.7 to 2.9 ns was the offset of the
       reference, not the miss. On the cts-11 estimates shift output hold
       (+2.96 ns) and input setup (+4.48 ns) pass, and the one output in
       the record (``dfi_cs_n``) failed setup.
     - low
     - State the reference's offset (0.372 ns against about 3.1 ns) and the
       misses as the signoff-11 record gives them.
     - Fixed after signoff-12 (comments only): the comment gives the
       offset and the misses of signoff-11, and the rounding comment says
       that a round adds at least one stage.

Some concerns were checked and showed no fault:

- The chain. The stage log reads 0.361, 2.547, 2.981 and 3.103 ns over
  three rounds of 20, 4 and 1 stages, against a target of 3.066 ns. The 25
  buffers form one chain from the core mux output to exactly the two
  ``shift_phase`` clock pins. Their origins lie within 18 by 30 um
  (x 1145.3 to 1163.5 um, y 1508.2 to 1538.5 um), beside the registers'
  clock pins at (1154.4, 1525.0) and (1154.4, 1521.7) um. A round before
  the last adds one stage even when the gap is under one stage, although
  the comment says that those rounds round down, and round 2 went 0.037 ns
  over the target. The result stays within the tolerance as long as one
  stage (0.109 ns here) is less than twice the tolerance.
- The reference. In shift ``at_mean_arrival test_clk`` picks
  ``clock_control.shift_phase[0]/CLK`` at all three corners, and both pins
  are equal. In capture it picks tree registers
  (``slice0.u_write_buffer.slot_keep[35]`` at slow,
  ``slice3.u_head.head_column[4]`` at typical and ``axi1_rvalid`` at fast).
- Slew. The ``shift_phase`` clock pins read 0.041 ns at slow, 0.027 ns at
  typical and 0.018 ns at fast, against 0.273, 0.184 and 0.130 ns on cts-11,
  where the mux drove them. Chain inputs after the first stage read at most
  0.045 ns at slow. The first stage's input sits on the mux output with the
  gate clock pins (0.263 ns at slow).
- Clock gating checks. In func and capture no path reaches the group gates'
  ``GATE`` pins, because ``scan_en`` is held low and the enables are
  constant. In shift the enable of ``register_gate`` settles 4.107 ns after
  the edge at slow, which is 5.73 ns of setup (8.56 ns on cts-11) and still
  ahead of the gate's falling clock edge at about 5.3 ns. Hold at fast is
  +1.26 ns (+0.18 ns on cts-11). On the flow SDC, where ``scan_en`` is free,
  setup at slow is +3.09 ns on ``clk`` and +2.79 ns on ``reg_clk`` (+5.93
  and +5.62 ns on cts-11), and hold at fast is +1.26 ns.
- Capture. Every port slack is within 0.01 ns of cts-11 at slow and fast
  (input hold +0.10 and +0.02 ns, removal +0.39 and +0.05 ns, output hold
  +0.39 and +0.10 ns). Two of 10,445 registers moved, so the mean hardly
  changed.
- Func. Worst setup at slow is -0.019 ns and worst hold at fast +0.023 ns on
  both databases. In func the ``shift_phase`` pins are at 3.103 ns at slow
  and 1.319 ns at fast, inside the range of the other ``clk`` registers
  (2.937 to 3.189 ns and 1.318 to 1.579 ns). On cts-11 they set the
  ``clk`` minimum at 0.361 ns.
- Own clock checks. ``scripts/check_clock_skew.py`` takes its sinks only
  below the group gates, so the ``shift_phase`` pins count in no group,
  domain or insertion figure, and shift is not among its modes. The chain
  therefore moves none of its figures, and nothing in the script measures
  the chain. ``scripts/check_clock_slew.py`` walks from the clock ports through
  buffers and muxes, so it would reach every chain pin. It reports N/A,
  because no SDC sets a clock-path slew limit.
- The ``test_clk`` balance between the domains is made before the chain is
  added to the mux output. The register domain still reads 0.015 ns ahead
  of the core domain at slow on both databases (review query, flow SDC).
  The chain's first stage loads the mux output less than the two clock pins
  did, so the core mux output is 0.006 ns earlier at slow.
- Net types. The chain's nets are SIGNAL, a type that they inherit from
  the mux output. After the chain is built the flow scripts select nets by
  type only to leave out the supplies, and every chain net drives one or
  two pins, so the fanout split does not need them.
- Area and power. The 25 buffers take 226.8 um2. The stage added 857 hold
  buffers against 860 on cts-11, and the design area is 2,061,606 um2
  against 2,061,428 um2. At typical in func, with default activity, the
  chain takes 53 uW against 19.1 mW of clock power and 110 mW in all. It
  switches at 140 MHz in func, where the counter is held at zero.

Port slacks in shift and the reference, in ns, from the review query
(placement estimates). The endpoints counted are those that fail.

======================================  =============  ===========  ==============  ==============  =============  ===========
Figure                                  Slow cts-11    Slow cts-12  Typical cts-11  Typical cts-12  Fast cts-11    Fast cts-12
======================================  =============  ===========  ==============  ==============  =============  ===========
``test_clk`` at ``shift_phase[0]/CLK``  0.427          3.169        0.280           1.992           0.194          1.349
mean of the shift-clock registers       3.132          3.121        2.069           2.062           1.459          1.454
reference less mean                     -2.705         +0.048       -1.789          -0.070          -1.265         -0.105
input hold                              -2.47 (1,616)  +0.14        -1.64 (1,616)   -0.01 (3)       -1.18 (1,616)  -0.08 (70)
removal                                 -2.17 (1,118)  +0.43        -1.50 (1,199)   +0.13           -1.15 (1,373)  -0.05 (2)
output hold                             +2.96          +0.34        +1.92           +0.29           +1.30          +0.20
input setup                             +4.48          +1.59        +5.01           +3.20           +5.32          +4.10
output setup                            +0.22          +3.11        +1.85           +3.65           +2.76          +3.98
gating setup at slow, hold at fast      +8.56          +5.73                                        +0.18          +1.26
======================================  =============  ===========  ==============  ==============  =============  ===========

Not checked in this review:

- No global-route, routed or extracted figure of cts-12. The chain's wires
  are short, while routing lengthens the tree's, so the offsets can move.
  Sign-off's scaled wire capacitance (``flow/corner_rc.tcl``) was not
  applied to the estimates.
- The rest of the commit: the route stage's and the ECO round's corner
  capacitance, and buffering in the ECO round.
- The 27-stage figures of P23, which are extrapolated from the stage delays.
- Sign-off and the project's own checks were not run. The two clock scripts
  were only read.
- Capture at typical on cts-11, and the flow SDC at typical.
- The Liberty views and view SDC in shift, electromigration on the chain,
  and power with workload activity.

Buffer at the test_clk port
---------------------------

Commit b2d6d16 adds ``buffer_clock_port`` to the ECO round. Before the
round's repair, it inserts one ``sg13g2_buf_8`` (``clock_port_buffer*``) on
the ``test_clk`` port net, at the port pin clamped into the core area. The
buffer drives the ``A1`` inputs of both clock muxes
(``clock_control.core_select.select_mux`` and
``clock_control.register_select.select_mux``), which the port net fed
directly before. That port was the only one on which sign-off's
``port_buffers`` item failed on signoff-13. The change was reviewed on the
routed ECO database eco-13 with its own extraction, read once for each
corner with the capacitance scaled as in ``flow/corner_rc.tcl``. Read-only
OpenROAD queries with four threads were used. These queries are not part
of the flow. For timing, the buffer was inserted in each session by the
commit's own procedure, at the location it chooses, and the two nets that
it makes or changes were timed on placement estimates. Each of these
sessions loaded one corner and read either a mode's SDC files, as the
sign-off configuration lists them, or the flow SDC, after
``::clock_tree_built 1`` and with every clock propagated. Shift and capture
were timed at slow, typical and fast, and func and the flow SDC at slow and
fast. In capture, func and the flow SDC both states were read in one
session, before and after the buffer. In shift the states after the buffer
come from separate sessions that inserted the buffer before reading the
SDC, for the reason given below under the generated clocks. Three further
sessions took the steps of the ECO round up to its edits (every wire
removed, global route with the route stage's settings, global-route
estimates), to run the procedure where the round runs it. A latency is the
mean of early and late arrival of the rising edge at a pin, as sign-off's
port reference measures it. As a cross-check, the review query gives func
setup at slow of -0.348 ns (-1.897 ns in all), func hold at fast of
+0.060 ns and shift setup at slow of +0.643 ns on eco-13, the figures of
signoff-13.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - P25
     - The ECO round stops in the procedure. ``eco_edits`` calls it first,
       after the round's global route and ``estimate_parasitics
       -global_routing``. A review query on eco-13 that took those steps
       stopped inside the procedure's ``insert_buffer`` with signal 8, in
       ``dpl::Opendp::pointOffMacro`` called by ``legalCellPos`` from
       ``Resizer::insertBufferPostProcess``. In the sessions on placement
       estimates the same call passed. The round therefore writes no
       database, and the ECO round run from this commit stopped at the
       same place (its log was read). Making the buffer in the database
       directly, as the tree stage's ``buffer_loads`` does, does not avoid
       the stop, because the next ``repair_design`` then stops with
       EST-0104 (inconsistent parasitics state). Commit 531b14e inserts
       its buffers with ``insert_buffer`` in the same parasitics state, but
       after the first repairs.
     - high
     - Call ``buffer_clock_port`` after the first ``repair_design`` in
       ``eco_edits``. In the review query that order passes, the round's
       legalization moves the buffer one row down to (1335.8, 1787.9) um,
       and the incremental global route gives both nets guides
       (``nets_off_guides`` finds none). The buffer's nets are clock nets
       and are well inside every limit, so repair_design loses nothing by
       running before it. The round must be run again before the change
       lands.
     - Fixed in the flow (commit d6b03e8): the
       procedure runs after the first ``repair_design``. The round of
       that commit is eco-14 (runs/signoff-14.rst).
   * - P26
     - The place stage still says that the clock ports are left to the
       tree, just after the rule that every port that switches meets one
       buffer. The tree stage adds no port buffer, because its trees start
       at the mux outputs and its ``test_clk`` balance only puts delay
       stages on one mux input (none on eco-13). A reader of
       ``flow/place.tcl`` would conclude that ``test_clk`` meets both muxes
       unbuffered in the layout. The item in *Halmahera-DMC integration
       notes*, Known limits, which says that ``test_clk`` reaches logic
       with no port buffer, goes stale with the change. The ``test_clk``
       row of the insertion table under Clocks (2.962, 1.904 and 1.298 ns
       in capture) does too, since every ``test_clk`` register moves by
       0.072 ns at slow, 0.049 ns at typical and 0.038 ns at fast (review
       query, eco-13, capture).
     - low
     - Say in the place stage that ``clk`` and ``reg_clk`` meet one mux
       each and are left to the tree, and that ``test_clk``, which meets
       both, gets its port buffer in the ECO round. Measure the insertion
       table again and remove the open item once a sign-off run on a
       database with the buffer passes ``port_buffers``.
     - Open for the place stage's comment, which changes with the next
       edit that reruns the place stage, since any change to
       ``flow/place.tcl`` reruns every stage after it. The integration
       notes follow the sign-off run.
   * - P27
     - The new comment in the ECO round and the commit message say that
       both domains' ``test_clk`` trees move by 0.09 ns at slow and
       0.04 ns at fast. The review query on eco-13 gives 0.088 ns at slow
       only at the mux inputs. Every one of the 10,445 ``test_clk``
       register clock pins in capture moves by 0.072 ns at slow (0.038 ns
       at fast), because the sharper input edge (0.078 ns slew before,
       0.047 ns after) makes each mux 0.016 ns faster. The slack figure in
       the same comment (every ``test_clk`` port check within 0.01 ns of
       its slack before) holds.
     - low
     - Give 0.07 ns at slow and 0.04 ns at fast at the registers, or say
       that 0.09 ns is the delay at the mux inputs.
     - Fixed with P25: the comment gives 0.072 ns at slow and 0.038 ns at
       fast at the registers.

Some concerns were checked and showed no fault:

- Connectivity. After the procedure, the port net ``test_clk`` drives only
  the buffer's ``A`` pin, and the buffer's output net
  (``clock_port_net*``) drives exactly the two mux ``A1`` pins. Both nets
  are of type CLOCK, as the port net was, so the flow's net-type filters
  treat them as before.
- Placement. The port pin is on Metal2 at x 1335.8 um on the north edge
  (y 1802.1 to 1803.1 um), and the procedure puts the buffer's origin at
  (1335.8, 1791.7) um, the top edge of the core and outside its rows. With
  every other cell held, ``detailed_placement`` moved the buffer one row
  down to (1335.8, 1787.9) um and ``check_placement`` passed. Since the
  procedure puts the buffer off the rows, the round's legalization always
  moves it, so the incremental global route always takes its nets. The
  muxes sit at x 1178 to 1184 um, 155 um to the west, so the long wire is
  now driven by the buffer. At slow the port net fell from 35.5 fF
  (30.0 fF of extracted wire) to 9.8 fF, and the buffer's output net reads
  33.3 fF (27.8 fF of estimated wire).
- Generated shift clocks. In the sessions that inserted the buffer before
  reading ``constraints/shift.sdc``, ``check_setup -generated_clocks``
  reports nothing, and ``shift_clk0`` to ``shift_clk3`` keep their 40 ns
  period and 10 ns steps. The expanded clock paths of the hold check from
  ``scan_in[0]`` show the buffer both on the ``test_clk`` path to the
  reference ``shift_phase[0]`` and on the ``shift_clk0`` path to the
  capturing register, so ``-source [get_ports test_clk]`` still resolves
  through the buffer and the mux. The mean, earliest and latest register
  of every shift clock move by the same 0.072 ns at slow as the
  ``shift_phase`` registers, so the reference's offset from the mean of
  the shift-clock registers is unchanged at every corner.
- Generated clocks in an edited session. In a session that read the shift
  SDC before the buffer was inserted, the shift clocks kept their source
  latency from before the edit, so all 10,443 of their registers read
  +0.000 ns while ``test_clk`` moved by 0.072 ns at slow. Such a session
  gives a false shift of the reference (+0.210 against +0.138 ns), with
  input hold gaining 0.068 ns and output hold losing 0.068 ns. The ECO
  round reads only the flow SDC, which has no generated clock, so its
  repair cannot see this. A shift trial after an edit must read the SDC
  in a new session.
- Derates on the shared path. Input, recovery and removal checks lose
  0.007 to 0.008 ns at slow, 0.004 to 0.005 ns at typical and 0.003 to
  0.004 ns at fast, alike in shift and capture, and output checks do not
  move. The input delays count from the reference pin, and the timer gives
  that arrival no reconvergence credit against the capturing clock, so the
  early and late derates on the port, buffer and mux both count. The loss
  stays within the 0.01 ns that the comment states, and the tightest
  check, input hold in capture at fast, keeps +0.083 ns.
- Balance between the domains. At the mux outputs ``test_clk`` reaches the
  core domain 0.033 ns after the register domain at slow, 0.025 ns at
  typical and 0.019 ns at fast, before and after. In capture all
  10,445 register clock pins move by 0.0721 to 0.0722 ns at slow,
  0.0491 to 0.0493 ns at typical and 0.0376 to 0.0378 ns at fast. The
  functional clocks at the mux outputs do not move, so the tree stage's
  measure of the ``test_clk`` gap between the domains is unchanged.
- Slew. At slow the mux ``A1`` inputs fall from 0.078 to 0.047 ns, the
  buffer reads 0.042 ns at its input and 0.045 ns at its output, and the
  port falls from 0.065 to 0.035 ns. The mux outputs (0.214 and 0.184 ns)
  and the ``shift_phase`` clock pins (0.042 ns) do not change. On the
  global-route estimates of the session that tried the fix of P25, the mux
  inputs read 0.051 ns of slew and 0.138 ns of latency at slow.
- Func. With ``test_mode`` held low, every port check and every register
  latency is unchanged to 0.001 ns at slow and fast. Worst setup at slow
  stays -0.348 ns and worst hold at fast +0.060 ns.
- Flow SDC, on which the round repairs. The ``test_clk`` port checks
  (12,189 input endpoints there, since ``scan_en`` is free) lose 0.007 ns
  at slow and 0.004 ns at fast, as in capture. The worst ``test_clk`` input
  hold at fast reads +0.083 ns (+0.087 ns before), still above the round's
  hold margin of 0.08 ns, so hold repair gains no work there. Worst setup
  at slow (-0.348 ns) and worst hold at fast (+0.060 ns) do not move.
- The rest of the ECO round, read only. The shift phase trim before the
  edits measures ``clk`` only, so the buffer does not move it. The
  slow-stage buffering of commit 531b14e reads the data part of each path
  in the timing report, which carries the launching clock path separately,
  so neither the buffer nor the muxes can be taken for a slow stage. The
  new pins are far inside their slew and capacitance limits, so the
  electrical pass after it has nothing to buffer there. Setup repair
  removes buffers on data paths only, and the buffer is on none.
- Own checks, read only. ``scripts/clock_tree.tcl``, which
  ``scripts/check_clock_skew.py`` and ``scripts/check_clock_slew.py``
  run, walks from the clock ports through every ``sg13g2_buf_*``, so it
  reaches the buffer and the muxes behind it. The skew check takes its
  sinks below the group gates, so its group and domain figures move by
  the buffer's delay in capture and not at all in func, where its
  insertion limit applies. The slew check would still report N/A, because
  no SDC sets a clock-path slew limit. ``scripts/check_sdc_modes.tcl`` opens each
  mode in a new session and counts register clock pins behind tree
  buffers, which the change does not touch. ``scripts/clock_insertion.tcl``
  measures register arrivals by clock and will show the buffer's delay in
  the ``test_clk`` row (P26). In ``flow/views.tcl`` the SDC view adds the
  reference pin's arrival, which now includes the buffer, and the timing
  model deletes the shift clocks and times each group on ``test_clk``
  through the buffer and its gate. None of these scripts names a mux input
  or expects ``test_clk`` to reach a mux directly.
- Area and power. The buffer takes 23.6 um2 and switches only while
  ``test_clk`` runs.

Port slacks on ``test_clk`` and the shift clocks in ns, before and after
the buffer, from the review query on eco-13 (extracted routes, placement
estimates for the two new nets). No check fails in either state. There
are 1,616 input endpoints, 2,479 reset endpoints and 514 outputs.

===============  =============  =============  =============  ==============  ===============  ==============
Check            Shift slow     Shift typical  Shift fast     Capture slow    Capture typical  Capture fast
===============  =============  =============  =============  ==============  ===============  ==============
input setup      +1.702 +1.695  +3.325 +3.320  +4.195 +4.191  +1.808 +1.801   +3.400 +3.395    +4.216 +4.212
input hold       +0.460 +0.452  +0.207 +0.203  +0.105 +0.102  +0.364 +0.357   +0.140 +0.135    +0.087 +0.083
recovery         +0.643 +0.636  +2.646 +2.641  +3.756 +3.752  +0.749 +0.742   +2.721 +2.716    +3.776 +3.773
removal          +0.767 +0.760  +0.416 +0.411  +0.238 +0.234  +0.672 +0.664   +0.349 +0.344    +0.220 +0.216
output setup     +2.873 +2.873  +4.057 +4.057  +4.735 +4.735  +2.767 +2.767   +3.983 +3.983    +4.714 +4.714
output hold      +0.249 +0.249  +0.179 +0.179  +0.108 +0.108  +0.345 +0.345   +0.246 +0.246    +0.127 +0.127
===============  =============  =============  =============  ==============  ===============  ==============

Clock figures in ns, before and after the buffer, from the same query.
Latencies are those of ``test_clk``, and the register means are those of
capture (10,445 registers) and of the four shift clocks (10,443).

==========================================  ==============  ==============  ==============
Figure                                      Slow            Typical         Fast
==========================================  ==============  ==============  ==============
latency at the mux ``A1`` inputs            0.047, 0.135    0.028, 0.086    0.018, 0.059
latency at the buffer output                -, 0.127        -, 0.078        -, 0.052
latency at the core mux output              0.365, 0.437    0.221, 0.270    0.142, 0.179
latency at the register mux output          0.332, 0.404    0.196, 0.245    0.123, 0.160
mean at the registers in capture            3.032, 3.104    1.904, 1.953    1.267, 1.305
``shift_phase`` reference                   3.170, 3.242    1.949, 1.998    1.295, 1.332
mean of the shift-clock registers           3.032, 3.104    1.904, 1.953    1.267, 1.305
reference less mean                         +0.138, +0.138  +0.045, +0.045  +0.028, +0.028
slew at the mux ``A1`` inputs               0.078, 0.047    0.047, 0.030    0.030, 0.021
slew at the buffer input, output            -, 0.042 0.045  -, 0.027 0.028  -, 0.018 0.018
slew at the port                            0.065, 0.035    0.038, 0.022    0.024, 0.015
==========================================  ==============  ==============  ==============

Not checked in this review:

- A whole ECO round with the procedure moved as P25 proposes. Only the
  steps up to the incremental global route were run, so there is no
  detailed route or extraction of the two new nets, and the timing figures
  rest on placement estimates for them with the fitted layer capacitance
  and sign-off's scale.
- Whether the ``insert_buffer`` calls of commit 531b14e, after the first
  repairs, pass in the round. The round stopped before them.
- Sign-off, including its ``port_buffers`` item, on a database with the
  buffer.
- The own clock checks and ``flow/views.tcl``, which were only read.
- Func at typical, and the data-path buffering of commit 531b14e beyond
  its interaction with the buffer.
- Electromigration and antennas on the new nets.

Fitted clock wire, split gate feeds and wider SRAM trunks
---------------------------------------------------------

The change to ``flow/cts.tcl``, ``flow/clock_balance.tcl`` and
``flow/halmahera_dmc/clock.tcl`` balances the tree after the tree builder on
a clock wire of 0.5 ohm/um with the kit's clock capacitance, splits each
strip's gate feed root by position when it is built (``gate_feeds``, at most
8 gate clock pins per root), builds the SRAM trunks from ``sg13g2_buf_16``
every 400 um instead of ``sg13g2_buf_8`` every 250 um, and takes the last
``buf_4`` out of a group that ends more than half a stage over its balance
target. It was reviewed on the tree and route stages of its trial (cts-16
and route-16, on the placement of signoff-15) against the signoff-15 build.
The route-16 database was extracted again for this review as
``flow/extract.tcl`` does (``rcx_patterns.rules``, one model, nominal), and
a copy of that SPEF had every capacitance scaled by 1.12, as sign-off reads
the slow corner. Read-only OpenROAD queries with two threads and one corner
per session were used. These queries are not part of the flow. A copy of the
clock-tree walk of ``scripts/clock_tree.tcl``, set to two threads, ran in
func on route-16 at slow, typical and fast, at slow on the scaled copy and
in capture at slow, on cts-16 at slow and fast with the 0.5 ohm/um clock
wire and at slow with the kit's wire, and on the signoff-15 final layout
with the views' extraction at typical. Timing sessions read the mode SDC
after ``::clock_tree_built 1``: func at fast (hold), func at slow on the
scaled copy (setup), each with every input-port path, and shift at fast.
Routed lengths, layers and vias came from a DEF written from route-16 and
from the signoff-15 ``final.def``, and hold buffers from the instance lists
of cts-15, route-15, cts-16 and route-16. A latency is the mean of early and
late arrival at a register clock pin, as in the flow's skew check. The new
extraction gives exactly the routed figures of the change's study: group
skews 0.050 (register), 0.192, 0.247, 0.173 and 0.251 ns (cores 0 to 3),
0.330 ns over ``clk``, insertion 2.856 ns on ``clk`` and 2.684 ns on
``reg_clk``, and SRAM offsets 0.872 to 0.965 ns at slow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - P28
     - The gate feed split puts a clock pin over sign-off's clock-pin slew
       limit of 150 ps at typical. On route-16 at typical,
       ``slice2.u_front.read_entries[1].load_gate.latch_gate/CLK`` reads
       0.154 ns (0.192 ns at slow). On the signoff-15 final layout the same
       pin reads 0.048 ns and no clock pin is over 0.133 ns. ``gate_feeds``
       cuts the gates of a strip into equal chunks by rank in x, before the
       tree builder runs. The 20 gates of strip 0 under core 2 became chunks
       of 7, 7 and 6, and the read-entry gate, then at x = 175 um, went with
       six write-entry gates at x = 835 to 876 um. Its root
       ``clock_strip_root_gates_41`` was placed at their centroid, (767.5,
       128.5) um. The tree builder then moved the functional gates to their
       registers, 57 of the 124 by more than 100 um (those six by 252 to 357
       um), so the root now sits 663 um from the read-entry gate at x = 104
       um (820 um of route) and 150 to 252 um from the others. The fanout
       split that the change replaces ran after the tree builder, on the
       gates' final positions. Six feed nets now reach a gate more than 400
       um from their root, the farthest 663 um, against three split buffers
       on signoff-15, the farthest 441 um. The roots inside the strips also
       lengthen the spine tap nets to 15,664 um in all, the longest 1,242 um
       (``clock_spine_tap_net_68``, against 9,805 um and 707 um), whose root
       ``clock_strip_root_gates_62`` reads 0.134 ns at its input. The spine
       tap inputs behind ``clock_balance_2350`` (a ``buf_4`` driving three
       taps over 473 um) read 0.143 to 0.144 ns, against at most 0.099 ns on
       signoff-15. The comment says that one root stays at the strip end,
       but the code places every root of a split strip at its chunk.
     - high
     - Split the gate feeds after the tree builder, on the gates' final
       positions, with roots rather than buffers behind one root, or hold
       the functional gates while the tree builder runs. Cluster by position
       with a bound on the distance from root to gate
       (``clock_buffer_distance``), so that a gap in x splits a chunk. Give
       a tap net that runs into a strip repeaters as the spine has, and make
       the last stage at each group root a strong buffer. Have the tree
       stage read every clock pin's slew at typical and stop above 0.15 ns.
       Correct the comment.
     - Answered by the third trial, now the flow's tree stage: no clock
       pin over 0.140 ns at typical on route-17 and eco-17b
       (runs/cts-17.rst). A second trial (route-16b) had left nine pins on
       four long spine tap nets at up to 0.203 ns.
   * - P29
     - The SRAM offset window is nearly used up. Routing moved the offsets
       of cts-16 by -0.027 to +0.041 ns (``slice3.u_read_buffer`` 0.914 to
       0.955 ns), and ``slice2.u_write_buffer`` reads 0.965 ns on route-16,
       0.035 ns inside the 1.00 ns limit. The stage trims only above 0.95
       ns, so a macro left just under 0.95 ns can end within 0.01 ns of the
       limit. With the capacitance that sign-off uses at slow the same
       macros read 0.994 and 0.980 ns, and two of the three worst setup
       endpoints of route-16 are macro inputs, -0.12 ns at
       ``slice3.u_queue`` ``A_MEN`` (offset 0.944 ns) and at
       ``slice1.u_write_buffer`` ``A_DIN[58]`` (0.962 ns), TNS -0.49 ns.
     - medium
     - Set ``sram_offset_tolerance`` to 0.05 ns, so that one ``buf_2`` trim
       stage brings a macro from above 0.90 ns to about 0.80 ns, well above
       the 0.70 ns floor. Report the offsets in the ECO round on its own
       extraction at slow, scaled as for sign-off.
     - Answered by the third trial, which aims at 0.82 ns: 0.767 to 0.888
       ns on eco-17b with sign-off's capacitance (runs/cts-17.rst). The
       second trial had read 1.005 ns.
   * - P30
     - The trim of the group balance never ran. The 15 ``clock_balance``
       buffers of cts-16 are numbered 2340 to 2354 without a gap, and the
       next buffer made is ``sram_clock_trim_2355``, so no buffer was taken
       out. Core 0 ended 0.040 ns under the target through rounding, and
       core 1 ended 0.046 ns over it, above the 0.04 ns tolerance (P21). The
       code that removes a stage has therefore never been executed. When it
       runs on a group with macros, it also lowers their offsets by a whole
       stage (0.12 to 0.16 ns) after the target was set from them, and the
       SRAM trim only lowers offsets, so nothing restores an offset that
       falls under 0.70 ns.
     - low
     - Print each trimmed group. Run the trim once on a database where it
       fires, for example a tree stage with the tolerance at 0.01 ns, and
       keep that case. Measure the offsets of a trimmed group again and take
       trim stages off a macro whose offset falls under 0.75 ns.
     - Open. The tree stage prints each group's trim decision and guards
       a 0.75 ns SRAM floor, but the trim has fired in no run (cts-16b,
       cts-17).
   * - P31
     - The route stage repairs hold against a clock that it reads later than
       the routed one. It added 647 hold buffers (228 on signoff-15): 357 on
       163 AXI and AXI4-Lite input-port paths (37), 72 at SRAM ``A_DIN``
       pins (117) and 218 on other paths (74). In the global-route estimate
       of cts-16 from the change's study, the AXI input registers behind
       these buffers reach 0.158 ns over the mean ``clk`` latency, against
       0.049 ns on route-16's extraction, and the stage repairs with a
       margin of 0.08 ns. On the extraction those paths keep at least +0.23
       ns of hold at fast (nominal capacitance), so at least 0.15 ns of the
       added delay serves no check. Hold buffers are 1.98% of cell area on
       route-16 (1.55% on route-15), against the 8% limit, and the same
       input paths keep at least +1.92 ns of setup at slow with the scaled
       capacitance, so neither the target nor the ECO rounds are at risk.
     - low
     - Leave the hold repair to the ECO round, which works on the
       extraction, or give the route stage's global-route estimate the
       fitted clock wire before it repairs hold. Record the cause in the run
       record of the change.
     - Open. The route stage of the third trial added 684 hold cells
       (P35).
   * - P32
     - The new comments cite run signoff-15 for figures that no run record
       holds: the fit within 0.012 ns, the feed split stage of 0.16 to 0.23
       ns, the 1.04 ns trunk in eight ``buf_8`` stages and the target of
       2.83 ns or more. They come from a scratch study, as P22 found for run
       clk-11.
     - low
     - Add the study and the trial to ``runs/`` with their tables, and cite
       that record.
     - Answered. The comments cite runs/cts-16.rst and runs/cts-17.rst,
       which hold the study and the trials.
   * - P33
     - The project's skew check on a tree database still uses the kit's
       clock wire, and now fails a tree that passes once routed. On cts-16
       it reads 0.316 ns in core 2, 0.474 ns over ``clk`` and 3.059 ns of
       insertion (review query, kit estimates), while route-16 passes with
       0.173, 0.330 and 2.856 ns. On cts-15 its skew figures passed, and the
       routed tree failed them.
     - low
     - Let the check's placement-estimate mode apply the tree stage's clock
       wire from ``flow/halmahera_dmc/clock.tcl``, or state in its output
       that the estimate is not the tree stage's.
     - Fixed as proposed: the placement-estimate mode applies the tree
       stage's clock wire, scaled per corner. On cts-19 it reads 0.277 ns
       over ``clk`` at slow, where route-19's own extraction reads 0.419 ns
       (core 2 from 2.380 ns, core 3 up to 2.800 ns), so the estimate now
       reads a tree better than it routes.

Some concerns were checked and showed no fault:

- The clock wire is physical, not only fitted. On the route-16 extraction,
  the 1,465 clock nets over 100 um (291,562 um of route) fit 0.439 ohm/um of
  wire plus 20.1 ohm per via, and the tech LEF gives 0.103 ohm per square on
  Metal2 to Metal5 at 0.21 um, which is 0.49 ohm/um, with 20 ohm per cut.
  The kit's 2.49 ohm/um is close to the total resistance over length (1.97
  ohm/um), most of it in vias (about 78% on these nets). Most vias sit in the
  stacks at the pins and carry only a pin's capacitance, so on a long net
  they add little delay, while the kit's figure spreads them along the whole
  wire. The extracted clock wire has
  0.167 fF/um against the 0.145 fF/um used, so part of the fit rests on the
  kit's lower capacitance.
- Layers. The clock is routed 34.7% on Metal2, 54.8% on Metal3, 6.1% on
  Metal4 and 4.4% on Metal5 (384,883 um), and the route stage holds clock
  nets to Metal2 to Metal5, which share one sheet resistance. A move between
  them changes only the capacitance (Metal5 0.209 fF/um against 0.153 to
  0.164 fF/um in ``flow/corner_rc.tcl``). Metal1 and the top metals are not
  available to the clock, and no wide-wire rule is used.
- Fast corner. With the fitted wire, cts-16 predicts the routed group means
  within 0.004 to 0.020 ns at slow and 0.006 to 0.031 ns at fast (routed
  later at fast). route-16 reads 0.038 to 0.143 ns of group skew at fast,
  0.169 ns over ``clk``, and SRAM offsets of 0.354 to 0.418 ns, inside every
  limit. Per register the estimate is off by up to 0.157 ns at slow
  (``slice3.u_write_buffer.beats[2]``, behind the gate whose net goes round
  the column end, P17), and 357 of 10,443 registers by more than 0.1 ns. The
  routed group skews of cores 1 to 3 are 0.056 to 0.065 ns above the stage's
  estimate.
- Margins at sign-off's slow capacitance (route-16, scaled by 1.12):
  insertion 2.939 ns on ``clk`` and 2.725 ns on ``reg_clk``, group skews
  0.051, 0.196, 0.276, 0.174 and 0.271 ns, 0.349 ns over ``clk``. All are
  within their limits, with 0.061 ns left on insertion.
- Fanout. None of the 4,815 nets of the clock network drives more than 8
  pins. The three nets still split after the tree builder are strip root
  nets of the tree builder (``clock_strip_root_net_38``, ``_79`` and
  ``_80``), and no gate feed is split.
- SRAM trunks. The 31 ``buf_16`` stages read at most 0.099 ns at their
  inputs at slow (0.079 ns at typical), and ``A_CLK`` at most 0.053 ns
  against the macro's 0.595 ns. The longest trunk net is 496 um. A trunk
  shorter than 400 um gets one stage at its end, as before.
- Code of ``gate_feeds``. A chunk never exceeds 8 pins, a strip with 8 gates
  or fewer keeps one root at its end, a strip without gates makes no feed
  root, every feed root is held FIRM while the tree builder runs, and the
  root balance finds the new roots by their ``clock_strip_root_`` prefix.
- Code of the trim, by reading. The loads of the removed stage move to its
  input net, and the SRAM trunks stay on the group root, since the chain
  never takes them.
- Hold and setup on route-16's extraction. Func at fast reads -0.01 ns at
  ``slice3.u_write_buffer.beats[1].beat[55]`` ``SCD``, and shift at fast the
  same, within what the ECO round repairs. The worst input hold at fast is
  +0.15 ns.
- Port registers. Registers reached from the port buffers (through at most
  six buffers) are within -0.122 to +0.131 ns of the ``clk`` mean and -0.035
  to +0.013 ns of the ``reg_clk`` mean at slow, scaled or not, and within
  0.077 ns at fast, inside sign-off's 300 ps.
- Architecture. Every feed root hangs on its own group gate's net, so each
  functional gate and its registers keep their scan group. The register
  group's mean (2.669 ns at slow, 1.144 ns at fast) stays among the core
  groups' means (2.599 to 2.711 ns and 1.132 to 1.189 ns). In capture at
  slow ``test_clk`` spans 0.330 ns over its 10,443 group registers. The
  stage log shows ``test_clk`` 0.015 ns apart between the domains with no
  balance round, and 21 shift phase stages at 2.660 ns against the core
  groups' 2.665 ns. Shift at fast has no failing port check.

Not checked in this review:

- The ECO rounds, finish, views and sign-off of the trial. Every routed
  figure is of the route stage, and the rounds may reroute clock nets that
  they touch.
- The global-route view of the route stage. The latency of the input
  registers on global routes comes from the change's study, not from a
  session of this review.
- The fit on the signoff-15 tree (0.012 ns), which was not repeated.
- Shift at slow and typical, capture at fast and typical, and func timing at
  typical.
- The fixes proposed above, electromigration on the ``buf_16`` trunks and
  clock power.


Gate feeds behind their strip root and a clock wire scaled per corner
---------------------------------------------------------------------

The third trial (cts-17, runs/cts-17.rst) keeps each split gate feed root
at its strip end as a ``sg13g2_buf_16`` driving one root per cluster of
gates, sets the fitted clock wire for each corner with sign-off's
capacitance scale, and aims the SRAM offsets at 0.82 ns. It was reviewed on
the tree stage and route stage of the trial (cts-17, route-17) against the
second trial (route-16b). The review made its own nominal extraction of
route-17 and read it with the own clock check of commit 2bcf651, slow at
1.12 and fast at 0.88 times the capacitance, and ran read-only OpenROAD
queries and timing sessions: func at slow (nominal and scaled) and at fast,
shift and capture at fast, and clock-pin slew at typical and at slow.

On route-17 the own check passes in func and capture at slow and fast:
group skews 0.078 to 0.227 ns, 0.240 ns over ``clk``, insertion 2.849 ns on
``clk`` and 2.743 ns on ``reg_clk``, SRAM offsets 0.773 to 0.889 ns at slow
and 0.308 to 0.363 ns at fast. No clock pin is over 0.140 ns at typical
(worst 0.132 ns at the group gates' clock pins). The tree stage's group
means are within 0.004 to 0.012 ns of the routed ones, and routing moved the
SRAM offsets by -0.027 to +0.041 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - P34
     - A feed root whose gates form one cluster, or a cluster of a single
       gate, is still split. ``clock_strip_root_gates_46`` drives one gate
       (``datapath.staging[3].shift_gate``, 241 um away) and became a
       ``buf_16`` driving a ``buf_8`` (``_200``) placed 6 um from that gate.
       The net is still 241 um long, so a stage was added and no wire was
       saved. ``_185``, ``_190`` and ``_195`` also drive one gate each.
     - low
     - Leave a feed root unsplit when ``gate_clusters`` returns one
       cluster, and hang a single-gate cluster within
       ``clock_buffer_distance`` on the feed root itself.
     - Open. A change of the tree stage reruns every stage after it, so it
       waits for the next tree-stage run.
   * - P35
     - The route log reports 247 hold buffers, but 684 new
       ``sg13g2_dlygate4sd3_1`` cells (``hold22744`` to ``hold23428``)
       appear between cts.odb and route.odb. On route-16b the log and the
       database agree (462). In all, 1,586 hold cells take 25,899 um2, 2.27%
       of cell area (1.73% on route-16b, limit 8%). The tree stage added
       902, 172 of them at SRAM ``A_DIN``, the cost of the 0.82 ns aim. 343
       of the route stage's cells are on port paths, P31's cause.
     - low
     - Count hold cells from the database in the run record. P31's fix
       stays open.
     - Open. The own hold-buffer check counts from the final database.
   * - P36
     - Setup at slow with sign-off's capacitance is -0.26 ns on route-17
       (-0.12 ns on route-16). The worst endpoint is
       ``slice1.u_write_buffer.u_sram.u_macro/A_DIN[57]``, where ``_40320_``
       (``a22oi_1``) drives 0.203 pF with a 2.598 ns slew, then
       ``arbiter.cas_column[2]`` and ``dfi_address[5]`` at -0.24 ns. None
       comes from the clock: the macro's offset is 0.878 ns.
     - low
     - The ECO rounds on their own extraction must reach at least 0 before
       the change is merged.
     - Met by the first ECO round: +0.10 ns at slow on its own extraction
       with sign-off's capacitance (eco-17b, runs/cts-17.rst).
   * - P37
     - The clock-wire comment in ``flow/halmahera_dmc/clock.tcl`` still
       describes the fit at nominal capacitance (cts-16 against route-16,
       within 0.02 ns), while the stage now scales the capacitance.
     - low
     - Restate the comment with the scaled fit (within 0.012 ns, cts-17
       against route-17), and add the cts-17 record to ``runs/``.
     - Answered. The comment names the scaled fit of cts-17 against
       route-17, and the record is runs/cts-17.rst.

Against the earlier items: P28 is answered at the route stage. No feed net
or tap net is longer than 930 um routed (the longest spine tap net 690 um,
``clock_spine_tap_11``), and the worst load on a feed net reads 0.097 ns at
typical. P29 is answered (the table above). P30 stays open, since the trim
did not fire (``scan_group[3]`` ended 0.046 ns over the target, under half
of its 0.265 ns stage). P32 is answered for the new comments. P33 stays
open, since commit 2bcf651 changes only how the check reads a SPEF.

Some concerns were checked and showed no fault:

- Nested strip roots. ``strip_root_of`` walks from a gate to its cluster
  root, then to the feed root and the spine tap. ``balance_strip_roots``
  handles roots in depth order, and a feed root's delay is the least of its
  clusters' gaps. The root rounds settled at 127, 27 and 1 buffers.
- ``swapMaster`` and legalization. The feed roots were placed when swapped,
  the largest move in the first legalization was 42.2 um, and every cluster
  root lies in its feed root's strip, with no gate across a macro from its
  root (``_184`` ended 30 um east of strip 5, in the channel).
- Net types and fanout. Every new net is a clock net, and no clock net
  drives more than 8 pins. The fanout split still touches only three tree
  builder nets.
- Scan and test clocks. The new cells sit below the group gates, so shift
  and capture clocks are unaffected, and ``test_clk`` reaches the two
  domains 0.015 ns apart.
- The route and ECO stages look up no cell by these names.
- The scaled clock wire matches the corners that sign-off and the own check
  read. The tree stage does not use typical.

At slow with the scaled capacitance, 40 pins read 0.155 to 0.160 ns, all
``clkbuf`` inputs on ``clknet_0_clock_strip_root_net_63`` and ``_64``
behind the fanout split, a structure the change does not touch. No SDC sets
a clock-path slew limit, and sign-off's limit is at typical. The tree stage
still estimates signal wires at nominal capacitance at every corner, while
the route stage scales them; no failing case was found from it.

Not checked in this review: the ECO rounds, finish, sign-off, DRC and LVS;
shift at slow and typical; timing at typical; capture at slow (skew only);
electromigration.

Direct command across resets and starts
---------------------------------------

The RTL change answers a ``DCMD`` write by what happened on the DFI when a
reset or a start meets the command. ``dmc_config_shadow`` resets its
acknowledge toggle with the register domain's boundary reset and counts an
issue or a refusal only while ``core_ready`` is high, a new flop
``register_ready`` clears a waiting command while the register domain is in
reset, and a refusal (a command that meets the first cycle of a start)
travels with the acknowledge as a held flag, ``direct_rejected``. The
register file samples ``core_ready`` and the flag on the same ``reg_clk``
edge as the acknowledge. It was reviewed on its first form (commits
61053a0 and eb3d5e2) against the specification and the interface
description. The review ran the bench runs, ``make bench-misses`` with
seeds 1 to 10 and the x-check, and its own Icarus testbench: the start
race over 15 ``clk`` offsets of ``dfi_init_complete``, the same with
``rst_n`` at 31 offsets and four points in the cycle, and ``reg_rst_n`` in
each of 31 cycles of a direct command at two points in the cycle. Every
cycle of the two reset cases was also worked by hand. It did not run the
sign-off bench, coverage, mutants, timing, the crossing check or netlist
simulation. The items below are numbered within this section, apart from
the findings of the plan. R6 to R12 come from the later review of the
``CTRL.CKE`` change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - R1
     - A start race combined with ``rst_n`` is answered OKAY although
       nothing is issued. At ``reg_clk`` edge W the register file issues
       the command and ``begin_start`` fires, so ``running`` rises. With
       ``core_boundary_rst_n`` falling at the next ``clk`` edge, the
       refusal still toggles the acknowledge while ``core_ready`` is high,
       and ``running`` is reset before the register file reads it, so the
       one-shot check of the first form misses it and the write is answered
       OKAY with no command on the DFI.
     - medium
     - Send the outcome with the acknowledge: a flag beside the toggle,
       loaded with the refusal on the edge where the toggle counts, sampled
       beside it, and SLVERR on ``command_done & (~command_ack |
       rejected_sampled)``. Remove the one-shot flop.
     - Fixed in commit 97f369e. A directed simulation over 4,451 trials
       (``dfi_init_complete`` from -4 to +24 ``clk`` cycles around the
       write, each reset in every cycle at two points) passes, and fails on
       the first form with the two R1 cases. A second review of the fix
       alone found no fault in the flag's crossing (loaded only on the edge
       where the toggle flips, flop to flop into the register file, the
       same reset), and its own testbench of 5,771 trials, 135 of them
       start races, gave no OKAY without an issue and no SLVERR after one
       (the first form fails twice, at R1).
   * - R2
     - Neither the start race nor R1 has a bench test. The bench never
       places ``begin_start`` on the edge where the command is issued, so
       coverage and mutants say nothing about that term.
     - medium
     - A directed test that writes ``CTRL`` with ``RUN`` and ``CKE`` before
       ``INIT_DONE`` and sweeps ``dfi_init_complete`` across the ``DCMD``,
       with each reset in each cycle, checking that OKAY means issued.
     - ``direct_meets_start`` sweeps ``dfi_init_complete`` over 21
       cycles of the write and pulses each reset in each cycle where the
       start meets it. On the first form it fails with ``rst_n`` in cycle
       13, the R1 case.
   * - R3
     - A ``DCMD`` write dropped by ``reg_rst_n`` 3 to 0 ``clk`` cycles
       before its command reaches the DFI is still issued (62 runs), and
       never later. The interface description did not say so, and
       ``reset_direct_command`` accepted an issue at any time before
       ``CKE`` was written again.
     - low
     - State the bound in the Resets table (no later than the third
       ``clk`` cycle after ``reg_rst_n`` falls, or not at all) and check it
       in the test.
     - The Resets table now says that the command is issued before
       ``reg_rst_n`` ends or never, which the interface's reset lengths
       support, and ``reset_direct_command`` and ``reset_direct_delayed``
       check it. The latest issue seen in those tests was the third ``clk``
       edge after the fall. The three-cycle bound itself is not checked.
   * - R4
     - ``register_ready``, ``direct_ack_toggle`` and now
       ``direct_rejected`` are clocked by ``clk_group[1]`` and reset by
       ``reg_boundary_rst_n``, launched on the register domain's clock.
       This works because ``reg_clk`` edges fall on ``clk`` edges, but
       departs from the rule that such registers assert and release reset
       on their own clock edge. Recovery and removal on these pins, the
       arc from their reset to ``direct_valid`` and the path into
       ``axil_bresp`` are one-cycle paths between the related clocks.
     - low
     - Keep the design, and time these pins at slow and fast in func.
     - Sign-off times recovery and removal between the related clocks in
       every mode, and signoff-19 passes them at every corner. ``make
       check-reset-clear`` also times the clear arcs from both resets'
       synchronizers to the ports and the other domain at slow and fast in
       func. On signoff-21 removal at ``direct_rejected`` missed by
       0.002 ns at fast and the clear check failed at slow (S8). On
       signoff-22 both pass: removal there reads +0.084 ns at fast, and the
       ECO rounds would put a delay cell on any clear pin under the hold
       margin at fast.
   * - R5
     - The change touched ``rtl/`` only, and the interface description,
       ``signoff/pending``, the bench list and ``tb/tb.mk`` still described
       the failing test.
     - low
     - Update them with the change, and move ``reset_direct_command`` into
       the sign-off bench.
     - Done. The test runs in the sign-off bench, and
       ``direct_without_cke`` is the one test left in ``make
       bench-misses``.
   * - R6
     - With ``CTRL.CKE`` clear after both resets, a ``DCMD`` precharge-all
       is written and a ``CTRL`` write that sets ``CKE`` is queued behind
       it. The register file takes one transfer at a time and answers a
       ``DCMD`` only once its command is issued, and the core domain issues
       a command other than NOP only while ``CKE`` is set, so the
       ``DCMD`` is never answered, the ``CTRL`` write never passes, and the
       AXI4-Lite port waits until ``reg_rst_n``.
     - high
     - Refuse a ``DCMD`` with ``OP`` 1 to 4 while ``CTRL.CKE`` is clear,
       with SLVERR and nothing issued, judging ``OP`` after the strobe
       merge, and state it in the interface description.
     - Fixed by the refusal in ``dmc_regfile``. ``direct_without_cke``
       covers it and is now a run of the sign-off bench, where it passes
       (run function-18). Its scenario and its
       hang check are those of the listed miss, and its expected ``DCMD``
       response changed from OKAY to SLVERR with the revised interface. It
       also checks a precharge-all after ``CKE`` is set and an ``OP`` taken
       from the held byte, issued with ``CKE`` set and refused with ``CKE``
       clear. The revised test fails on the previous RTL with the hang
       (cycle 459) and passes on the change.
   * - R7
     - A NOP written to ``DCMD`` with ``CTRL.CKE`` clear is issued, as the
       interface required, but ``dmc_refresh`` drives ``dfi_cke`` from
       ``cke_enable | running | maintenance_grant``, so ``dfi_cke`` is high
       in the NOP's cycle alone. This breaks the ``dfi_cke`` description
       (low until ``CTRL.CKE`` is set), the testbench's rule that a command
       needs ``dfi_cke`` high before it, and the DDR2 minimum CKE pulse
       width. A NOP taken from the held ``OP`` byte does the same.
     - medium
     - Refuse every ``DCMD``, NOP included, while ``CKE`` is clear, and
       take ``maintenance_grant`` out of ``dfi_cke``.
     - Fixed in commit 954050b. ``direct_nop_without_cke`` expects SLVERR
       with nothing issued and ``dfi_cke`` low, and passes in ``make
       bench-runs`` on commit dc3092a, where it runs in the registers run
       of the sign-off bench list.
   * - R8
     - A refresh falls due while a ``CTRL`` write stops the controller and
       clears ``CKE`` together. ``STATUS.RUNNING`` falls on idle traffic
       without waiting for the refresh, after which ``dfi_cke`` follows
       ``CKE`` low, and the REF that follows the refresh precharge-all is
       issued with ``dfi_cke`` high for its cycle alone. A sweep of the
       stopping write over 24 launch cycles, 0 to 46 ``clk`` cycles before
       the refresh fell due and with rows open on every core, hit it at the
       4 launches 16 to 22 cycles before, each time with the REF 4 cycles
       after its PREA.
     - medium
     - Let the refresh wait while ``CKE`` is clear, keeping its PREA, and
       complete it once ``CKE`` is set again, ahead of any direct command
       and of the PREA of a start.
     - Fixed in commit 954050b by the request gate of R10.
       ``stop_clears_cke`` runs the sweep and no longer reports a command
       without ``dfi_cke``. It passes in the sign-off bench since R12 was
       resolved (run function-19).
   * - R9
     - The interface says that unstrobed ``DCMD`` bytes keep the value of
       the last waiting ``DCMD`` write, and 0 after ``rst_n``, while the
       Resets table says that ``reg_rst_n`` returns every register to its
       default. After a precharge-all and ``reg_rst_n`` alone, a ``DCMD``
       with its ``OP`` byte strobe low is issued as a precharge-all, not as
       a NOP.
     - low
     - State in the direct command description and the Resets table that
       ``reg_rst_n`` leaves the held bytes as they were.
     - Fixed in the interface description. ``direct_without_cke`` checks
       the held ``OP`` through each reset alone and passes in ``make
       bench-runs`` on commit dc3092a.
   * - R10
     - In the intermediate form of the change, a refresh that had waited
       for ``CKE`` was requested as soon as ``CKE`` was set, and its
       command went out one cycle after ``dfi_cke`` rose. DDR2 needs tXP
       (2 tCK) after power-down exit, so ``dfi_cke`` must be high in the
       command's cycle and the two before.
     - medium
     - Drive ``dfi_cke`` through two flops from ``CTRL.CKE | running`` and
       pass the maintenance request flop only when the wanted level, the
       first flop and ``dfi_cke`` are all high.
     - Fixed in commit 954050b. The DFI device model of the testbench now
       requires ``dfi_cke`` high in a command's cycle and the two before.
       With ``tests/cases/refresh_gate_without_dfi_cke.patch`` applied,
       which drops the ``dfi_cke`` term of the gate, ``stop_clears_cke``
       reports a command with ``dfi_cke`` low two cycles before it at the
       launches 16 and 18 cycles before the refresh.
   * - R11
     - The intermediate form gated the maintenance request with
       ``dfi_cke`` combinationally in the cycle of the one-cycle grant,
       which adds logic to the grant path whose budget is 5.9 ns.
     - medium
     - Apply the gate before the request flop ``maintenance_valid``, so
       the grant cycle sees a register.
     - Fixed in commit 954050b. No synthesis or timing run has been made
       of the change.
   * - R12
     - A ``CTRL`` write that sets ``RUN`` and ``CKE`` together meets a
       refresh that waited through a stop with its PREA kept. The REF goes
       out first and the start's PREA tRFC later, but ``running`` in
       ``dmc_config_shadow`` is ``state_next != STOPPED``, so
       ``STATUS.RUNNING`` reads 1 during the wait, before the start's PREA.
       The interface says that it reads 1 after that PREA.
     - medium
     - State in the interface description that ``STATUS.RUNNING`` reads 1
       from the cycle a start is taken until a stop completes, that the
       start's PREA follows once tRPA, and tRFC of a refresh that it meets,
       allow, and that the AXI4 ports open only after that PREA. The RTL is
       unchanged. A trial form that raised ``STATUS.RUNNING`` from the
       start's PREA alone failed ``registers``, because a ``RUN`` written
       after a stop that meets a start still waiting for its PREA was
       dropped.
     - Fixed in the interface description (Operating state and the AXI4
       port rules). As with R6, the expectation of ``stop_clears_cke``
       changed with it, and its scenario and other checks are kept. It now
       expects ``STATUS.RUNNING`` to read 1 once the start is taken, and
       ``awready``, ``arready`` and ``wready`` of a new write low on every
       core from the start's ``CTRL`` write to its PREA. The test runs in
       the sign-off bench, with ``refresh``, and ``make bench-misses`` lists
       no test. Run function-19 passes with 12 bench runs, 100% of lines
       and branches, 27 of 30 mutants caught (19 of 20 control) and the same
       four survivors. With ``tests/cases/start_ports_open_before_prea.patch``
       applied to a copy of the RTL, which opens the ports when the start is
       taken, the test fails from the first start on (``core 0 accepts
       requests before the PREA of the start``).

The review found no fault in the four-state behaviour (after both resets
the new flops are 0, and the unreset ``ready_sampled`` is read only while a
command waits) or in scan (the new flops take their reset from
synchronizer outputs that are bypassed to the reset port in ``test_mode``,
and they are plain scan flops), nor in the register map, refresh, ECC
reporting or start and stop.

The refusal of a ``DCMD`` while ``CTRL.CKE`` is clear adds one term to
``command_refused`` in ``dmc_regfile``. It was reviewed against the revised
direct command description by working the cases of a merged ``OP``, a NOP, a
``CTRL`` write that clears ``CKE``, each reset meeting the write, a start
and the test modes, and by the bench runs, ``make bench-misses`` and a copy
of the testbench with two extra cases. It found R7 to R9. The reset, start
and direct command runs of the bench print the same lines on the RTL before
and after the refusal. No ``DCMD`` was found that can still wait on a later
write: a command accepted with ``CKE`` set waits only for
``dfi_init_complete`` and its timing, since no ``CTRL`` write can pass it
and ``reg_rst_n`` drops it. A refusal is answered as soon as its W handshake
is judged and changes neither the toggle nor the held bytes, so nothing is
issued after SLVERR, and no OKAY without an issue was found. The term
``(dfi_cke & cke_enable)`` of ``direct_wanted`` in ``dmc_refresh`` was
removed. The request gate covers it, because a waiting command passes only
while ``CTRL.CKE | running`` is high, so ``reg_rst_n`` clearing ``CKE``
still stops a waiting command at once. The refusal term adds no flop and no
crossing. The new flop ``cke_level`` is reset with ``dfi_cke`` by the
boundary reset, and scan and the test modes were not reviewed again for it.
R10 and R11 were found in the change to ``dfi_cke``, and R12 by the bench
on the merged change. The review itself did not run the sign-off bench,
coverage, mutants, the x-check, timing or netlist simulation. The sign-off
bench, coverage and mutants were run afterwards on the merged change (run
function-18) and pass, with the same four surviving mutants. The x-check,
synthesis, timing and netlist simulation of it were not run.

Clock trim of lone early registers
----------------------------------

The last ECO stage buffers the clock pin of a register that arrives more
than 0.15 ns under its group's mean at slow, when every check at the
register keeps 0.05 ns after a stage of 0.13 ns. It answers run checks-19b,
where one core 2 register alone on a strip root's net set the spread over
``clk`` to 0.419 ns. The change was reviewed from its source, with the
specification's clock targets, before any layout ran it. The review read
the scripts and ran no tool. The items are numbered within this section.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - T1
     - The trim runs after both ECO rounds and no timing repair follows, so
       a register whose hold or setup leaves less than 0.18 ns is left
       untrimmed and the spread stays over its limit. The lead is measured
       on the second round's extraction, not on the route stage's where the
       case was found.
     - medium
     - Trim in the first ECO round, ahead of its timing repair, or report
       a refused trim.
     - Open in part. A refused trim is reported as left untrimmed. On
       signoff-19 the trim fired on the second round's extraction and took
       the spread over ``clk`` from 0.424 to 0.333 ns at slow, with +0.185
       ns left at the register (eco-final-19). The trim still sits in the
       last stage, with no repair behind it.
   * - T2
     - The slack test is made once, before the stage's other buffers and
       on a nominal stage delay, and the trimmed register is never timed
       again.
     - medium
     - Report the slack at each trimmed register after every extraction.
     - Fixed. Each pass reports the trimmed register's latency and worst
       check, marked VIOLATED when it is negative. No repair follows.
   * - T3
     - Nothing shows whether the group spreads improved at slow and fast.
     - medium
     - Report every group and domain before and after.
     - Fixed. The stage reports each group's range and each domain's
       spread at slow and fast before the trim and after every pass.
   * - T4
     - The trigger is a lead on the group mean, not the spread against its
       limit, so a group that meets its limits can be trimmed, and a
       register that sets a domain minimum at 0.14 ns under its mean is not.
     - low
     - Trim only where a spread nears its limit.
     - Open.
   * - T5
     - The slacks of later candidates were read on a network already
       edited for earlier ones.
     - low
     - Choose every candidate first, then edit.
     - Fixed.
   * - T6
     - Every early register on one leaf net gets a buffer of its own.
     - low
     - Put one stage ahead of the net when all its registers qualify.
     - Open.

The new net from the trim buffer to the register has no routing rule. The
review found the measurement sound (the group's own clock, the mean of
early and late, the same definition as the own clock check), found that
the checks a later clock costs are exactly those the test reads (hold and
removal at the register's inputs, setup of what it launches, in the flow
SDC that covers every mode at slow and fast), and found the loop control
and the legalization of the new buffer sound. It did not check the real
stage delay, the slacks on a routed database, or sign-off's port skew.

On route-19's extraction, in a session that applied the trim with placement
estimates for the changed nets, the register moved from 2.380 to 2.476 ns
at slow.

Read rate, spacing after a core reset and reset assertion
---------------------------------------------------------

Commit bc882b8 changes three units and the SDC. ``dmc_read_buffer`` holds
four credits, enough for the four cycles from a beat's issue to the return
of its credit, and registers the readiness of the slot behind the current
one, which it uses in the cycle after the pointer moves. The R skid of
``dmc_axi_front`` holds three beats. ``dmc_arbiter`` starts ``rfc_count`` at
255 after ``rst_n``. ``dmc_reset_sync`` samples the pin in its first stage
only, and no flop has an asynchronous clear. The SDC bounds the reset pins
to that stage, bounds each reset tree in the flow SDC, and adds a 0.25 ns
pin offset to the crossings between ``clk`` and ``reg_clk``.

The change was reviewed from its diff, the surrounding RTL, the
specification and the interface manual before its layout ran. The review
ran a unit testbench of ``dmc_axi_front`` with its read buffer under Icarus
at ``OUTSTANDING`` 8, 16 and 24, about 25 runs of 3,000 reads with full,
narrow, wrapping and failed reads, returns out of order with word errors
and ``rready`` from 20 to 100%. It checked every beat's ID, data, response
and ``rlast`` and, in every cycle, that credits, beats in flight, the skid
and the R register add up to four. Every run passed, and the same bench
failed on four broken variants (five credits, the wrong following slot, a
following slot always ready and a skid of two). It also enumerated reset
pulses of 0 to 4 cycles with a metastable first stage, ran the arbiter
across a reset with tRFC 255, and read the SDC's patterns on the synthesis
netlist in OpenSTA. It did not run the project's bench, the formal
proofs, the two new check scripts or any layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - S1
     - ``sync_second`` and ``boundary_held`` both sample ``sync_first``. A
       pulse on the pin that is never cleanly sampled low can resolve
       differently in the two, and reset the boundary registers for one or
       two cycles while the internal reset never asserts (11 cases in the
       enumeration). A cleared ``axi_rvalid`` with the skid still popping
       would then lose credits. Such a pulse is shorter than the
       specification's minimum.
     - low
     - Let only ``sync_second`` feed ``boundary_held`` and derive the
       minimum lengths again, which leaves ``reg_rst_n`` one cycle short of
       its 8, or keep the design for pulses of the specified length.
     - Closed. ``boundary_held`` samples ``sync_second`` only (c09f535),
       and the stage sum, and with it the ``reg_rst_n`` minimum, is now 9
       ``reg_clk`` cycles. A pulse that ``sync_second`` holds low for one
       cycle, shorter than the minimum, still resets the boundary
       registers alone. Sign-off's crossing check passes on signoff-22.
   * - S2
     - The hold-off covers every spacing between commands, since every
       grant passes ``rfc_ready`` and every other timer is at most 33
       cycles. It does not cover what a reset does to the device itself.
       The boundary reset drops ``dfi_cke`` at once, possibly during a
       burst, and ``banks_open`` restarts at 0, so a REF or MRS written
       first after the reset could reach a device with open rows.
     - low
     - State that a core reset needs the full device initialization.
     - Closed. The Resets table of the interface manual asks for the
       initialization, starting with PREA, before ``CTRL.RUN``. The drop of
       ``dfi_cke`` is as the specification gives it.
   * - S3
     - A ``DCMD`` written just after ``rst_n`` waits up to about 257
       cycles, and the AXI4-Lite port takes no other transfer meanwhile.
       No status bit shows the wait.
     - low
     - Document the wait.
     - Closed. The interface manual's Resets table gives it.
   * - S4
     - Nothing clears the boundary registers from the pin any more, so the
       DFI and AXI4 outputs keep their power-up values until the second
       ``clk`` edge of the reset.
     - low
     - Document it.
     - Closed. The integration notes (Resets) and the interface manual
       state it.
   * - S5
     - Comments and notes still describe the synchronizer's first two
       stages as cleared by the pin. The flow SDC's comment on the
       tester's launch names recovery and removal checks at the first
       stages and a 1.24 ns slack of run sdc-17.
     - low
     - Restate them.
     - The integration notes are restated. The flow SDC comment is open,
       since any change to the flow SDC reruns every stage.
   * - S6
     - In shift and capture the flow SDC keeps the tester's setup and hold
       check to ``sync_first``, whose output the bypass leaves unused. Hold
       slack there is +0.012 ns with ideal clocks, so repair may add hold
       buffers on the reset pin for no check.
     - low
     - A false path with its reason in the test modes.
     - Open, for the same reason as S5.
   * - S7
     - The reset-tree bounds of 2.0 and 2.4 ns carry a reason but are not
       derived from a budget.
     - low
     - Derive them.
     - Open. ``make check-reset-clear`` times the paths they stand for on
       the final layout. On signoff-22 the 2.0 ns bound reads -0.17 ns
       at the clear pins of ``dfi_wrdata`` in the flow SDC after
       ``eco_final``, while the clear check passes.
   * - S8
     - ``slice_idle`` of each core slice is reset by the core's internal
       reset and feeds ``STATUS.IDLE`` in the AXI4-Lite read data, so its
       clear arc reaches ``axil_rdata`` within one cycle after the reset
       tree. Found by ``make check-reset-clear`` on signoff-21: -1.180 ns
       at slow through ``slice1.slice_idle``.
     - medium
     - Reset the registers read by the register file with the boundary
       reset, or pass them through boundary registers.
     - Closed. ``STATUS.IDLE`` is read from ``status_idle`` in
       ``dmc_config_shadow``, a register on the core's boundary reset
       (c09f535). ``make check-reset-clear`` passes on signoff-22, with
       +0.362 ns at worst at slow and +0.279 ns at fast.
   * - S9
     - The read issue that enables the read buffer's SRAM now chooses
       between the current and the following slot's readiness on
       ``pointer_moved`` and ANDs ``read_valid``, which the review found
       redundant. Sign-off misses setup at ``A_MEN`` by 0.108 ns at slow
       on signoff-21.
     - medium
     - Drop ``read_valid`` from the choice and register the chosen
       readiness.
     - Closed. The macro enable is ``arrived_valid`` or ``issue_ready``,
       one gate from ``arrived_valid`` (c09f535), and ``eco_final`` now
       buffers slow stages on any path under zero setup slack.
       ``read_valid`` stays in the choice. Setup passes on signoff-22
       (+0.065 ns at worst in func at slow, at ``axi3_arready``).
   * - S10
     - On signoff-22 four write-buffer registers of core 2
       (``slice2.u_write_buffer.beats[3].beat[50]`` to ``[53]``) reach
       3.031 ns at slow, 0.494 ns after the earliest of their group. Their
       branch leaves ``clock_gate_driver_139`` on a 0.356 pF net shared with
       another strip root, so the root delay buffer at its end
       (``clock_root_delay_402``) takes 0.472 ns once routed, and the tree
       stage had balanced it on placement estimates with two skew buffers
       more.
     - medium
     - Split the gate driver's net by strip before the root rounds, or
       let ``eco_final`` trim late registers as well as early ones (T4).
     - Worked round. ``eco_final`` takes skew buffers out ahead of
       registers more than 0.15 ns past their group's mean (6c65d54), and on
       signoff-23 the skew check passes (core 2 0.255 ns, domain 0.363 ns,
       insertion 2.872 ns). The shared net at the tree stage is not split.
