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

![Placed layout: twelve SRAMs in four stacks, the keep-out at the northeast corner, TopMetal1 straps and the TopMetal2 landing bars on the north and south edges](doc/layout_placed.png)

*The placed design of run place-8 (commit 8a1729d; place-8r places the same netlist with a setup repair), 2163.84 x 1803.06 um,
drawn by `make picture-placed`.*

## Targets and results

Figures come from the runs named, listed in `runs/runs.rst`. The design is
placed, not routed, so no figure here is a sign-off figure.

| Target (specification) | Measured | Run |
|---|---|---|
| 140 MHz, setup at slow 1.08 V 125 C with 5% OCV, 0.2 ns uncertainty | WNS +0.036 ns on clk, TNS 0, on placement parasitics with ideal clocks; not yet routed or extracted | place-8r |
| placed worst slack within 5% of the period (-0.36 ns) | +0.036 ns | place-8r |
| grant path: 5.9 ns of logic and wire after clock-to-output | 5.86 ns | place-8r |
| hold 50 ps at slow and fast, every mode | not run (no clock tree yet) | |
| AXI4 2.9 ns, DFI 2.5 ns, AXI4-Lite 7.1 ns, scan 4 ns port budgets | constraints pass `signoff run --early` in func, shift and capture | place-8 |
| row-hit read from AR to DFI command at most 8 cycles | 5 cycles | function-8 |
| one BL8 burst every 4 cycles, four cores writing | 4.000 cycles per burst | function-8 |
| the same for reads | 4.000 cycles per burst | function-8 |
| throughput at `OUTSTANDING` 8 and 24 | 4.0 at both, writes and reads | `make bench-outstanding` on f666bdf |
| about 31,000 cells, `OUTSTANDING` set nearest | 34,971 cells at 8 (42,318 at 16) | synth-8, synth-16 |
| 52% utilization, outline 1.2 wide to tall | 51.8%, 2163.84 x 1803.06 um (aspect 1.2001) | place-8 |
| chain lengths within 5% | 640 to 667 flops, 4.0% | place-8 |
| static IR drop within 2% per rail at 1.25 times the larger load | 0.456% (write stream, VSS), 0.395% (shift); estimate on a placed database before the clock tree | ir-place-16 |
| hold buffers under 8% of cell area | not run | |
| mutants 85% (all) and 70% (control) | 27 of 30, 19 of 20 | function-8 |
| coverage 90% of lines and branches | 99.8% lines, 99.8% branches | function-8 |

## Status

Not signed off. The full design (every unit, the twelve macros,
`OUTSTANDING` 8) is synthesized and placed on the designed floorplan, and
the bench, coverage and mutants pass in `signoff run`. Open:

- Placed setup timing meets the placement target with 36 ps to spare on
  the arbiter's grant path (runs/place-8-timing.rst), on placement
  parasitics and ideal clocks only.
- The clock-tree, routing, finishing, view and ECO stages are written
  (`flow/cts.tcl`, `flow/route.tcl`, `flow/finish.tcl`, `flow/views.tcl`,
  `flow/eco.tcl`) but have not yet produced a routed database of this
  netlist, so the layout, timing and deck checks of the full sign-off have
  not run. Each stands in `signoff/pending`. A first clock tree on a working
  copy (runs/cts-dev.rst) built the SRAM clock offset at 0.87 to 0.93 ns
  with hold met, and showed a reset-port bound to fix in the merged SDC.
- RTL freeze is not declared, so the outline still follows the netlist.

The design is flat, one level, so there is no hierarchy to time flat.

The project's own checks: `make xcheck` (no control output unknown after
reset, RTL and synthesized netlist) and `make scan-shift` (all 16 chains
shift on the staggered group clocks) passed on the first placed netlist;
`make check-floorplan` passes on place-8; `make ir` gives the figures
above. Icarus and Verilator are the simulators; rumur runs `make model`.

## Using the repository

Tools, all installed on the build machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, rumur (for
`make model` only), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, the floorplan and scan target check, and the reference model's check |
| `make lint` | Verilator lint of the RTL with the kit's models |
| `make bench-runs` | the twelve bench runs in Verilator, outside sign-off |
| `make bench-outstanding` | the workload and read-stream runs at `OUTSTANDING` 8 and 24 |
| `make model`, `make model-check` | the Murphi ordering models (outside CI), and the reference model against its directed streams |
| `make synth floorplan scan pdn place` | the flow stages, each saving a database under `build/halmahera_dmc/` |
| `make cts route finish views eco` | the back-end stages and the hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` in full and the project's own checks |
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
- `model/README.rst`: the reference model and the ordering models.
- `runs/`: the table of runs and the record of each run that decided
  something.
