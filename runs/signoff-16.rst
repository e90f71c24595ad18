signoff-16: SRAM outputs buffered from 70% in the second ECO round
===================================================================

Commit 0f75b4d lowers the share of the capacitance limit from which the
second ECO round puts a buffer at an SRAM output, from 85% (54.4 fF) to 70%
(44.8 fF). SRAM inputs keep their 85% slew threshold, and the first round
is unchanged.

Run eco2-16 took the database and extraction of eco-14 (commit d6b03e8) as
its first round, as signoff-15 did, and ran the second round of commit
0f75b4d on them with ``make -o`` on the first round's stamp and database,
then ``make finish views``. ``signoff run signoff/halmahera_dmc.toml
--record`` then ran on that build twice. The first run still had the
electrical row in ``signoff/pending`` and ended SIGNOFF FAIL on that alone
("nothing fails under the pending row halmahera_dmc:electrical: remove the
row"). The second, with the row removed as committed with this record,
ended SIGNOFF PASS. The own checks ran between them on the same build.

Cause
-----

On signoff-15, ``A_DOUT[32]`` of the core 1 read buffer's SRAM read
64.99 fF against its 64 fF limit at slow. A scratch session read every
SRAM pin on eco-14's database with its extraction and on eco2-15's with
its own, each scaled for slow as the flow scales it. Among the SRAM outputs
that neither round changed, the load grew by up to 14.2 fF:

.. list-table::
   :header-rows: 1

   * - SRAM output
     - eco-14
     - eco2-15
   * - ``slice1.u_read_buffer`` ``A_DOUT[32]``
     - 50.76 fF
     - 64.99 fF
   * - ``slice1.u_read_buffer`` ``A_DOUT[28]``
     - 47.76 fF
     - 60.45 fF
   * - ``slice0.u_read_buffer`` ``A_DOUT[24]``
     - 51.49 fF
     - 59.85 fF
   * - ``slice3.u_read_buffer`` ``A_DOUT[5]``
     - 44.38 fF
     - 52.68 fF

The wire of ``A_DOUT[32]`` kept its length (184.2 and 184.4 ohm in the two
SPEF files), but its coupling rose from 10.8 to 33.8 fF (unscaled), 14.9 fF
of it to ``sram_read_data[28]``, which the second round routed beside it.
So a net that a round leaves alone can still gain about 14 fF from its
neighbours' new routes. SRAM inputs grew by up to 0.057 ns of slew in the
same comparison, inside the 15% left by the 85% threshold.

The second round
----------------

.. code-block:: text

   eco: before the edits, extracted parasitics
   worst slack max 0.02
   worst slack min 0.07
   [INFO RSZ-0038] Inserted 21 buffers in 30 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: slice1.u_read_buffer.u_sram.u_macro/A_DOUT[32] drives 50.8 fF, sg13g2_buf_4 at the pin
   eco: slice1.u_read_buffer.u_sram.u_macro/A_DOUT[28] drives 47.8 fF, sg13g2_buf_4 at the pin
   eco: buffers beside 0 slow stages and at 49 pins near or over their limits
   eco: after the edits, extracted parasitics, global routes for changed nets
   worst slack max 0.09
   eco: 76 new or resized cells, 150 nets on new global routes, 54797 nets on the route stage's guides
   [INFO ANT-0002] Found 24 net violations.
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0002] Found 0 net violations.
   eco: after the edits, extracted parasitics
   worst slack max 0.14
   worst slack min 0.07

The round buffered 46 SRAM outputs and 3 inputs (8 in eco2-15) and changed
76 cells (35). Its antenna loop took a third detailed route to clear the
last two nets. On its own extraction the largest SRAM output load is
47.95 fF and the slowest SRAM input edge 0.553 ns.

Sign-off
--------

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   SIGNOFF PASS halmahera_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15
     - signoff-16
   * - worst setup slack, func slow
     - +0.123 ns
     - +0.142 ns (``arbiter.cas_valid`` to ``dfi_wrdata[76]``)
   * - worst setup slack, shift and capture slow
     - +0.586 ns, +0.729 ns
     - +0.553 ns, +0.711 ns
   * - hold, func slow / typical / fast
     - +0.133 / +0.100 / +0.068 ns
     - +0.121 / +0.092 / +0.062 ns
   * - hold at fast, shift and capture
     - +0.078 ns, +0.063 ns
     - +0.078 ns, +0.058 ns
   * - pins over the slew or capacitance limit, any corner
     - 1 (``A_DOUT[32]``, slow)
     - 0
   * - largest SRAM output load, slowest SRAM input edge (slow)
     - 64.99 fF, not recorded
     - 47.95 fF (core 1 queue ``A_DOUT[14]``), 0.553 ns (core 2 queue
       ``A_DIN[12]``, limit 0.5952)
   * - power on the write workload; clock share
     - 106.6 mW; 47.6 mW
     - 106.6 mW; 47.5 mW
   * - IR drop at that power (sign-off)
     - 0.410%
     - 0.410% (VSS), 0.356% (VDD)
   * - cell area, wire length
     - 1,147,945 um2, 4,266,354 um
     - 1,148,600 um2, 4,267,330 um

Own checks
----------

The own checks ran with ``make -k -j 6`` on the same build, with ``-o`` on
the first round's stamp and database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check (RTL and final netlist)
     - 35 control outputs known in each of 64 cycles after reset, PASS
   * - scan shift, 16 chains, read from the chain description
     - 10,435 flops, no lockup latch, 795 shifts each, PASS
   * - floorplan and scan targets (placed database)
     - PASS
   * - IR drop at 1.25 times the power
     - func 0.479% (VSS), shift 0.168% (VSS), PASS
   * - hold buffers
     - 18,975 um2, 1.65% of cell area, PASS
   * - TopMetal2 spacing, keep-out
     - PASS, PASS
   * - LEF abstract, view SDC
     - PASS, PASS
   * - Liberty views against the block
     - PASS in all seven sessions
   * - clock skew, insertion, SRAM offset
     - FAIL: at slow 0.098 to 0.325 ns within a group (core 0 0.271,
       core 1 0.325, core 2 0.321, core 3 0.211, register 0.098), 0.511 ns
       over clk, insertion 3.166 ns on clk and 3.149 ns on reg_clk, SRAM
       offsets 0.793 to 0.917 ns; at fast 0.046 to 0.138 ns and 0.164 ns
       over clk
   * - clock pin slew
     - not applicable, since no SDC sets a clock-path slew limit
   * - flow SDC against the sign-off modes
     - FAIL, the 12 recovery checks at the reset synchronizers that the
       flow SDC leaves out on purpose

The round made no clock change, and its detailed route rebuilt the clock
nets on their guides, which moved the group skews by up to 0.015 ns.

Not run or not checked
----------------------

- The first round of commit 0f75b4d was not run. Its steps and thresholds
  are those of eco-14, whose first round matched line for line up to
  legalization when restarted on commit e12d411 (runs/signoff-15.rst).
  ``make signoff`` from a clean checkout runs both rounds.
- The integration notes keep the figures of signoff-14 (insertion-snap14,
  pins-snap14). This round inserted only data-path buffers and moved no
  pin, and the insertion delays were not measured again.
- Release 1.0 was not attempted. ``signoff/pending`` still holds the clock
  tree, the reset case and the flow SDC rows.
