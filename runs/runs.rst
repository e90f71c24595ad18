Runs
====

Each row is one run of the flow or of the sign-off command on the commit
named. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, on placement parasitics and ideal clocks
unless the stage says otherwise. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / area
   * - synth-16
     - de437ee
     - synthesis, ``OUTSTANDING`` 16
     - 
     - 
     - 
     - 
     - 
     - 42,318 cells
   * - place-16
     - RTL 3055ab4, flow scripts before 8a1729d
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 42,318 cells; chains 749 to 1,049 flops
   * - groute-16
     - RTL 3055ab4, flow scripts before 8a1729d
     - global route of place-16
     - 
     - 
     - 
     - 472, then 67 with channel-mouth blockages
     - 
     - 
   * - synth-8
     - 6bd84fb
     - synthesis, ``OUTSTANDING`` 8
     - 
     - 
     - 
     - 
     - 
     - 34,971 cells
   * - place-8
     - 8a1729d
     - detailed placement
     - -0.888
     - -75.39
     - 
     - 0 (global route of the same netlist and floorplan)
     - 
     - 41,335 placed instances, 932,680 um2 cells, 947,401 um2 macros,
       51.8% utilization, die 2163.84 x 1803.06 um
   * - function-8
     - 6bd84fb
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass; mutants 27/30 and 19/20; lines 99.8%,
       branches 99.8%
   * - ir-place-16
     - scripts 94fe7b8, database of place-16
     - ``make ir`` on place-16's database
     - 
     - 
     - 
     - 
     - 
     - worst drop at 1.25 times: 0.456% (write stream, VSS), 0.395%
       (shift, VSS)
   * - place-8r
     - f666bdf
     - detailed placement with a short setup repair
     - +0.036 (clk), +1.750 (reg_clk), +1.805 (test_clk)
     - 0
     - 
     - 
     - 
     - 34,971 cells synthesized, 1,292 shared tie cells added; chains
       640 to 667 flops
   * - cts-dev
     - scripts of f666bdf on a working copy, placed database of that copy
     - clock tree with setup and hold repair; global route started
     - reset-port path -3.60 (max delay), clk met
     - 
     - +0.03 (SRAM A_DIN)
     - global route still iterating when the session ended
     - 
     - SRAM clock offset 0.87 to 0.93 ns at slow
   * - cts-8
     - 1517f5f
     - clock tree with setup and hold repair, on the frozen netlist
     - -0.94 (group gate enable, shift only; every other endpoint met)
     - -0.94
     - +0.02
     - 
     - 
     - 54% utilization in the stage's report; 1,421 hold cells (2.05%
       of cell area); insertion 4.27 ns at slow
   * - groute-8a to 8f
     - working copies after b8785d7
     - global route of the cts-8 database with capped iterations
     - 
     - 
     - 
     - 1,504, 102, 17 and 0 (runs/groute-8.rst)
     - 
     - 
