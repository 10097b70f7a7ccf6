# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**The design is not signed off.** `make signoff` has run end to end; its
misses stand in `signoff/pending` with their figures (see Status).

![Routed layout, flops coloured by unit](runs/r15_route.png)

Routed layout of run R15 (`make signoff` on a clean checkout of commit
1c1331e): flops coloured by unit (blue energy lanes, orange tag lanes, green
crossbar, red builders, brown classifier, pink ring, grey readout, olive
sequencer, cyan map), other cells light grey, macros framed, PLL keep-out in
red.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | WNS -166.2 ps routed and extracted, 109 endpoints (placed: -30.7 ps) | sign-off, run R15 |
| hold, every mode and corner | 0 | -34.2 ps in `func` (FF), -133.6 ps in `shift` (SS) | sign-off, run R15 |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload`, run R15 |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload`, run R15 |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 423.2 ps max (mean 331.9 ps), missed; cfg_clk 354.3 ps (SS) | `scripts/clock_report.tcl`, run R15 |
| skew per domain | 80 ps | core_clk 129.6 ps, missed; cfg_clk 32.4 ps; daq_clk 10.5 ps (SS) | `scripts/clock_report.tcl`, run R15 |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 11.2 ps; 99.6% of core_clk flops; every enable met in both modes (worst 41.5 ps of hold) | `scripts/clock_report.tcl`, run R15 |
| static IR drop | 2% a rail | VDD 1.57%, VSS 1.30% at 144.6 mW (TT workload) | sign-off, run R15 |
| placed cells | about 50,000 | 68,750 placed, 75,003 routed with tree and repair buffers | run R15 |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 51.94% of the core less the keep-out, core 1.400:1 | run R15, `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% | 9.7% of 75,003 cells | run R15, `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.7%, 99.1% | sign-off, run R15 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off, run R15 |
| signals on M1 to M7 | | routing check passes, no wire above M7 | sign-off, run R15 |

The die size follows from the 52% starting utilization
(`flow/scripts/floorplan_size.tcl`). At RTL freeze the synthesized
standard cells take 9,492 um2 and the 21 macros 11,294 um2. Their sum is
divided by 0.52 and the 750 um2 PLL keep-out is added, which asks for a core
of 40,722 um2. At 1.4:1 that is 170.55 um high, rounded to 632 rows of 0.27
um (170.640 um), and 238.896 um wide on the 0.054 um site grid; cells and
macros then fill 51.94% of the core less the keep-out. A 2.16 um margin on
every side gives a die of **243.216 x 174.960 um, or 42,553 um2**, the
outline's goal (`die_area_um2`) from the freeze on.

## Status

RTL freeze: the RTL is frozen at the RTL of commit 2180877 (`NB` = 4). Later
commits changed the flow, constraints, testbench and checks only. From here
an RTL change needs a reason from a report, a review or a failing test.

Closed:

- Specification (`doc/spec.rst`), interface note (`doc/interface.rst`) and
  design review table (`doc/design_review.rst`); reference model
  (`model/tcc_model.py`); the full RTL with `NB` = 4, frozen.
- Self-checking testbench of twelve runs, with coverage (99.7% of lines,
  99.1% of branches) and the mutant check in the test command, which CI
  runs.
- Placed timing within 5% of the period at SS with scan flops and clock
  gates in: -30.7 ps on one endpoint in R15 (+6.8 ps for the same inputs
  placed in the working build folder, also at 8 threads), after a
  placement fence for the sequencer (`runs/r13_r14_first_signoff.rst`).
- `make signoff` ran end to end from a clean checkout (R15): synthesis,
  floorplan with the PLL keep-out and macro columns, scan swap and 16
  chains, placement, the clock trunk with the four regional gates beside
  the root and separate `cfg_clk` and `daq_clk` trees, routing with no
  violation, fill, GDS, hand-off views, the sign-off command and the own
  checks.
- Sign-off passes 24 checks, among them gate-level simulation of the
  synthesized and routed netlists from random starts, equivalence of the
  two netlists, the routed netlist against the RTL, crossings, routing,
  the kit's DRC, LVS, power (144.6 mW on the workload at TT) and the
  static IR drop (1.57% on VDD, 1.30% on VSS, fed at the 40 um bump
  array of `flow/power/feeds.toml`).
- Own checks, each seen to fail on a bad input: floorplan and scan targets
  (`scripts/check_floorplan.tcl`, bad input `tests/cases/moved_macro.tcl`),
  scan shift through all 16 chains (`scripts/check_scan.sh`, bad input
  `tests/cases/broken_chain.tcl`), four-state reset run on RTL and the
  routed netlist (`scripts/check_reset_x.sh`, fails with
  `XCHECK_PLUSARGS=+noreset`), SLVT share and utilization
  (`scripts/check_cells.tcl`), and the clock report
  (`scripts/clock_report.tcl`, fails on a tightened limit, `make
  clock-report-check`). `scripts/own_checks.sh` runs them all and fails
  when a failing one is not listed as open.
- The SDC sets no slew limit on clock paths, so no own clock-slew check is
  needed; sign-off judges clock-pin slew itself. The level is flat, so
  flat timing across a hierarchy does not apply.

Open (each stands in `signoff/pending` with its figure):

- Setup: -166.2 ps at SS, 109 endpoints, from the crossbar window
  registers (an SDFHx1 driving 42 fF at 0.67 ns of slew). The flow runs no
  repair after the tree's own and none at global route; a repair there and
  a scripted ECO on the routed database are the next steps.
- Hold: -34.2 ps in `func` (scan paths) and -133.6 ps in `shift`, where
  the flow repairs nothing; DAQ outputs miss output hold in `shift` by up to
  27 ps.
- Clock tree after routing: `core_clk` insertion 423.2 ps (limit 350) and
  skew 129.6 ps (limit 80) at SS, though the tree met 345 ps and 41 ps on
  estimated wires; clock-pin slew reaches 110.6 ps at TT (limit 60) on 16
  pins; the regional gate enable registers, first on their scan chains, sit
  257 ps from the port registers' mean arrival.
- Electrical: the cloned clock gates share their enable and `scan_en`
  nets without buffering (876 ps of slew); one driver is over its
  capacitance limit.
- `runs/signoff.csv` is written by a whole run with `--record` once timing
  has closed.
- The sequencer fence raised placed wirelength by 16% (481,000 to 560,000
  um), since it stands between the energy lanes and the centre, and global
  routing needed smaller layer reserves (`flow/scripts/route_layers.tcl`).
- Size: about 69,000 placed cells against the plan's 50,000. The tag lanes'
  eight-word FIFOs and the crossbar account for most of the excess; both
  follow from the architecture, and nothing was cut to reach a size.
- A tag lane whose crossing is still arriving when its read begins marks a
  lost first word only from the moment the crossing closes (interface note,
  section Reading).
- The packer's queue for `NB` of 5 or 6 has not been synthesized and
  simulated through the flow (only `NB` = 4 is built).

## Using the repository

Required tools, all on the build machine: `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog and KLayout.

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/tcc.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | the whole level from a clean checkout to GDS and hand-off views, then `signoff run signoff/tcc.toml` and the own checks (`scripts/own_checks.sh`) |
| `make views` | GDS, netlist, LEF, Liberty and SPEF of each corner, and the SDC of both modes, into `build/views` |
| `make place` | synthesis, floorplan and placement with ORFS into `build/flow` |
| `make flow-check` | the flow through placement, its own checks, `signoff run --early` and the floorplan check |
| `make ci` | `make test` and `make flow-check`, as `.ci/run` calls them |
| `make clock-report` | insertion, skew, gate arrival and enable slack in both modes on the final database |
| `make feeds` | regenerates the bump feed points `flow/power/feeds.toml` from the floorplan |
| `make model-map` | regenerates `tests/cases/map_interleaved.hex` from the reference model |
| `scripts/bench.sh` | builds the testbench with Verilator and runs every run, one line each |

`build/` may be a link to a scratch folder. Each flow stage is redone when
the content of its inputs changes. `signoff run ... -D work=NAME` judges the
flow's results in `build/NAME` instead of `build/flow`.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface note, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds our own macro models |
| `tb/` | self-checking testbench |
| `model/` | reference model |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks, power feed points |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks and the layout picture |
| `tests/cases/` | test inputs written here |
| `runs/` | run table, run records, layout pictures |
