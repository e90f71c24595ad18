function-8: bench, coverage and mutants on the frozen RTL
=========================================================

``make signoff-function`` (``signoff run --only
lock,design,bench,coverage,mutants``) on the RTL and bench of commit b8785d7
passed: all twelve bench runs, 100% of lines and branches (one exclusion with its reason), and
27 of 30 mutants over all modules (90%, bar 85%) and 19 of 20 in control
logic (95%, bar 70%).

The four survivors were worked through against the interface specification.
None changes what the ports show under any legal stimulus, so no test can
catch them. They stand here as known limits of the mutation score, not as
missing tests. Two rest on a k-induction proof (SymbiYosys with z3) on a
scratch copy of the unit, each seen to fail on a wrong property; the other
two rest on the argument given. The proofs are not in the repository.

All four were later proven equivalent by miters in ``tests/formal``
(``make formal-survivors``, run formal-19), which replace both the scratch
proofs and the two arguments. Each compares the unit with a copy carrying
the mutation, by k-induction, and each has tasks that must fail.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Why nothing at the ports changes
     - Basis
   * - 13
     - ``~write`` stuck at 1 at ``A_REN`` of a read-buffer SRAM
     - The read buffer starts an SRAM read only in a cycle with no
       arriving write, a failed read's beat is forced to zero, and the R
       register loads only on a valid beat, so every data beat comes from a
       read edge with no write.
     - k-induction on the read buffer
   * - 25
     - ``last_rank_wide`` stuck at 0 in the arbiter's ``read_allowed``
     - The term acts only in the cycle when a REF or MRS is on the bus. Both
       are granted only with every bank closed, and the heads' open-row
       flags follow the command bus, so no head offers a READ then.
     - argument
   * - 31
     - ``long_rc`` inverted in the arbiter's ``act_ready_next``
     - It changes only the ACT-ready flag of the bank just activated, for
       one cycle, while that bank is open. Another ACT to it needs a PRE
       after tRAS and then tRP. Only a bank map giving one bank to two
       selects reaches that cycle, and the interface forbids such a map.
     - argument
   * - 103
     - ``ar_offered`` stuck at 1 in the register file
     - It is read only in the read-wait state, entered only from the
       read-offer state, and the reset synchronizer keeps the boundary and
       internal resets from splitting the two state copies there.
     - k-induction on the register file with its reset synchronizer
