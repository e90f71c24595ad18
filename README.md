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

*The routed design of run signoff-23 (the layout of the RTL of c09f535 and the flow of 6c65d54, `make signoff` on a clean clone), 2163.84 x 1803.06 um, drawn by `make picture`.*

## Targets and results

Figures come from the runs named, listed in `runs/runs.rst`. Layout figures
are from run signoff-23, the layout of the RTL of c09f535 and the flow of
6c65d54, which passed sign-off in func, shift and capture at slow,
typical and fast on commit 6e808ba (`runs/signoff-23.rst`). It reran the
last stage of signoff-22 (`runs/signoff-22.rst`), whose earlier stages it
shares. Neither the RTL nor the flow has changed since. The bench, coverage, mutant and formal figures are of the same RTL
(function-22, formal-22). Release 1.0 (signoff-19 and signoff-20, RTL of
954050b) is recorded in `runs/release-1.0.rst`.

| Target (specification) | Measured | Run |
|---|---|---|
| 140 MHz, setup at slow 1.08 V 125 C with 5% OCV, every mode | met in func, shift and capture at every corner; +0.065 ns at worst (func, slow) | signoff-23 |
| hold 50 ps at slow and fast, every mode | hold, recovery, removal and output hold met in func, shift and capture at every corner (+0.046 ns at worst, hold in func at fast) | signoff-23 |
| uncertainty 0.2 / 0.4 / 0.3 ns, AXI4 2.9 ns, DFI 2.5 ns, AXI4-Lite 7.1 ns, scan 4 ns | the SDC check passes | signoff-23 |
| grant path: 5.9 ns of logic and wire after clock-to-output | 6.110 ns placed, over the budget (5.86 ns on place-8r); setup of the path is met after routing | place-19, signoff-19 |
| row-hit read from AR to DFI command at most 8 cycles | 5 cycles | function-22 |
| one BL8 burst every 4 cycles, four cores writing | 4.000 cycles per burst | function-22 |
| the same for reads | 4.000 cycles per burst | function-22 |
| one core alone, a burst every 8 cycles reading and every 14 writing | reads 7.848 to 7.944 cycles per burst, with R beats of a burst apart at times, as AXI4 allows; writes not measured, since no bench test runs a lone writer | function-22 |
| throughput at `OUTSTANDING` 8 and 24 | 4.0 at both, writes and reads; a lone reader 7.944 at 8 and 7.748 at 24 | outstanding-22 |
| about 31,000 cells, `OUTSTANDING` set nearest | 36,842 logic cells at 8 in sign-off's synthesis (42,318 at 16 before the repairs) | signoff-23, synth-16 |
| 52% starting utilization, outline 1.2 wide to tall, fixed at RTL freeze | 54.1% placed, 2163.84 x 1803.06 um, 3,901,533 um2 (aspect 1.2001, the goal passes) | signoff-23 |
| chain lengths within 5%, lockup latch at every group crossing | 678 to 706 flops, 4.1%; no chain crosses a group | signoff-23 |
| static IR drop within 2% per rail at 1.25 times the larger load | 0.494% (VSS) at the write workload's own power, 116.2 mW (sign-off); 0.566% (func, VSS) at 1.25 times (own check) | signoff-23 |
| hold buffers under 8% of cell area | 2.05% | signoff-23 |
| DRC and LVS clean | clean with the kit's main rules; routing check clean; 0 antenna nets | signoff-23 |
| slew and capacitance within the cells' limits | 0 pins over; at slow the nearest are an SRAM input at 0.550 of 0.595 ns and an SRAM output at 48.3 of 64 fF; clock pins 60.2 ps at worst at typical | signoff-23 |
| keep-out clear through TopMetal1 | clear, with a guard band of one row and four sites | signoff-23 |
| mutants 85% (all) and 70% (control) | 90% and 95%; the four survivors are proven equivalent to the RTL by miters (`make formal-survivors`) | function-22, formal-22 |
| coverage 90% of lines and branches | 100% lines, 100% branches | function-22 |
| clock skew 0.30 ns in a group, 0.40 ns over a domain, insertion 3.0 ns | at slow, read with sign-off's capacitance: 0.188 to 0.255 ns per core group, 0.363 ns over `clk`, 2.872 ns insertion at the latest `clk` register (2.649 ns mean), 2.705 ns on `reg_clk`; SRAM offsets 0.759 to 0.907 ns; all inside at fast | signoff-23 |

## Status

Run signoff-23 is SIGNOFF PASS with 30 checks on the layout of the current
RTL and flow (`runs/signoff-23.rst`), `signoff/pending` is empty, and every
own check passes on it. The views in `views/` are signoff-23's. Release 1.0
(signoff-19 and signoff-20, RTL of 954050b) was the last layout released.
Since release 1.0 the RTL and constraints changed as follows:

- `dmc_read_buffer` holds four credits and judges the slot behind the
  current one ahead, and the R skid of `dmc_axi_front` holds three beats.
  One core alone reads a burst every 7.848 to 7.944 cycles between
  refreshes (`one_core_read_rate`, each core in turn; function-22), where
  it read one every 11.40 to 11.44 (rate-a6c6a0b). R beats of a burst can
  still leave with cycles between them, which AXI4 allows
  (`one_core_reads` reports them as a figure).
- `dmc_arbiter` holds every command for 254 cycles after `rst_n`, longer
  than any spacing the timing fields allow, so a core reset no longer cuts
  a spacing still owed to the device (`spacing_across_reset`).
- `dmc_reset_sync` samples the pin in its first stage only, with no
  asynchronous clear, and the boundary flop samples the second stage, so
  assertion passes both stages like release. The boundary registers enter
  reset at the third edge after the pin falls, and `reg_rst_n` must now be
  held for 9 `reg_clk` cycles (`reset_assertion`, `make
  bench-reset-probe`).
- `STATUS.IDLE` is read through a register on the core's boundary reset.
- The flow SDC bounds each synchronizer's reset tree, and `make
  check-reset-clear` times the clear arcs to the ports and the other
  domain at slow and fast in func (`doc/checks.rst`).
- The SDC carries a 0.25 ns offset between the `clk` and `reg_clk` pins on
  every crossing, and `make check-clock-offset` reports the window the
  layout allows.

`make signoff` builds the block from a clean checkout through synthesis,
scan, floorplan, grid, placement, clock tree, global and detailed routing,
two ECO rounds, the last electrical repair, GDS, the hand-off views, the
chain description and the IR maps, then runs `signoff run` in full in
func, shift and capture at slow, typical and fast and, beside it, the
project's own checks (sign-off's lines are printed when both have ended). The outline is fixed at 2163.84 x 1803.06 um (`doc/spec.rst`),
which the locked limits hold as a goal.

Open items and known weaknesses:

- The tree stage can still leave a branch late once routed. On
  signoff-22 a root delay of 0.472 ns put four core 2 registers at
  3.031 ns (design review S10), and only the trim of `eco_final`, with no
  timing repair behind it, brought them back (0.363 ns over `clk` on
  signoff-23). The cause in the tree stage is not fixed.
- A reset pulse that the synchronizer holds low for one cycle only,
  shorter than the specified minimum, resets the boundary registers alone
  (design review S1).
- Review items S5 (the flow SDC's
  comment on the tester's reset launch is out of date), S6 (the test modes
  keep a hold check to the synchronizer's first stage, whose output the
  bypass leaves unused) and S7 (the reset-tree bounds are not derived from
  a budget) are open (`doc/design_review.rst`).
- The grant path reads 6.110 ns of logic and wire on the placement of
  release 1.0's RTL (place-19), against its 5.9 ns budget. Its setup is met after
  routing.
- The clock trim sits in the last stage, after both ECO rounds, with no
  timing repair behind it. A register whose checks are too tight would be
  left untrimmed and reported (design review T1, in part). The trim fires
  on a lead or lag over the group mean, not on a spread near its limit
  (T4), and gives each early register a buffer of its own (T6).
- Review items P30 (the tree stage's group trim has never fired), P31 and
  P35 (the route stage repairs hold against a later clock than the routed
  one, so some hold buffers serve no check) and P34 (a feed root with one
  gate cluster is still split) are open. Each changes the tree or route
  stage and reruns every stage after it.
- The GDS and SPEF files carry their dates, so their checksums in the
  release record do not repeat on a rebuild. Their content does
  (signoff-20).
- The survivor proofs cover `OUTSTANDING` 8 only, with scan and test mode
  left out (`runs/formal-19.rst`, `runs/formal-20.rst`).
- `duplicates` reports the legalization block that `flow/eco.tcl` and
  `flow/eco_final.tcl` share. Moving it to a shared file changes the ECO
  rounds' inputs and reruns them, so it waits for the next layout change.

The design is flat, one level, so there is no hierarchy to time flat.

## Using the repository

Tools, all installed on the build machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, rumur (for
`make model` only), SymbiYosys with z3 and yices (for `make formal-survivors` only), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, the floorplan and scan target check, and the reference model's check |
| `make lint` | Verilator lint of the RTL with the kit's models |
| `make bench-runs` | the twelve bench runs in Verilator, outside sign-off |
| `make bench-misses` | the bench tests that the RTL fails, listed in `signoff/pending` (none at present) |
| `make bench-outstanding` | the workload, read-stream and lone-reader runs at `OUTSTANDING` 8 and 24 |
| `make model`, `make model-check` | the Murphi ordering models (outside CI), and the reference model against its directed streams |
| `make synth floorplan scan pdn place` | the flow stages, each saving a database under `build/halmahera_dmc/` |
| `make cts route eco eco2 eco-final finish views` | the back-end stages, the two ECO rounds, the last electrical repair and the hand-off views: GDS, netlist, LEF abstract, Liberty for func at slow, typical and fast and for shift and capture at slow and fast, SPEF, an SDC per mode |
| `make chain-view` | the scan chain description (`doc/interface.rst`) |
| `make check-views`, `make check-sdc-modes` | the views held to the block's own timing, and the flow SDC held to every check of the sign-off modes |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff run` in full and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make backend-checks`, `make ir`, `make ir-maps` | the own back-end checks (`doc/checks.rst`), the static IR drop of shift and of the write stream, and their IR maps as pictures and tables |
| `make views-copy` | copies the small views into `views/`, where sign-off compares them with the ones it builds |
| `make release-manifest` | the commit, the SHA-256 of every hand-off file and the tool versions, for a release record |
| `make picture` | the layout picture above |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation |
| `make formal-survivors` | k-induction miters of the four surviving mutants against the RTL and the proof of the read request hold that one of them assumes, with tasks that must fail (SymbiYosys, outside CI) |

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
