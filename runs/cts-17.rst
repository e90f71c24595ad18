cts-17: gate feeds split behind their strip root, clock wire scaled per corner
==============================================================================

The second clock trial (cts-16b, runs/cts-16.rst) met the own clock limits
at its route stage on nominal capacitance, but nine clock pins on four
spine tap nets reached 0.203 ns at typical, above sign-off's 0.150 ns, and
one SRAM offset read 1.005 ns with the capacitance that sign-off uses at
slow. This third trial changes the tree stage in three places, on the
placement of signoff-15 (the same placement as signoff-16), and runs it
through the route stage and the first ECO round.

Cause
-----

The second trial split an oversized gate feed after the tree builder by
moving its root in among the first cluster of gates and hanging a new root
for every further cluster on the same spine tap net. The balance then put
the root-delay ``buf_2`` chains at those roots. A tap net that had run from
the spine to one strip end now ran the width of the strip to every cluster,
up to 1,160 um half-perimeter (``clock_spine_tap_52``, ``_21``, ``_35``,
``_13``), and the pins at its far end slewed in 0.15 to 0.20 ns at typical.

Both trials balanced on the fitted clock wire with nominal capacitance,
while sign-off scales extracted capacitance by 1.12 at slow. Read that way,
route-16b has 0.313 ns in the core 1 group and 1.005 ns at the
``slice0.u_read_buffer`` macro. The own clock check read the hand-off SPEF
unscaled until commit 2bcf651 and now reads each corner as sign-off does.

Fix
---

- A feed root with more than 8 gates, or a gate more than 200 um away,
  stays at its strip end, becomes a ``sg13g2_buf_16`` and drives one
  ``buf_8`` root per cluster of gates (at most 8 within 100 um), placed
  among them. Every gate of a split feed is one stage later, and the
  balance delays the other roots of the group to match. The tap nets keep
  to the strip ends.
- The fitted clock wire (0.5 ohm/um, 1.45e-4 pF/um) is set for each corner
  with the capacitance scaled by 1.12 at slow and 0.88 at fast.
- The SRAM offset aim is 0.82 ns with a trim above 0.87 ns (0.85 and 0.90
  ns before), since routing moved the offsets by -0.03 to +0.09 ns in the
  two earlier trials.

The code is commit 98c7161 on top of the second trial.

Tree and route stages
---------------------

Nine of the twelve feed roots were split, with 23 cluster roots behind
them. The longest spine tap net is now 594 um half-perimeter
(``clock_spine_tap_52``, 1,161 um in cts-16b), and the longest net of a
split root 881 um with five pins (``clock_strip_root_gates_32``). The
register trees were balanced to 2.695 ns at slow (2.566 ns in cts-16b, with
nominal capacitance and one stage fewer on split feeds). At the tree stage
the SRAM offsets read 0.775 to 0.868 ns.

The route stage's own figures came from its database, extracted as
``flow/extract.tcl`` does (nominal rules), and read by the own clock check
of commit 2bcf651 with sign-off's scale at each corner. Setup and hold were
read on the same SPEF in scratch sessions with the func SDC.

.. list-table::
   :header-rows: 1

   * - Route stage, extracted, sign-off's capacitance
     - route-16b
     - route-17
   * - own clock check, func and capture, slow and fast
     - FAIL (core 1, SRAM offset)
     - PASS
   * - group skew at slow, register / core 0 / 1 / 2 / 3
     - 0.078 / 0.213 / 0.313 / 0.216 / 0.204 ns
     - 0.078 / 0.183 / 0.227 / 0.197 / 0.199 ns
   * - skew over ``clk`` at slow
     - 0.354 ns
     - 0.240 ns
   * - insertion ``clk`` / ``reg_clk`` at slow
     - 2.864 / 2.633 ns
     - 2.849 / 2.743 ns
   * - SRAM offsets at slow
     - up to 1.005 ns
     - 0.773 to 0.889 ns
   * - group skew and skew over ``clk`` at fast
     - 0.065 to 0.172, 0.172 ns
     - 0.061 to 0.111, 0.111 ns
   * - worst clock-network pin slew at typical (limit 0.150 ns)
     - 0.203 ns, 9 pins over 0.150 ns
     - 0.132 ns, none over 0.140 ns
   * - hold cells added by the tree stage / the route stage
     - 741 / 462
     - 902 / 684 (the route log reports 247)
   * - func setup / hold at slow, hold at fast
     - -0.42 / +0.13 / +0.03 ns
     - -0.26 / +0.18 / +0.05 ns

The worst typical slews are now at the group gates' clock pins and the
shift phase delay (0.132 ns), which the earlier trees share. The setup miss
of -0.26 ns (TNS -1.99 ns) is at ``slice1.u_write_buffer`` ``A_DIN[57]``,
a macro input whose clock now comes 0.03 ns earlier than on route-16b. The
route stage's detailed route ended with 0 violations and 38 antenna nets,
which the ECO stage repairs.

First ECO round
---------------

The first attempt (eco-17a) stopped in legalization with DPL-0033. The
round trims the shift phase registers' delay chain at fast, and here it
added one ``buf_2`` stage for the first time in any run. The stage was made
before the round took its list of cells as routed, so it was held in place
during legalization and overlapped ``clock_control.shift_phase[0]``, the
register it drives. Commit a848be4 counts those stages as new cells, so
they are legalized and their nets routed, and a round whose only edit is
such a stage is no longer passed over. The second attempt (eco-17b) ran
through.

eco-17b put buffers beside 5 slow stages and at 48 pins near or over
their limits, and its repair added 135 buffers and 5 sizes for slew and
capacitance, 30 buffers for setup and 24 hold buffers, 278 new or resized
cells in all. It routed 588 nets afresh and kept the route stage's guides for 53,809.
It ended with 0 router violations and 0 antenna nets after two diode
rounds. On its own extraction, read with sign-off's capacitance, the func
setup went from -0.26 ns to +0.10 ns at slow and hold is +0.06 ns at fast.

.. list-table::
   :header-rows: 1

   * - Own clock check, sign-off's capacitance
     - route-17
     - eco-17b
   * - group skew at slow, register / core 0 / 1 / 2 / 3
     - 0.078 / 0.183 / 0.227 / 0.197 / 0.199 ns
     - 0.078 / 0.180 / 0.229 / 0.205 / 0.188 ns
   * - skew over ``clk`` at slow
     - 0.240 ns
     - 0.243 ns
   * - insertion ``clk`` / ``reg_clk`` at slow
     - 2.849 / 2.743 ns
     - 2.841 / 2.746 ns
   * - SRAM offsets at slow
     - 0.773 to 0.889 ns
     - 0.767 to 0.888 ns
   * - worst clock-network pin slew at typical
     - 0.132 ns
     - 0.133 ns
   * - func setup at slow / hold at fast, own extraction
     - -0.26 / +0.05 ns
     - +0.10 / +0.06 ns

The check passes in func and capture at slow and fast. The second ECO
round, finish, views and sign-off were not run on this trial, since the
flow's RTL and SDC changed at the same time and the next layout is built
from synthesis.

Review
------

The design review of the change (*Halmahera-DMC design review*, Gate feeds
behind their strip root and a clock wire scaled per corner) found P28 and
P29 answered on route-17 and no fault in the nested roots, the cell swap,
net types, fanout or the test clocks. Its items are low: a feed whose gates
form one cluster is still split (P34), the route log's hold-buffer count
disagrees with the database (P35), setup at slow must be met by the ECO
rounds (P36), and the clock-wire comment still describes the unscaled fit
(P37). P34 and P37 change inputs of the tree stage and wait for its next
run.

Not run or not checked
----------------------

- Shift mode in the clock check, as for every run.
- Slew at slow and fast. Only typical carries a limit.
- The group-balance trim did not fire here either (core 3 was 0.046 ns
  over the target, under half of its 0.265 ns stage), so its SRAM floor is
  still not exercised.
