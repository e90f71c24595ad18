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

*The routed design of run signoff-16 (flow of commit 0f75b4d), 2163.84 x 1803.06 um, drawn by `make picture`.*

## Targets and results

Figures come from the runs named, listed in `runs/runs.rst`. Sign-off
figures are from run signoff-16: the second ECO round and `make finish views`
with the flow of commit 0f75b4d on the RTL of commit 6bd84fb, then
`signoff run --record` with its own extraction and the own checks, the steps
of `make signoff`. Later commits change the RTL, the flow SDC, the tree
stage and the ECO stage (see Status), and no layout of them has been signed
off yet.

| Target (specification) | Measured | Run |
|---|---|---|
| 140 MHz, setup at slow 1.08 V 125 C with 5% OCV, every mode | met in func, shift and capture at every corner; +0.142 ns at worst (func, slow) | signoff-16 |
| hold 50 ps at slow and fast, every mode | hold, removal and output hold met in func, shift and capture at every corner (+0.058 ns at worst, capture, fast) | signoff-16 |
| uncertainty 0.2 / 0.4 / 0.3 ns, AXI4 2.9 ns, DFI 2.5 ns, AXI4-Lite 7.1 ns, scan 4 ns | the SDC check passes | signoff-16 |
| grant path: 5.9 ns of logic and wire after clock-to-output | 6.040 ns placed, over the budget (5.86 ns on place-8r, 6.111 ns on the placement of signoff-16, whose setup is met after routing) | place-17f |
| row-hit read from AR to DFI command at most 8 cycles | 5 cycles | signoff-16 |
| one BL8 burst every 4 cycles, four cores writing | 4.000 cycles per burst | signoff-16 |
| the same for reads | 4.000 cycles per burst | signoff-16 |
| throughput at `OUTSTANDING` 8 and 24 | 4.0 at both, writes and reads | outstanding-17f |
| about 31,000 cells, `OUTSTANDING` set nearest | 35,066 cells at 8 (34,971 before the direct command change; 42,318 at 16) | synth-17f, synth-8, synth-16 |
| 52% starting utilization, outline 1.2 wide to tall, fixed at RTL freeze | 51.9%, 2163.84 x 1803.06 um, 3,901,533 um2 (aspect 1.2001, the goal passes); 55% over the core after the tree, repair and routing | place-9, signoff-16 |
| chain lengths within 5%, lockup latch at every group crossing | 640 to 667 flops, 4.0%; no chain crosses a group | place-9 |
| static IR drop within 2% per rail at 1.25 times the larger load | 0.410% at the write workload's own power, 106.6 mW (sign-off); 0.479% (func, VSS) at 1.25 times (own check) | signoff-16 |
| hold buffers under 8% of cell area | 1.65% | signoff-16 |
| DRC and LVS clean | clean with the kit's main rules; routing check clean; 0 antenna nets | signoff-16 |
| keep-out clear through TopMetal1 | clear, with a guard band of one row and four sites | signoff-16 |
| mutants 85% (all) and 70% (control) | 90% and 95%; the four survivors cannot change the ports (runs/function-8.rst); the same on the current RTL | signoff-16, function-17b |
| coverage 90% of lines and branches | 100% lines, 100% branches, also on the current RTL | signoff-16, function-17b |
| clock skew 0.30 ns in a group, 0.40 ns over a domain, insertion 3.0 ns | signed-off layout at slow, read with sign-off's capacitance: 0.097 to 0.341 ns per group (core 1 and core 2 over), 0.530 ns over `clk`, 3.244 ns insertion; SRAM offsets 0.795 to 0.948 ns; all inside at fast. The current tree stage, routed: 0.078 to 0.227 ns, 0.240 ns, 2.849 ns, SRAM 0.773 to 0.889 ns | checks-16s, route-17 |

## Status

The last signed-off layout is that of signoff-16, which ended SIGNOFF PASS
with all 29 checks passing in func, shift and capture at slow, typical and
fast (runs/signoff-16.rst). It is not released, and the current commit has
not been through layout and sign-off. Of the own checks on signoff-16, the
four-state reset check, the scan shift through the 16 chains as the chain
description gives them, IR drop in both modes, the floorplan and scan
targets, the hold-buffer area, TopMetal2 spacing, the keep-out and the LEF,
SDC and Liberty views pass. The clock check fails (`doc/checks.rst`), and
it stays in `signoff/pending` with the two direct-command rows below, so
release 1.0 is not made.

`make signoff` builds the block from a clean checkout through synthesis,
scan, floorplan, grid, placement, clock tree, global and detailed routing,
two ECO rounds, GDS and the hand-off views, then runs `signoff run` in full
in func, shift and capture at slow, typical and fast, and the project's own
checks. The outline is fixed at 2163.84 x 1803.06 um (`doc/spec.rst`),
which the locked limits hold as a goal.

Changed since signoff-16, each reviewed in `doc/design_review.rst`:

- The clock checks read each corner's SPEF with sign-off's capacitance
  scale (1.12 at slow, 0.88 at fast). Read that way, the signoff-16 tree
  misses by more than it was recorded: 0.341 and 0.322 ns in the core 1
  and core 2 groups, 0.530 ns over `clk`, 3.244 ns insertion (checks-16s).
- The tree stage is the third trial's (`runs/cts-17.rst`): a split gate
  feed keeps its root at the strip end, the fitted clock wire is scaled
  per corner as sign-off scales capacitance, and the SRAM offsets aim at
  0.82 ns. On its route stage and first ECO round (route-17 and eco-17b,
  on the placement of signoff-16) the clock check passes: after the ECO
  round 0.229 ns worst group, 0.243 ns over `clk`, 2.841 ns insertion,
  SRAM offsets 0.767 to 0.888 ns, the worst clock pin 0.133 ns at typical,
  and setup +0.10 ns at slow (review items P34 to P37).
- The ECO stage legalizes and routes the shift phase stages that it adds,
  which overlapped their register in the trial's first round (eco-17a).
- The flow SDC keeps the recovery check at the reset synchronizers, and
  `make check-sdc-modes` passes on the placed database (sdc-17).
- The RTL answers a direct command by what reached the DFI when a reset or
  a start meets it (review items R1 to R5). The bench covers every cycle
  of it, and bench, coverage and mutants pass (function-17b). The change
  adds four flops (35,066 cells, synth-17f).

A run of the current commit from synthesis has reached the detailed
route (synth-17f to route-17f) with 0 router violations. On its own
extraction with sign-off's capacitance the clock check passes (0.255 ns
worst group, 0.363 ns over `clk`, 2.855 ns insertion, SRAM offsets 0.785
to 0.859 ns, worst clock pin 0.134 ns at typical), and setup is -1.90 ns at
slow at one SRAM input behind a 0.405 pF net, with the ECC address paths
next. The ECO rounds, which repair such nets on their own extraction, and
sign-off were not run on it.

Open, each with its figure and cause in `signoff/pending`:

- The clock tree of the signed-off layout misses its own limits, as above.
  The new tree stage meets them on its route stage but has not yet been
  through the ECO rounds and sign-off.
- The signed-off layout carries the RTL before the direct command change.
- A `DCMD` write other than NOP with `CTRL.CKE` clear holds the AXI4-Lite
  port until `reg_rst_n` (`make bench-misses`).
- The grant path reads 6.040 ns of logic and wire on the current placement
  (place-17f) against its 5.9 ns budget. The path's setup was met after
  routing in signoff-16.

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
