formal-20: the read request hold of ``dmc_axi_front`` proven
============================================================

The proof of mutation survivor 13 in formal-19 assumes that
``dmc_axi_front`` holds a read request unchanged until the read buffer
issues it: once ``read_valid`` is high without ``read_issued``, the next
cycle (reset still released) has ``read_valid`` high and the same slot, ID,
response, address, size, wrap and length. Job ``axi_front_read_hold`` in
``tests/formal`` now proves this by k-induction at ``OUTSTANDING`` 8.

The front alone cannot carry the proof with small assumptions. Its
``read_count`` falls on each last R handshake, and with free R beats a
ninth read is accepted and overwrites the table entry at the read pointer.
The job therefore wires the front to the slice's own ``dmc_read_buffer`` as
``dmc_core_slice`` does. The SRAM behind the buffer is a stub that returns
zeros, since read data has no bearing on the request. Every AXI input, the
return path, the bank map, ``intake_count`` and the write-side inputs are
free.

The table entries are clocked through ``dmc_clock_gate``, so the job runs
with ``multiclock on`` (one clock cycle is two solver steps) and a model of
``sg13g2_slgcp_1``: a latch, open while the clock is low, that loads
``GATE | SCE``, followed by an AND with the clock. The model has the
function of the kit cell without its timing checks, and its latch starts
at a free value rather than X.

Assumptions
-----------

- ``rst_n`` is low until the first clock edge.
- ``scan_en`` is low. With it high every table entry's clock runs.
- ``boundary_rst_n`` is low whenever ``rst_n`` is. ``dmc_reset_sync``
  enters the boundary reset one edge before the domain's and leaves it one
  edge after, and in test mode both come from the pin.

Helper assertions, proven with the property: both read pointers stay in
range; the requests waiting, the AR input register and the last beats
between issue and R handshake together never exceed ``read_count``;
``read_count`` is at most 8 and below 8 while ``axi_arready`` is high; and
``read_issued`` comes only with ``read_valid``. The last one is what
formal-19 would otherwise have to assume of the read buffer.

Results
-------

``make formal-survivors`` on the commit of this record, one task at a time
on one pinned core, took 11.9 minutes, and all fifteen tasks gave the
expected result. The twelve tasks of formal-19 gave the same results as
there.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result
   * - ``read_hold`` (prove, depth 8, z3)
     - PASS
     - PASS, 4 s
   * - ``ninth_read`` (bounded, yices): ``axi_arready`` tests
       ``read_count_next <= TABLE_SIZE`` in place of ``<``
     - FAIL
     - FAIL, 6 s: a ninth read overwrites the entry at the read pointer
   * - ``read_hold_split_resets`` (bounded, yices): the reset assumption
       dropped
     - FAIL
     - FAIL, 5 s: a stale last R beat in the boundary register takes one
       from ``read_count``, and a ninth read is accepted

Not covered
-----------

Only ``OUTSTANDING`` 8 was proven. Test mode and scan are left out, and so
is the clock gate's timing and power-up X behaviour. The queue and the
write buffer are free inputs here, which covers any behaviour of theirs.
The mutation score that sign-off reports is unchanged.
