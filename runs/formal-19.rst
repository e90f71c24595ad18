formal-19: the mutation survivors proven equivalent
===================================================

The sign-off mutation check leaves four mutants alive on the RTL (table in
``runs/function-8.rst``). Two of them rested on k-induction proofs that were
never kept and two on an argument. ``make formal-survivors`` now proves
each one equivalent to the RTL with a miter in ``tests/formal``: the unit
and a copy with the mutation applied are driven by the same inputs, and
SymbiYosys proves by k-induction (smtbmc with z3) that their outputs agree
in every cycle. Each mutant copy is made at build time by a sed script,
and ``make formal-mutants`` stops unless the script changes exactly the
module name and the mutated line, so a script that drifts from the RTL
cannot yield an empty proof. Equality of the two copies' registers and one
small invariant per job are asserted as well, which lets the induction
close; they are proven, not assumed.

Every job also has tasks that must fail, run in bounded mode (smtbmc with
yices, since z3 spent over 19 minutes on one step of one of them). They use
the same assumptions as the proofs with the helper assertions dropped, so
they also show that the assumptions leave room for the outputs to differ.
A task whose result is anything other than the expected one, including an
error or a time-out, fails the target.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Miter
     - Proof
     - Tasks that must fail
   * - 13, ``~write`` stuck at 1 at ``A_REN``
     - two read buffers, each with an abstract 256x64 SRAM model
     - PASS at depth 6, 1 s
     - ``A_REN`` stuck low (FAIL at step 9), and survivor 13 with a read
       request that may change before it is issued (FAIL at step 4)
   * - 25, ``last_rank_wide`` stuck at 0
     - the arbiter with its four queue heads, twice
     - PASS at depth 6, 345 s
     - ``!last_column`` removed from ``read_allowed`` (step 5), and survivor
       25 with a direct PRE to a bank that a head holds open (step 7: ACT,
       PRE, MRS, then a READ to the closed bank)
   * - 31, ``long_rc`` inverted
     - as for 25
     - PASS at depth 6, 313 s
     - ``long_rcd`` inverted (step 4), and survivor 31 with one bank given
       to several cores (step 4, the mutant holds the second ACT)
   * - 103, ``ar_offered`` stuck at 1
     - two register files behind one reset synchronizer
     - PASS at depth 10, 5 s
     - ``ar_valid_in`` stuck at 1 (step 15), and survivor 103 with the
       boundary and internal resets apart (step 12, a read answered that was
       never accepted)

``make formal-survivors`` on the commit of this record, one task at a
time on four pinned cores, took 14.6 minutes, and all twelve tasks gave the
expected result. The arbiter miters need the real queue
heads: with free inputs in their place the arbiter miter fails, since the
arguments of function-8 rest on how the heads follow the command bus.

Assumptions
-----------

- Survivor 13: ``scan_en`` is low, read data is compared only with
  ``read_beat_valid``, and a read request is held unchanged until
  ``read_issued``. That last one is how ``dmc_axi_front`` drives the
  request, and no proof covers it. The SRAM model has no array, so a read
  returns the same free value to both copies and the proof holds for any
  contents.
- Survivors 25 and 31: every timing field is at least 2; no bank is given
  to two selects of enabled cores (stated in the interface manual's bank
  map paragraph with this run); entries carry the mapped bank and a
  disabled core has none; timings and map change only with every head
  empty; a maintenance PRE arrives only with every head empty and no entry
  follows it before the next PREA. The tasks that must fail show that
  survivors 31 and 25 depend on the second and last of these.
- Survivor 103: ``test_mode`` is low, and the pin reset is held for its
  8-cycle minimum at power-up.

Not covered
-----------

Only ``OUTSTANDING`` 8 was proven, the value of the top level. Nothing
proves that ``dmc_axi_front`` holds its read request as survivor 13
assumes. The mutation score that sign-off reports is unchanged, since the
survivors remain in its count.
