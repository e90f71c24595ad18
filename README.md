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

*The routed design of run signoff-18 (RTL of commit 97f369e, last stage from commit 3a05b09), 2163.84 x 1803.06 um, drawn by `make picture`.*

## Targets and results

Figures come from the runs named, listed in `runs/runs.rst`. Layout figures
are from run signoff-18, which passed sign-off in func, shift and capture at
slow, typical and fast. It is the layout of signoff-17 (the flow and RTL of
commit 97f369e through both ECO rounds) taken through the `eco_final`
stage of commit 3a05b09 and `make finish views`, with `make signoff
SIGNOFF_ARGS=--record` on commit ff05a0c, whose RTL is still that of
97f369e (`runs/signoff-18.rst`). The RTL has changed since (below), so the
current commit is not yet signed off.

| Target (specification) | Measured | Run |
|---|---|---|
| 140 MHz, setup at slow 1.08 V 125 C with 5% OCV, every mode | met in func, shift and capture at every corner; +0.005 ns at worst (func, slow) | signoff-18 |
| hold 50 ps at slow and fast, every mode | hold, recovery, removal and output hold met in func, shift and capture at every corner (+0.042 ns at worst, removal in capture at fast) | signoff-18 |
| uncertainty 0.2 / 0.4 / 0.3 ns, AXI4 2.9 ns, DFI 2.5 ns, AXI4-Lite 7.1 ns, scan 4 ns | the SDC check passes | signoff-18 |
| grant path: 5.9 ns of logic and wire after clock-to-output | 6.040 ns placed, over the budget (5.86 ns on place-8r); setup of the path is met after routing; 6.110 ns on the placement of the current RTL | place-17f, signoff-18, place-19 |
| row-hit read from AR to DFI command at most 8 cycles | 5 cycles | signoff-18 |
| one BL8 burst every 4 cycles, four cores writing | 4.000 cycles per burst | signoff-18 |
| the same for reads | 4.000 cycles per burst | signoff-18 |
| throughput at `OUTSTANDING` 8 and 24 | 4.0 at both, writes and reads, also on the current RTL | outstanding-17f, outstanding-19 |
| about 31,000 cells, `OUTSTANDING` set nearest | 35,054 cells at 8 in sign-off's synthesis (35,066 in the flow's; 42,318 at 16); 35,142 in the flow's synthesis of the current RTL | signoff-18, synth-17f, synth-16, synth-19 |
| 52% starting utilization, outline 1.2 wide to tall, fixed at RTL freeze | 52.3% placed, 2163.84 x 1803.06 um, 3,901,533 um2 (aspect 1.2001, the goal passes) | signoff-18 |
| chain lengths within 5%, lockup latch at every group crossing | 640 to 667 flops, 4.0%; no chain crosses a group | signoff-18 |
| static IR drop within 2% per rail at 1.25 times the larger load | 0.429% (VSS) at the write workload's own power, 107.2 mW (sign-off); 0.506% (func, VSS) at 1.25 times (own check) | signoff-18 |
| hold buffers under 8% of cell area | 1.88% | signoff-18 |
| DRC and LVS clean | clean with the kit's main rules; routing check clean; 0 antenna nets | signoff-18 |
| slew and capacitance within the cells' limits | 0 pins over; at slow the nearest are an SRAM output at 58.9 of 64 fF and an SRAM input at 0.540 of 0.595 ns | signoff-18 |
| keep-out clear through TopMetal1 | clear, with a guard band of one row and four sites | signoff-18 |
| mutants 85% (all) and 70% (control) | 90% and 95%; the four survivors are proven equivalent to the RTL by miters (`make formal-survivors`); the same on the current RTL | signoff-18, function-19, formal-19 |
| coverage 90% of lines and branches | 100% lines, 100% branches, also on the current RTL | signoff-18, function-19 |
| clock skew 0.30 ns in a group, 0.40 ns over a domain, insertion 3.0 ns | at slow, read with sign-off's capacitance: 0.223 to 0.248 ns per core group, 0.354 ns over `clk`, 2.854 ns insertion on `clk`, 2.674 ns on `reg_clk`; SRAM offsets 0.788 to 0.855 ns; all inside at fast | signoff-18 |

## Status

Run signoff-18 is SIGNOFF PASS with 30 checks, and every own check passes
on it, the clock check among them. It carries the current tree stage and
the RTL that answers a direct command by what reached the DFI. The one pin
that failed signoff-17 (300.4 fF against 300 fF) is buffered by the new
`eco_final` stage, which repairs pins near their limits on the extraction of
the last ECO round's routes and routes only the nets that it changes.

The current RTL differs from that of signoff-18 by the `CTRL.CKE` fixes
(one more flop) and is not signed off. Its full run, signoff-19, went from
synthesis to the detailed route on commit 25a2a68 (synth-19 to route-19,
35,142 cells, -1.40 ns before the ECO rounds), whose RTL is the current
one, and continued with `make signoff` on commit 860e2ac. It had not
reached sign-off when this was written. Release 1.0 waits for it.

`make signoff` builds the block from a clean checkout through synthesis,
scan, floorplan, grid, placement, clock tree, global and detailed routing,
two ECO rounds, the last electrical repair, GDS, the hand-off views, the
chain description and the IR maps, then runs `signoff run` in full in
func, shift and capture at slow, typical and fast, and the project's own
checks. The outline is fixed at 2163.84 x 1803.06 um (`doc/spec.rst`),
which the locked limits hold as a goal.

Open items. The first stands in `signoff/pending` with its figures and causes.

- The RTL of signoff-18 holds the AXI4-Lite port on a `DCMD` other than NOP
  written with `CTRL.CKE` clear, and can raise `dfi_cke` for a single
  command. The current RTL refuses every `DCMD` while `CKE` is clear, drives
  `dfi_cke` as a level and holds every command to tXP (review items R6 to
  R11). Bench, coverage and mutants pass on it (function-18, function-19),
  but it has no signed-off layout.
- The clock tree of signoff-19 (the current RTL) reads 0.419 ns over `clk`
  at slow on the route stage's extraction (run checks-19b), over the own
  limit of 0.40 ns, where route-17f read 0.363 ns. One flop sets it: a
  datapath register alone on a strip root's net 1 mm away arrives 0.09 ns
  ahead of every other core 2 register. The last ECO stage now gives such a
  register a clock buffer when its checks allow it (design review T1 to
  T6). On route-19's extraction, with estimates for the changed nets, that
  took the spread to 0.329 ns at slow (trim-19). It has not run on a routed
  layout yet.
- The grant path reads 6.040 ns of logic and wire on the placement of
  signoff-18 (place-17f) and 6.110 ns on that of the current RTL
  (place-19), against its 5.9 ns budget. Its setup is met after routing on
  signoff-18.
- Setup at slow is met by 0.005 ns on signoff-18, with no margin left for a
  change of the routes.
- The detailed route of `eco_final` moved 56 other nets by more than 0.1 fF
  on signoff-18 (up to 29.5 fF). The stage now repeats its repair on its own
  extraction, up to three passes (commit 6ea032d), which a trial with wider
  margins ran through one repair and one clean pass (eco-final-17c). No
  layout has been signed off with the repeated stage yet.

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
| `make bench-outstanding` | the workload and read-stream runs at `OUTSTANDING` 8 and 24 |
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
| `make formal-survivors` | k-induction miters of the four surviving mutants against the RTL, with tasks that must fail (SymbiYosys, outside CI) |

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
