# Halmahera-DMC

Halmahera-DMC is a predictable DDR2 memory controller for a quad-core SoC.
Each core reaches it on its own 64-bit AXI4 slave port and owns two of the
eight banks of one DDR2 device, where its rows stay open, so every request
is a row hit or a row miss in the core's own banks and its latency can be
bounded. A one-cycle command arbiter serves the four queue heads in arrival
order, orders column commands round robin and checks every DDR2 timing
constraint. Data is protected by a (39,32) SEC-DED code per 32-bit beat on a
DFI 1:1 PHY interface (280 MT/s). Timings and the bank map live in an
AXI4-Lite register file on a 70 MHz register clock. The block is one flat
level, `halmahera_dmc`, in IHP SG13G2 at 140 MHz, with full scan shifted in
four staggered groups and twelve single-port SRAM macros.

![Routed layout from Metal4 up: twelve SRAMs in four stacks with Metal5 buses over them, the keep-out at the northeast corner, the TopMetal1 straps and the TopMetal2 landing bars on the north and south edges](doc/layout.png)

*The routed design of run signoff-8 (commit bd260fd), 2163.84 x 1803.06 um, drawn by `make picture`.*

## Targets and results

Figures come from the runs named, listed in `runs/runs.rst`. Sign-off
figures are from `make signoff` (run signoff-8) on the routed database of
commit bd260fd, timed by `signoff run` with its own extraction.

| Target (specification) | Measured | Run |
|---|---|---|
| 140 MHz, setup at slow 1.08 V 125 C with 5% OCV, every mode | func -1.432 ns (112 endpoints, -33.8 ns); capture +0.993 ns and shift +1.265 ns; met at typical and fast | signoff-8 |
| hold 50 ps at slow and fast, every mode | func -0.079 ns at slow (16 endpoints), -0.005 ns at typical, met at fast; shift -0.190 ns from scan inputs; removal down to -0.456 ns at the four reset synchronizer first stages in shift and capture | signoff-8 |
| uncertainty 0.2 / 0.4 / 0.3 ns, AXI4 2.9 ns, DFI 2.5 ns, AXI4-Lite 7.1 ns, scan 4 ns | the SDC check passes | signoff-8 |
| grant path: 5.9 ns of logic and wire after clock-to-output | 5.86 ns (placed) | place-8r |
| row-hit read from AR to DFI command at most 8 cycles | 5 cycles | signoff-8 |
| one BL8 burst every 4 cycles, four cores writing | 4.000 cycles per burst | signoff-8 |
| the same for reads | 4.000 cycles per burst | signoff-8 |
| throughput at `OUTSTANDING` 8 and 24 | 4.0 at both, writes and reads | `make bench-outstanding` on f666bdf |
| about 31,000 cells, `OUTSTANDING` set nearest | 34,971 cells at 8 (42,318 at 16) | synth-8, synth-16 |
| 52% starting utilization, outline 1.2 wide to tall, fixed at RTL freeze | 51.9%, 2163.84 x 1803.06 um, 3,901,533 um2 (aspect 1.2001); 55.5% over the core after the tree, repair and routing | place-8, signoff-8 |
| chain lengths within 5%, lockup latch at every group crossing | 640 to 667 flops, 4.0% | place-8 |
| static IR drop within 2% per rail at 1.25 times the larger load | 0.547% at the write workload's own power against 1.6% (sign-off); 0.635% (func, VSS) and 0.201% (shift) at 1.25 times (`make ir`) | signoff-8 |
| hold buffers under 8% of cell area | 3.55% (2,547 delay cells) | signoff-8 |
| DRC and LVS clean | clean with the kit's main rules (and with the extra rules on route-8); signoff-8 saw 6 M2.b markers from an ECO-round fault, fixed and rerun clean | signoff-8b |
| mutants 85% (all) and 70% (control) | 27 of 30, 19 of 20; the four survivors cannot change the ports (runs/function-8.rst) | signoff-8 |
| coverage 90% of lines and branches | 100% lines, 100% branches | signoff-8 |

## Status

Not signed off. The last full run (signoff-8) ended SIGNOFF FAIL: routing
and DRC on an ECO-round fault that is fixed and rerun clean (signoff-8b),
record on a pending row left from before the first recorded run, and four
checks open in `signoff/pending` (slack, electrical, antenna, clocks), with
two own checks (clock skew, keep-out).

RTL freeze is declared on the RTL of commit 6bd84fb (no file under `rtl/`
has changed since), with the outline fixed from that netlist at
2163.84 x 1803.06 um (`doc/spec.rst`). `make signoff` builds
it from a clean checkout through synthesis, scan, floorplan, grid,
placement, clock tree, global and detailed routing, the ECO round, GDS and
the hand-off views, then runs `signoff run` in full in func, shift and
capture at slow, typical and fast, and the project's own checks.

Passed in signoff-8: function (bench, coverage, mutants, gatesim on the
synthesized and final netlists), logic (size, equivalence, RTL match,
structure, crossings), layout (placement, macros, grid, power, IR), LVS,
and the timing checks of corners, parasitics, SDC, constraints and
exceptions. Routing and DRC failed there because the ECO round wrote its
database after extraction, which drops the router's patches; with that
fixed they pass on the same routes (signoff-8b, `signoff run --only
routing,antenna,drc,lvs`). The full run has not been repeated since the
fix. Open:

- Setup at slow in func misses by 1.43 ns on 112 endpoints, with 75 slew
  and 102 capacitance misses on the same nets. Nets from a macro stack's
  inner channel to the band below it detour round the stack's end, since no
  signal layer crosses a macro upright, and still carry minimum-size repair
  buffers (runs/route-8.rst). Repair on the global routes took the worst
  slack from -3.87 to -1.43 ns.
- Hold misses by up to 0.19 ns on 20 endpoints, and removal by 0.46 ns at
  the four reset synchronizer first stages in the test modes, where the
  merged flow SDC drops the check.
- 21 nets break the antenna ratio (up to 231 against 200), and one clock
  pin has a 250 ps slew at typical against 150.
- The fix for the first three is an ECO round that sizes and repairs hold
  on extracted parasitics and routes again in the route stage's own
  session. In a session of its own the incremental detailed route failed
  (runs/signoff-8.rst), so the ECO round passes the routed database on.
- The clock tree was balanced on placement estimates, and on the routed
  layout its skew is 1.56 ns within the core 2 group at slow (0.22 ns
  before routing), with SRAM clock offsets from 0.56 to 1.15 ns; this is
  the main source of the hold misses. Its insertion delay is 4.1 to 4.8 ns
  at slow, from the tree builder's padding and leaf delay buffers
  (runs/cts-8.rst). Balancing on extracted clock wires, or estimating them
  on the layers they route on, is the next change to the tree.
- The placement blockage ends exactly on the keep-out's edge, so fill
  cells' drawn layers reach past it (no metal does); a one-site margin in
  the floorplan fixes it.

The design is flat, one level, so there is no hierarchy to time flat.

The project's own checks run in `make signoff` after the sign-off command:
the four-state reset check and the scan shift through all 16 chains pass on the final netlist, IR drop and hold-buffer area are within their bars, and TopMetal2 spacing passes. The clock skew check fails (1.56 ns in the core 2 group at slow on the routed tree, SRAM offsets 0.56 to 1.15 ns), and the keep-out check fails on fill cells whose drawn layers reach past its edge, with no metal inside. The clock-path slew check has nothing to measure, since no SDC sets a limit. Their bars, bad inputs and results are in
`doc/checks.rst`. Icarus and Verilator are the simulators; rumur runs
`make model`.

## Using the repository

Tools, all installed on the build machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, rumur (for
`make model` only), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, the floorplan and scan target check, and the reference model's check |
| `make lint` | Verilator lint of the RTL with the kit's models |
| `make bench-runs` | the twelve bench runs in Verilator, outside sign-off |
| `make bench-outstanding` | the workload and read-stream runs at `OUTSTANDING` 8 and 24 |
| `make model`, `make model-check` | the Murphi ordering models (outside CI), and the reference model against its directed streams |
| `make synth floorplan scan pdn place` | the flow stages, each saving a database under `build/halmahera_dmc/` |
| `make cts route eco finish views` | the back-end stages and the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff run` in full and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make backend-checks`, `make ir`, `make ir-maps` | the own back-end checks (`doc/checks.rst`), the static IR drop of shift and of the write stream, and their IR maps |
| `make picture` | the layout picture above |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation |

`build/` is where every result goes. Make it a link to a cache folder to keep
results between sessions.

## Documents

- `doc/spec.rst`: the plan, with its sizes, margins, floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, specified fully enough
  to verify from.
- `doc/units.rst`: the module boundaries.
- `doc/design_review.rst`: faults found in the plan, their fixes and tests.
- `doc/floorplan.rst`, `doc/power.rst`: the floorplan and power-grid
  derivations.
- `doc/checks.rst`: the project's own back-end checks.
- `model/README.rst`: the reference model and the ordering models.
- `runs/`: the table of runs and the record of each run that decided
  something.
