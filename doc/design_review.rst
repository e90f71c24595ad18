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
