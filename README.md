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
with the flow of commit 0f75b4d, then `signoff run --record` with its own
extraction and the own checks, the steps of `make signoff`.

| Target (specification) | Measured | Run |
|---|---|---|
| 140 MHz, setup at slow 1.08 V 125 C with 5% OCV, every mode | met in func, shift and capture at every corner; +0.142 ns at worst (func, slow) | signoff-16 |
| hold 50 ps at slow and fast, every mode | hold, removal and output hold met in func, shift and capture at every corner (+0.058 ns at worst, capture, fast) | signoff-16 |
| uncertainty 0.2 / 0.4 / 0.3 ns, AXI4 2.9 ns, DFI 2.5 ns, AXI4-Lite 7.1 ns, scan 4 ns | the SDC check passes | signoff-16 |
| grant path: 5.9 ns of logic and wire after clock-to-output | 5.86 ns (placed) | place-8r |
| row-hit read from AR to DFI command at most 8 cycles | 5 cycles | signoff-16 |
| one BL8 burst every 4 cycles, four cores writing | 4.000 cycles per burst | signoff-16 |
| the same for reads | 4.000 cycles per burst | signoff-16 |
| throughput at `OUTSTANDING` 8 and 24 | 4.0 at both, writes and reads | `make bench-outstanding` on f666bdf |
| about 31,000 cells, `OUTSTANDING` set nearest | 34,971 cells at 8 (42,318 at 16) | synth-8, synth-16 |
| 52% starting utilization, outline 1.2 wide to tall, fixed at RTL freeze | 51.9%, 2163.84 x 1803.06 um, 3,901,533 um2 (aspect 1.2001, the goal passes); 55% over the core after the tree, repair and routing | place-9, signoff-16 |
| chain lengths within 5%, lockup latch at every group crossing | 640 to 667 flops, 4.0%; no chain crosses a group | place-9 |
| static IR drop within 2% per rail at 1.25 times the larger load | 0.410% at the write workload's own power, 106.6 mW (sign-off); 0.479% (func, VSS) at 1.25 times (own check) | signoff-16 |
| hold buffers under 8% of cell area | 1.65% | signoff-16 |
| DRC and LVS clean | clean with the kit's main rules; routing check clean; 0 antenna nets | signoff-16 |
| keep-out clear through TopMetal1 | clear, with a guard band of one row and four sites | signoff-16 |
| mutants 85% (all) and 70% (control) | 90% and 95%; the four survivors cannot change the ports (runs/function-8.rst) | signoff-16 |
| coverage 90% of lines and branches | 100% lines, 100% branches | signoff-16 |
| clock skew 0.30 ns in a group, 0.40 ns over a domain, insertion 3.0 ns | at slow 0.098 to 0.325 ns per group (core 1 and core 2 over), 0.511 ns over `clk`, 3.166 ns insertion; SRAM offsets 0.793 to 0.917 ns; all inside at fast | signoff-16 |

## Status

Signed off by the sign-off command, not released. The last full run,
signoff-16, ended SIGNOFF PASS with all 29 checks passing in func, shift
and capture at slow, typical and fast (runs/signoff-16.rst). Of the own
checks, the four-state reset check, the scan shift through the 16 chains
as the chain description gives them, IR drop in both modes, the floorplan
and scan targets, the hold-buffer area, TopMetal2 spacing, the keep-out
and the LEF, SDC and Liberty views pass. The clock check and the flow SDC
check fail, and both stay in `signoff/pending` with the reset case below
(`doc/checks.rst`), so release 1.0 is not made.

RTL freeze is declared on the RTL of commit 6bd84fb (no file under `rtl/`
has changed since), with the outline fixed from that netlist at
2163.84 x 1803.06 um (`doc/spec.rst`), which the locked limits now hold as
a goal. `make signoff` builds it from a clean checkout through synthesis,
scan, floorplan, grid, placement, clock tree, global and detailed routing,
two ECO rounds, GDS and the hand-off views, then runs `signoff run` in full
in func, shift and capture at slow, typical and fast, and the project's own
checks. In signoff-16 the first ECO round is that of signoff-14 (eco-14),
whose steps the later commits leave unchanged, and only the second round
ran on commit 0f75b4d.

Closed since signoff-13: setup, slew and capacitance. The first ECO round
puts a buffer beside each gate that drives a long wire on a path under its
setup margin (the grant path's `nand4_1` and `a21oi_2` stages among them),
and at SRAM pins near their limits, and `test_clk` meets one buffer at its
port. Func setup at slow went from -0.348 to +0.019 ns (signoff-14). The
second round repairs on the first round's own extraction and buffers every
SRAM output from 70% of its limit, since a net that a round leaves alone
can gain about 14 fF from its neighbours' new routes. That closed the last
capacitance miss and left +0.142 ns (signoff-16). Open, each with its
figure and cause in `signoff/pending`:

- The clock tree misses its own limits at slow: 0.325 and 0.321 ns in the
  core 1 and core 2 groups, 0.511 ns over `clk` and 3.166 ns insertion
  (`doc/design_review.rst` P10 to P22). A trial tree stage that balances
  on the routed clock wire met every clock limit at the route stage but
  broke the clock-pin slew limit on one pin. A second trial on the review's
  findings left nine pins over it on long spine tap nets. Neither is in
  the flow (`runs/cts-16.rst`, review items P28 to P33).
- The frozen RTL fails one reset case of the specification, a reset inside
  a direct command (`make bench-misses`, `doc/interface.rst`).
- The flow SDC now keeps the recovery check at the reset synchronizers
  (`make check-sdc-modes` passes on the placed database, run sdc-17), but
  the signed-off layout was repaired with the earlier flow SDC, which left
  it unchecked. Sign-off times recovery in every mode and passes it.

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
| `make bench-misses` | the bench tests that the frozen RTL fails, listed in `signoff/pending` |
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
