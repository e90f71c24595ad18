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

*The routed design of run signoff-17 (flow and RTL of commit 97f369e), 2163.84 x 1803.06 um, drawn by `make picture`.*

## Targets and results

Figures come from the runs named, listed in `runs/runs.rst`. Layout figures
are from run signoff-17: the flow and RTL of commit 97f369e from synthesis
through both ECO rounds and `make finish views` (synth-17f to route-17f,
then the rounds), and `make signoff SIGNOFF_ARGS=--record` on commit
7d6c5af, which changed only the views and documents. It ended SIGNOFF FAIL
on one capacitance pin, 0.4 fF over its limit (`runs/signoff-17.rst`), and
every other check passed. The last layout to pass sign-off is signoff-16,
built with the previous tree stage and RTL.

| Target (specification) | Measured | Run |
|---|---|---|
| 140 MHz, setup at slow 1.08 V 125 C with 5% OCV, every mode | met in func, shift and capture at every corner; +0.005 ns at worst (func, slow) | signoff-17 |
| hold 50 ps at slow and fast, every mode | hold, recovery, removal and output hold met in func, shift and capture at every corner (+0.042 ns at worst, removal in capture at fast) | signoff-17 |
| uncertainty 0.2 / 0.4 / 0.3 ns, AXI4 2.9 ns, DFI 2.5 ns, AXI4-Lite 7.1 ns, scan 4 ns | the SDC check passes | signoff-17 |
| grant path: 5.9 ns of logic and wire after clock-to-output | 6.040 ns placed, over the budget (5.86 ns on place-8r); setup of the path is met after routing | place-17f, signoff-17 |
| row-hit read from AR to DFI command at most 8 cycles | 5 cycles | signoff-17 |
| one BL8 burst every 4 cycles, four cores writing | 4.000 cycles per burst | signoff-17 |
| the same for reads | 4.000 cycles per burst | signoff-17 |
| throughput at `OUTSTANDING` 8 and 24 | 4.0 at both, writes and reads | outstanding-17f |
| about 31,000 cells, `OUTSTANDING` set nearest | 35,054 cells at 8 in sign-off's synthesis (35,066 in the flow's; 42,318 at 16) | signoff-17, synth-17f, synth-16 |
| 52% starting utilization, outline 1.2 wide to tall, fixed at RTL freeze | 52.3% placed, 2163.84 x 1803.06 um, 3,901,533 um2 (aspect 1.2001, the goal passes) | signoff-17 |
| chain lengths within 5%, lockup latch at every group crossing | 640 to 667 flops, 4.0%; no chain crosses a group | signoff-17 |
| static IR drop within 2% per rail at 1.25 times the larger load | 0.429% (VSS) at the write workload's own power, 107.2 mW (sign-off); 0.506% (func, VSS) at 1.25 times (own check) | signoff-17 |
| hold buffers under 8% of cell area | 1.88% | signoff-17 |
| DRC and LVS clean | clean with the kit's main rules; routing check clean; 0 antenna nets | signoff-17 |
| slew and capacitance within the cells' limits | one pin over: 300.4 fF against 300 fF at slow | signoff-17 |
| keep-out clear through TopMetal1 | clear, with a guard band of one row and four sites | signoff-17 |
| mutants 85% (all) and 70% (control) | 90% and 95%; the four survivors cannot change the ports (runs/function-8.rst); the same on the current RTL | signoff-17, function-18 |
| coverage 90% of lines and branches | 100% lines, 100% branches, also on the current RTL | signoff-17, function-18 |
| clock skew 0.30 ns in a group, 0.40 ns over a domain, insertion 3.0 ns | at slow, read with sign-off's capacitance: 0.223 to 0.248 ns per core group, 0.354 ns over `clk`, 2.854 ns insertion on `clk`, 2.674 ns on `reg_clk`; SRAM offsets 0.788 to 0.855 ns; all inside at fast | signoff-17 |

## Status

Run signoff-17 carries the current tree stage and the RTL that answers a
direct command by what reached the DFI. The RTL has changed once since
(the `CTRL.CKE` fixes below), so the current commit has no layout. Its only failing check is one
capacitance pin: a read-buffer flop in the macro channel drives 300.4 fF
against 300 fF at slow, after the second ECO round's reroute lengthened its
detour round the SRAM stack by 47 fF. No repair follows the last reroute, so
the fix belongs in the ECO stage. The item stands in `signoff/pending`.
Every own check passes on that layout, the clock check among them, and the
committed views equal the ones it built (sign-off's rebuilt check).

The last layout to pass sign-off is signoff-16 (SIGNOFF PASS, 29 checks).
Its clock tree misses the own clock limits and its RTL predates the direct
command change, so those two items stay in `signoff/pending` until a layout
with the current tree and RTL passes. Release 1.0 is not made.

`make signoff` builds the block from a clean checkout through synthesis,
scan, floorplan, grid, placement, clock tree, global and detailed routing,
two ECO rounds, GDS, the hand-off views, the chain description and the IR
maps, then runs `signoff run` in full in func, shift and capture at slow,
typical and fast, and the project's own checks. The outline is fixed at
2163.84 x 1803.06 um (`doc/spec.rst`), which the locked limits hold as a
goal.

Open items. The first four stand in `signoff/pending` with their figures and causes.

- The capacitance pin of signoff-17, above.
- The clock tree of signoff-16, the last signed-off layout, misses its own
  limits (0.341 ns in a group, 0.530 ns over `clk`, 3.244 ns insertion,
  run checks-16s). signoff-17 meets them.
- signoff-16 carries the RTL before the direct command change.
- The RTL of signoff-17 holds the AXI4-Lite port on a `DCMD` other than NOP
  written with `CTRL.CKE` clear, and can raise `dfi_cke` for a single
  command. The current RTL refuses every `DCMD` while `CKE` is clear, drives
  `dfi_cke` as a level and holds every command to tXP (review items R6 to
  R11). Bench, coverage and mutants pass on it (function-18), but it has
  not been through synthesis or layout.
- The grant path reads 6.040 ns of logic and wire on the current placement
  (place-17f) against its 5.9 ns budget. Its setup is met after routing.
- Setup at slow is met by 0.005 ns on signoff-17, with no margin left for a
  change of the routes.

The design is flat, one level, so there is no hierarchy to time flat.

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
| `make bench-misses` | the bench tests that the RTL fails, listed in `signoff/pending` |
| `make bench-outstanding` | the workload and read-stream runs at `OUTSTANDING` 8 and 24 |
| `make model`, `make model-check` | the Murphi ordering models (outside CI), and the reference model against its directed streams |
| `make synth floorplan scan pdn place` | the flow stages, each saving a database under `build/halmahera_dmc/` |
| `make cts route eco eco2 finish views` | the back-end stages, the two ECO rounds and the hand-off views: GDS, netlist, LEF abstract, Liberty for func at slow, typical and fast and for shift and capture at slow and fast, SPEF, an SDC per mode |
| `make chain-view` | the scan chain description (`doc/interface.rst`) |
| `make check-views`, `make check-sdc-modes` | the views held to the block's own timing, and the flow SDC held to every check of the sign-off modes |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff run` in full and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make backend-checks`, `make ir`, `make ir-maps` | the own back-end checks (`doc/checks.rst`), the static IR drop of shift and of the write stream, and their IR maps as pictures and tables |
| `make views-copy` | copies the small views into `views/`, where sign-off compares them with the ones it builds |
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
- `doc/integration.rst`: notes for the chip team that integrates the block.
- `model/README.rst`: the reference model and the ordering models.
- `runs/`: the table of runs and the record of each run that decided
  something.
