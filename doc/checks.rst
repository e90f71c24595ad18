Halmahera-DMC back-end checks
=============================

The block's own back-end checks measure the targets of the specification
that the sign-off command does not: the hold-buffer area, the clock skew,
insertion delay and SRAM clock offset, the clock-path slew where an SDC
limits it, TopMetal2 wide-line spacing, the keep-out, the reset clear paths
and the window between ``clk`` and ``reg_clk``. ``make signoff`` runs all
seven through ``make backend-checks`` on the final layout
(``build/halmahera_dmc/final/final.odb`` and ``final.gds``, with the
hand-off SPEF of each corner from ``build/halmahera_dmc/views``). Each check
writes its report to ``build/halmahera_dmc/checks`` and ends with a line
``check_NAME: PASS`` or ``check_NAME: FAIL``. A missing or unreadable input,
an OpenROAD session that stops early or prints a line the check cannot
parse, and a report section with nothing in it all end in ``FAIL``.

Bars
----

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Bar
   * - ``check-hold-buffers``
     - hold buffers under 8% of cell area
     - delay cells and cells named ``hold*`` by the resizer, over every
       standard cell less fill and decap, below 8.0%
   * - ``check-clock-skew``
     - skew and insertion delay per scan group and clock domain
     - skew at most 0.30 ns within a group and 0.40 ns over a domain, in
       func and capture, at slow and fast; functional insertion delay at
       most 3.0 ns at slow. Registers are every load below a group gate
       that is not a tree cell, an SRAM or an antenna diode
   * - ``check-clock-skew``
     - SRAM clock offset
     - every macro clocked 0.70 to 1.00 ns ahead of its 32 nearest registers
       at slow, and 0.25 to 0.70 ns at fast
   * - ``check-clock-slew``
     - clock-path slew where the SDC limits it
     - slew at every clock-tree pin within the smallest
       ``set_max_transition -clock_path`` on its clocks, in every mode at
       slow, typical and fast
   * - ``check-topmetal2``
     - TopMetal2 spacing (the kit's TM2.bR)
     - 5 um between TopMetal2 lines where one is wider than 5 um and they
       run side by side for over 50 um, on every TopMetal2 drawing shape
   * - ``check-keepout``
     - nothing in the keep-out through TopMetal1
     - no shape on Metal1 to TopMetal1 or their vias, and no cell instance,
       inside the northeast quarter of the die width by a fifth of its height

The skew bars are derived from the hold budget. Skew within a group or a
domain adds to every hold check there. One ``sg13g2_dlygate4sd3_1`` delays
about 0.5 ns at slow, so skew under 0.3 ns in a group and 0.4 ns over a domain
costs a failing path at most one delay cell.

The offset window follows the Halmahera-DMC specification, section SRAM input
paths and the clock offset. At 0.70 ns and slow, the ``A_DIN``
hold slack is 0.95 x (0.70 + 0.33) - 1.06 - 0.05 = -0.13 ns, which one delay
cell per input closes. That adds 1,536 cells and 25,100 um2 (2.2% of the cell
area measured below) and keeps the total under 8%. At 1.00 ns ``A_MEN`` and
``A_WEN`` keep 7.14 - 1.00 - 0.2 - 0.43 - 0.49 = 5.02 ns for logic and wire.
At fast the offset is the same buffers at about half the delay. The ``A_DIN``
hold slack there is 0.95 x (0.25 + 0.15) - 0.41 - 0.05 = -0.08 ns at 0.25 ns,
which one delay cell also closes. The upper bound at fast only catches a
tree that scales differently from its buffers, since setup into the macros
has ample margin at fast.

Running
-------

Every check runs on any database of the flow through make variables. Only
the final layout and its views are built first. Any other layout is checked
as it stands, so that a check never reruns the stage that wrote it.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``CHECK_DB``
     - ``build/halmahera_dmc/final/final.odb``, or a DEF
     - clock skew, clock slew, hold buffers
   * - ``CHECK_SPEF_DIR``
     - ``build/halmahera_dmc/views`` for the final database, empty for any
       other, which selects placement estimates with the tree stage's clock
       wire
     - clock skew, clock slew
   * - ``CHECK_SLEW_SDC``
     - empty, which takes the modes and SDC files of the sign-off
       configuration
     - clock slew, as ``MODE=FILE[,FILE]`` entries
   * - ``CHECK_GDS``
     - ``build/halmahera_dmc/final/final.gds``
     - TopMetal2, keep-out
   * - ``CHECK_REPORTS``
     - ``build/halmahera_dmc/checks``
     - every check

For example, the clock checks on the clock-tree database with placement
parasitics, reports kept apart from the final ones::

    make check-clock-skew check-hold-buffers \
      CHECK_DB=build/halmahera_dmc/cts/cts.odb CHECK_REPORTS=build/cts_checks

The clock checks run ``scripts/clock_tree.tcl`` in one OpenROAD session for
each mode and corner, two at a time with four threads each. The session
reads the mode's SDC files, sets every clock propagated and walks the clock
network from the clock ports through buffers, inverters, delay cells, muxes
and clock gates. Below each group gate it records every register clock pin
and macro clock pin with its early and late arrival.

A SPEF is read as sign-off reads the corner. The extraction uses the kit's
nominal rules, and sign-off scales every capacitance by 1.12 at slow and by
0.88 at fast (``flow/corner_rc.tcl``), so the session reads a copy whose
``*C_UNIT`` line carries that factor and names it in its ``PARASITICS``
line. Typical is read as extracted. A SPEF without exactly one ``*C_UNIT 1
PF`` line stops the session. The bad input is
``tests/cases/spef_without_unit``::

    make check-clock-skew CHECK_DB=build/halmahera_dmc/place/place.odb \
      CHECK_SPEF_DIR=tests/cases/spef_without_unit

It prints ``check_clock_skew: FAIL: func slow: openroad ended with 1``, and
the session log names the SPEF without the line.

Hold-buffer area
----------------

``scripts/check_hold_buffers.tcl`` sums the area of every delay cell and of
every cell whose instance name starts with ``hold``, the resizer's prefix for
hold buffers, over the area of all standard cells. Macros, fill and decap are
left out. A DEF is read with the kit's LEF files. The bad input is
``tests/cases/hold_buffers_over.def``, eight scan flops with four hold delay
cells::

    make check-hold-buffers CHECK_DB=tests/cases/hold_buffers_over.def

It prints ``hold buffers 65 um2 of 631 um2 cell area, 10.34% (limit 8.0%)``
and ``check_hold_buffers: FAIL``.

Clock skew, insertion delay and SRAM clock offset
-------------------------------------------------

``scripts/check_clock_skew.py`` takes a register's latency as the mean of its
early and late clock arrival. For each group gate (``core 0`` to ``core 3``
and ``register``) it reports the number of registers, the minimum, mean
(the insertion delay) and maximum latency and the skew, then the same over
each clock domain. In func the core groups are ``clk`` and the register group
``reg_clk``. In capture all five are one ``test_clk`` domain, because every
group takes the same edge. For each macro it compares the clock pin's
latency with the mean of the 32 registers of its group nearest that pin.
Shift is not run, since its group clocks are the capture trees below the same
gates with each group alone in its domain.

The bad input is the placed database, in which each group gate drives its
registers and macros with no tree::

    make check-clock-skew CHECK_DB=build/halmahera_dmc/place/place.odb

It prints, among 74 failures, ``func slow: skew 14.589 ns in the core 0
group, over 0.3`` and ``func slow: macro slice0.u_queue.u_sram.u_macro is
clocked 0.023 ns ahead, outside 0.7 to 1.0``, then ``check_clock_skew: FAIL``.

Clock-path slew
---------------

``scripts/check_clock_slew.py`` first reads each mode's SDC files in one
session and records every ``set_max_transition -clock_path``. The mode SDCs
under ``constraints/`` set no such limit today. The check then lists the SDC
files it read for each mode, prints ``no SDC sets a clock-path slew limit
(set_max_transition -clock_path) in any mode, so no clock slew was measured``
and ends with ``check_clock_slew: N/A``, which does not fail the target.
Where a mode sets a limit, every pin of that mode's clock tree is measured at
slow, typical and fast, and any pin over its limit fails the check.

The target stays in ``make signoff``. With no limit it costs one short
session for each mode, and it is the only place where a limit added to a
mode SDC later is measured on the final layout.

The bad input is the placed database, with ``tests/cases/clock_slew_limit.sdc``
as the func SDC. That file is ``constraints/func.sdc`` with a clock-path limit
of 0.5 ns on ``clk`` and ``reg_clk``::

    make check-clock-slew CHECK_DB=build/halmahera_dmc/place/place.odb \
      CHECK_SLEW_SDC=func=tests/cases/clock_slew_limit.sdc

It prints ``func slow: slice2.u_queue.u_sram.u_macro/A_CLK slew 84.946 ns
over 0.500`` among 10,708 pins over at slow, and ``check_clock_slew: FAIL``.
The same SDC passes on the clock-tree database (see Results).

TopMetal2 wide-line spacing
---------------------------

``scripts/check_topmetal2.py`` merges the TopMetal2 drawing layer (134/0) of
the GDS, keeps the parts wider than 5 um by an opening of just over 2.5 um,
and measures every TopMetal2 edge against the edges of those wide parts. A
pair under 5 um apart whose projection onto each other is over 50 um fails.
Measuring against the wide parts alone keeps a narrow line from being counted
over its whole run beside a wide head of a few microns.

The bad input is ``tests/cases/topmetal2_close.gds``, written by
``tests/cases/topmetal2_close.py``. It holds two 6 um lines 3 um apart over
60 um, which must fail, and four pairs that must not: two 4 um lines 3 um
apart, two 6 um lines 3 um apart over 40 um, a narrow line beside a short wide
head, and two 15 um bars 6 um apart::

    make check-topmetal2 CHECK_GDS=tests/cases/topmetal2_close.gds

It prints exactly one pair, ``3.000 um apart over 60.0 um at (0.00, 6.00) to
(60.00, 9.00)``, and ``check_topmetal2: FAIL``.

Keep-out
--------

``scripts/check_keepout.py`` takes the die from the outline on the kit's
DIEAREA layer in the GDS top cell and derives the keep-out from it, so the
check does not rest on the floorplan's own blockage. It reads the routing and
cut layers from Metal1 to TopMetal1 from the kit's technology LEF and their
GDS layers from the kit's layer map. A shape that reaches past the keep-out's
edge fails, and a shape that only touches the edge does not.

The bad input is ``tests/cases/keepout_intruder.gds``, written by
``tests/cases/keepout_intruder.py``. On the block's outline it places a cell
with a Metal1 shape inside the keep-out and a Metal3 wire running 20 um into
it, beside a wire ending on the edge and a TopMetal2 bar above, which are
allowed::

    make check-keepout CHECK_GDS=tests/cases/keepout_intruder.gds

It prints ``Metal1 (8/0): 1 shapes inside, within (1700.00, 1500.00) to
(1701.92, 1503.78)``, ``Metal3 (30/0): 1 shapes inside``, ``1 cell instances
inside, of ['intruder']`` and ``check_keepout: FAIL``.

Reset clear paths
-----------------

A reset's assertion reaches each register's output through its clear arc
within the cycle, and the PHY, the AXI4 and AXI4-Lite masters and the
registers of the other domain sample that output at the next edge.
OpenSTA leaves clear and preset arcs out by default, so sign-off does not
time these paths. ``scripts/check_reset_clear.tcl`` runs one session for
each of slow and fast in func, the only mode in which the synchronizers are
not bypassed. It first finds the clear and preset pins that each
synchronizer flop drives, and the registers they reset, with the arcs off.
It then turns the clear arcs on and times every path through those pins to
a DFI, AXI4 or AXI4-Lite output or ``irq``, and to a register clocked by
the other domain's clock, setup and hold. Registers that the same reset
clears and the flops' scan data inputs are left out, since neither takes a
value in that cycle. A domain with no synchronizer flop, no clear pin or no
path fails, and so does a path with no slack.

The flow SDC bounds the tree from each synchronizer flop to its clear pins
(2.0 ns for the boundary resets, 2.4 ns for the internal ones, from the
flop's clock pin), because repair sees no clear arc. On the clock-tree
database of the earlier RTL the worst slow path, from the core boundary
reset to ``dfi_cs_n``, went from -0.362 ns without the bound to +0.421 ns
with a bound of 1.6 ns.

The bad input is ``tests/cases/reset_clear_late_dfi.sdc``, read after the
func SDC, which leaves ``dfi_cs_n`` 1.0 ns of the cycle::

    make check-reset-clear CHECK_EXTRA_SDC=tests/cases/reset_clear_late_dfi.sdc

On the clock-tree database at fast it printed ``port from boundary_held
worst -1.270 ns at dfi_cs_n`` and ``check_reset_clear: FAIL``. On the final
layout of run signoff-23 it passes, with +0.362 ns at worst at slow and
+0.279 ns at fast.

Clock offset between ``clk`` and ``reg_clk``
--------------------------------------------

The SDC allows ``reg_clk`` to reach its pin up to ``reg_clk_offset``
(0.25 ns) before or after the ``clk`` edge it coincides with, as inter-clock
uncertainty on top of the larger clock uncertainty, so sign-off times the
crossings with it. ``scripts/check_clock_offset.tcl`` reads the worst setup
and hold slack from ``clk`` to ``reg_clk`` and back at slow and fast. A late
``reg_clk`` edge gives its time to the setup slack from ``clk`` and to the
hold slack from ``reg_clk`` and takes it from the other two, so the window is
the offset plus the smaller slack of each pair. The check prints the window
and fails when either side is below the SDC's offset, or when a direction has
no path.

The bad input is ``tests/cases/reg_clk_offset_wide.sdc``, which asks for
3.0 ns::

    make check-clock-offset CHECK_EXTRA_SDC=tests/cases/reg_clk_offset_wide.sdc

On the clock-tree database at fast it printed ``reg_clk may arrive from
0.220 ns before to 0.406 ns after clk at the pins`` and
``check_clock_offset: FAIL: the crossings do not meet the SDC's offset``.
On the final layout of run signoff-23 the window is 0.834 ns before to
0.923 ns after at slow, and 0.296 ns before to 0.350 ns after at fast.

Results
-------

The figures below are from run signoff-13 (commit a928cd8, the steps of
``make signoff``) on the final layout. The clock checks read the hand-off
SPEF of each corner, extracted with the kit's nominal rules, one corner a
session.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - hold buffers
     - 1,156 ``sg13g2_dlygate4sd3_1``, 18,877 um2 of 1,146,403 um2, 1.65%
     - PASS
   * - group skew
     - 0.093 to 0.320 ns at slow (core 1 0.307 ns, core 2 0.320 ns) and
       0.042 to 0.134 ns at fast, in func and capture
     - FAIL
   * - domain skew
     - ``clk`` 0.505 ns at slow and 0.157 ns at fast, ``reg_clk`` 0.093
       and 0.042 ns, ``test_clk`` in capture as ``clk``
     - FAIL
   * - insertion delay
     - 3.163 ns on ``clk`` and 3.145 ns on ``reg_clk`` at slow in func
     - FAIL
   * - SRAM clock offset
     - 0.794 to 0.920 ns at slow and 0.356 to 0.407 ns at fast, inside
       both windows
     - PASS
   * - clock-path slew
     - no SDC sets a limit, nothing measured
     - N/A
   * - TopMetal2 spacing
     - four TopMetal2 shapes, no pair under 5 um
     - PASS
   * - keep-out
     - no shape on Metal1 to TopMetal1 and no cell inside
     - PASS

Read with sign-off's capacitance, as the check now reads a SPEF, the
signoff-16 final layout has 0.097 to 0.341 ns of group skew at slow (core 1
0.341 ns, core 2 0.322 ns), 0.530 ns over ``clk``, 3.244 ns of insertion on
``clk`` and 3.191 ns on ``reg_clk``, and SRAM offsets of 0.795 to 0.948 ns
(run checks-16s).

The tree has one root for each group and strip between macros, and a
driver beside each functional gate whose registers span strips
(runs/route-11.rst). Its balance is made on placement estimates. The
latest leaves of each group were behind functional gates on the tree
stage's estimates (``doc/design_review.rst`` P20). Which leaves set the
spread on the final layout was not traced.

Not run
-------

Shift mode is not part of the skew check. The clock-path slew check has
measured nothing, since no mode SDC sets a limit.

Flow SDC against the sign-off modes
-----------------------------------

Repair in the placement, clock-tree and routing stages reads one merged SDC,
``constraints/flow.sdc``, in which ``test_mode`` and ``scan_en`` are free and
shift is timed on ``test_clk``. Sign-off times each mode on its own SDC, so
an exception in the merged file can remove a check that a mode keeps, and
repair then never meets it. ``make check-sdc-modes`` compares the two on a
placed or routed database with placement parasitics. The rules are in
``flow/sdc_check.mk`` and the script is ``scripts/check_sdc_modes.tcl``.

The modes and their SDC files are taken from the sign-off configuration. The
flow SDC and every mode are timed in OpenROAD sessions of their own, one at
slow and one at fast. A session reads the database, the Liberty views of its
corner and the SDC, after setting ``clock_tree_built`` where most register
clock pins are driven by tree buffers, so that the port budgets follow the
built tree. It writes the setup or recovery slack and the hold or removal
slack of every endpoint. The check fails on each of these, with a line for
every endpoint, and for every corner where the hold slack falls short:

- an endpoint that a mode checks for setup or recovery, or for hold or
  removal, and that the flow SDC leaves unconstrained or false
- an endpoint whose hold or removal slack in a mode is more than 20 ps below
  its slack under the flow SDC at the same corner, since repair meets only
  the latter

A mode is timed alone because this OpenROAD cannot be trusted with several
at once. ``set_mode`` does not return to a mode once another exists, so the
SDC commands land in the wrong mode. In a session with both corners, a
generated clock takes its source latency from the slowest corner on late
paths and from the fastest on early ones, whatever the corner of the path. On
the clock-tree database of the signoff-8 build, a session holding both
corners gave shift hold at fast of -1.58 ns from ``scan_in[3]`` where a
fast-only session gave -0.07 ns.

The make variables select the database and the flow SDC.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``SDC_CHECK_DB``
     - ``build/halmahera_dmc/place/place.odb``, checked as it stands
   * - ``SDC_CHECK_FLOW``
     - ``constraints/flow.sdc``
   * - ``SDC_CHECK_REPORTS``
     - ``build/halmahera_dmc/checks/sdc_modes``
   * - ``SDC_CHECK_THREADS``
     - 2 for each session

The report directory holds ``check.rpt``, the endpoint table and log of every
session, and ``MODE.checks``, which lists every endpoint that the mode checks
with its slack in the mode and under the flow SDC at each corner. A session
that stops early, a table line that cannot be parsed, a mode entry with a key
other than ``name`` and ``sdc``, and a mode with no checked endpoint all end
in ``FAIL``.

The bad input is ``tests/cases/flow_sdc_drops_hold.sdc``, which reads the
flow SDC and adds a hold false path to the scan inputs of core 0's queue head
registers::

    make check-sdc-modes SDC_CHECK_FLOW=tests/cases/flow_sdc_drops_hold.sdc

On the placed database of the signoff-8 build it fails with 89 hold lines in
each mode, among them::

    shift: slice0.u_head.next_write$_DFFE_PN0P_/SCD: hold/removal checked by the mode, unchecked under the flow SDC

The table gives the check on the same placed database, with the mode SDC
files of commit cd3312c.

.. list-table::
   :header-rows: 1

   * - Flow SDC
     - Endpoints checked in func, shift, capture (setup, hold)
     - Failing lines
     - Verdict
   * - commit 0e91f1e, resets false to the synchronizers
     - 25,000 and 24,996, 23,999 and 23,999, 25,000 and 25,000
     - 20: recovery at the four synchronizer ``RESET_B`` pins in every mode,
       removal there in shift and capture
     - FAIL
   * - commit cd3312c, removal kept
     - as above
     - 12: recovery at the four synchronizer ``RESET_B`` pins in every mode
     - FAIL
   * - ``tests/cases/flow_sdc_drops_hold.sdc``
     - as above
     - 279
     - FAIL

The removal lines of commit 0e91f1e are the removal failures of run signoff-8
(-0.456 ns at the first synchronizer stages in shift and capture). The
recovery lines of commit cd3312c came from taking the one-period bound on
the resets out for setup, which func times at sign-off and the test modes
time against ``test_clk``. The flow SDC now sets that bound again on a
zero-delay launch from each reset's own clock, so the tester's input delay
does not count into it, and the synchronizers keep the func recovery bound
and the test modes' recovery and removal checks against ``test_clk``. No
endpoint had a hold slack in a mode more than 20 ps below the flow's, since
with ideal clocks both compare the same data paths.

Run sdc-17 checked the placed database of signoff-16 with the flow SDC before
and after this change: before, it fails with the same 12 recovery lines;
after, it passes. On that layout's final database both fail with the same
3,181 shift hold lines at fast, the gap on routed databases described
below. Four of them are removal at the synchronizers, 0.259 to 0.343 ns in
shift against 0.374 to 0.459 ns under the flow SDC.

.. list-table::
   :header-rows: 1

   * - Recovery at the synchronizers, placed database of signoff-16
     - Core (``rst_n``)
     - Register (``reg_rst_n``)
   * - func, slow / fast
     - 6.226 / 6.779 ns
     - 13.406 / 13.938 ns
   * - shift and capture, slow / fast
     - 4.786 / 5.339 ns
     - 4.826 / 5.358 ns
   * - flow SDC, slow (tester's launch)
     - 4.786 ns
     - 4.826 ns

On the clock-tree database of the signoff-8 build, with the SDC files of
commit cd3312c, the check fails with the same 12 recovery lines and 6,899
hold lines, all in shift, with 0.02 to 0.15 ns less hold slack in shift than
under the flow SDC. Of these endpoint and corner pairs, 495 are negative in
shift, and 488 of those meet hold under the flow SDC, so repair leaves them
alone. Among them are paths from ``scan_in`` to scan flop inputs, the kind
of hold failure that run signoff-8 found at four endpoints in shift:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Corner
     - Shift
     - Flow SDC
   * - ``slice0.u_head.next_write$_DFFE_PN0P_/SCD``
     - slow
     - -0.048 ns
     - 0.104 ns
   * - ``datapath.front_words[258]$_DFF_P_/SCD``
     - slow
     - -0.058 ns
     - 0.094 ns
   * - ``datapath.front_words[256]$_DFF_P_/SCD``
     - slow
     - -0.056 ns
     - 0.096 ns
   * - ``slice0.u_head.next_write$_DFFE_PN0P_/SCD``
     - fast
     - -0.071 ns
     - 0.067 ns

The likely cause is the reference of the port budgets. In shift ``test_clk``
reaches no register behind the group gates, so its mean arrival is that of
the phase counter (``clock_control.shift_phase[0]``) near the root of the
tree. Under the flow SDC it is the mean over every register. The tester's
inputs therefore arrive earlier in shift, and repair against the flow SDC
leaves those paths short.

Antennas at the SRAM pins
-------------------------

The kit's SRAM abstracts carry antenna values on their pins: a gate area
and a maximum cumulative area ratio on every input (283 pins of the 256x64
macro, 279 of the 64x64), a diffusion area on every output, and partial
metal areas. The router's antenna check and ``repair_antennas`` therefore
count the gates behind every macro input, and sign-off's antenna check
reads the same abstracts, so the nets into the macros need no protection
beyond the route stage's repair.

