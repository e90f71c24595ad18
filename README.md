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

*The routed design of run signoff-20 (release 1.0, `make signoff` from a clean checkout), 2163.84 x 1803.06 um, drawn by `make picture`.*

## Targets and results

Figures come from the runs named, listed in `runs/runs.rst`. Layout figures
are from run signoff-19, which passed sign-off in func, shift and capture at
slow, typical and fast (`runs/signoff-19.rst`). Run signoff-20, `make
signoff SIGNOFF_ARGS=--record` from a clean checkout of 345b6da with the
IR map fix of 4c84739, rebuilt the same layout byte for byte and passed
with the same figures (`runs/signoff-20.rst`). Both are of the RTL
of 954050b, release 1.0, and the RTL changed after it (Status), so the
layout figures are not yet of the current commit. The bench, coverage,
mutant and formal figures are of the current RTL (function-21,
outstanding-21, formal-21). The release run of
sign-off is recorded in `runs/release-1.0.rst`.

| Target (specification) | Measured | Run |
|---|---|---|
| 140 MHz, setup at slow 1.08 V 125 C with 5% OCV, every mode | met in func, shift and capture at every corner; +0.073 ns at worst (func, slow) | signoff-19 |
| hold 50 ps at slow and fast, every mode | hold, recovery, removal and output hold met in func, shift and capture at every corner (+0.067 ns at worst, hold in func and capture at fast) | signoff-19 |
| uncertainty 0.2 / 0.4 / 0.3 ns, AXI4 2.9 ns, DFI 2.5 ns, AXI4-Lite 7.1 ns, scan 4 ns | the SDC check passes | signoff-19 |
| grant path: 5.9 ns of logic and wire after clock-to-output | 6.110 ns placed, over the budget (5.86 ns on place-8r); setup of the path is met after routing | place-19, signoff-19 |
| row-hit read from AR to DFI command at most 8 cycles | 5 cycles | function-21 |
| one BL8 burst every 4 cycles, four cores writing | 4.000 cycles per burst | function-21 |
| the same for reads | 4.000 cycles per burst | function-21 |
| one core alone, either direction, a burst every 8 cycles | reads 7.85 to 7.94 cycles per burst, R beats with gaps inside bursts (listed) | function-21 |
| throughput at `OUTSTANDING` 8 and 24 | 4.0 at both, writes and reads; a lone reader 7.944 at 8 and 7.748 at 24 | outstanding-21 |
| about 31,000 cells, `OUTSTANDING` set nearest | 35,130 cells at 8 in sign-off's synthesis (35,142 in the flow's; 42,318 at 16) | signoff-19, synth-19, synth-16 |
| 52% starting utilization, outline 1.2 wide to tall, fixed at RTL freeze | 52.3% placed, 2163.84 x 1803.06 um, 3,901,533 um2 (aspect 1.2001, the goal passes) | signoff-19 |
| chain lengths within 5%, lockup latch at every group crossing | 640 to 667 flops, 4.0%; no chain crosses a group | signoff-19 |
| static IR drop within 2% per rail at 1.25 times the larger load | 0.478% (VSS) at the write workload's own power, 107.9 mW (sign-off); 0.543% (func, VSS) at 1.25 times (own check) | signoff-19 |
| hold buffers under 8% of cell area | 1.75% | signoff-19 |
| DRC and LVS clean | clean with the kit's main rules; routing check clean; 0 antenna nets | signoff-19 |
| slew and capacitance within the cells' limits | 0 pins over; at slow the nearest are an SRAM output at 54.4 of 64 fF and an SRAM input at 0.531 of 0.595 ns | signoff-19 |
| keep-out clear through TopMetal1 | clear, with a guard band of one row and four sites | signoff-19 |
| mutants 85% (all) and 70% (control) | 90% and 95%; the four survivors are proven equivalent to the RTL by miters (`make formal-survivors`) | function-21, formal-21 |
| coverage 90% of lines and branches | 100% lines, 100% branches | function-21 |
| clock skew 0.30 ns in a group, 0.40 ns over a domain, insertion 3.0 ns | at slow, read with sign-off's capacitance: 0.176 to 0.213 ns per core group, 0.333 ns over `clk`, 2.793 ns insertion on `clk`, 2.675 ns on `reg_clk`; SRAM offsets 0.777 to 0.896 ns; all inside at fast | signoff-19 |

## Status

The RTL and the SDC changed at bc882b8, after release 1.0. Run signoff-19
is SIGNOFF PASS with 30 checks on the RTL of 954050b, and every own check
passes on it; run signoff-20 repeated it from a clean checkout, and the
release run of sign-off passed on the same layout, so that layout is
release 1.0 (`runs/release-1.0.rst`). The layout of the current RTL, run
signoff-21, fails sign-off on three checks (`runs/signoff-21.rst`, listed in
`signoff/pending`), so the layout figures above are of release 1.0 and not
of the current commit, and the views in `views/` are those of signoff-21.
The changes of bc882b8 are:

- `dmc_read_buffer` holds four credits and judges the slot behind the
  current one ahead, and the R skid of `dmc_axi_front` holds three beats.
  One core alone reads a burst every 7.85 to 7.94 cycles between refreshes
  (`one_core_read_rate`, each core in turn; function-21), where it read one
  every 11.40 to 11.44 (rate-a6c6a0b).
- `dmc_arbiter` holds every command for 254 cycles after `rst_n`, longer
  than any spacing the timing fields allow, so a core reset no longer cuts
  a spacing still owed to the device (`spacing_across_reset`).
- `dmc_reset_sync` samples the pin in its first stage only, with no
  asynchronous clear, so assertion passes two flops like release
  (`reset_assertion`, `make bench-reset-probe`).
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

- Run signoff-21, the layout of the current RTL, fails sign-off on the
  reset synchronizers' structure (each first stage feeds two flops, review
  item S1), on slack (setup -0.108 ns at slow at the read buffer's SRAM
  enable, S9; removal -0.002 ns at fast at `direct_rejected`, R4) and on
  clock slew (166.78 ps against 150 ps at typical at one sink). Its own
  checks fail on the clock spread (0.400 ns over `clk` at slow against
  0.40), on a reset clear path (-1.180 ns at slow from the core's internal
  reset through `slice_idle` to `axil_rdata`, S8) and on the clock offset
  window at fast (0.248 ns against 0.25). Each needs an RTL or flow change
  and a new layout.

- One core reading alone gets its R beats with gaps inside bursts while
  `rready` is high (`one_core_reads` and `one_core_reads_throttled`, listed
  in `make bench-misses` and `signoff/pending`). Returning words take the
  read buffer's one SRAM port as they arrive, and READs to one row issue in
  clumps at tCCD, so their words hold the port across the issue of a
  burst's four beats. The burst rate meets the specification.
- Review items S1 (a reset pulse shorter than the minimum, never cleanly
  sampled, can reset the boundary registers alone), S5 (the flow SDC's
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
  on a lead over the group mean, not on a spread near its limit (T4), and
  gives each early register a buffer of its own (T6).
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
| `make bench-misses` | the bench tests that the RTL fails, listed in `signoff/pending` |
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
