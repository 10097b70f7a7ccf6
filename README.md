# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**The design is not signed off.** `make signoff` has run end to end; its
misses stand in `signoff/pending` with their figures (see Status).

![Routed layout, flops coloured by unit](runs/@PICTURE@)

@CAPTION@

## Targets and results

@TABLE@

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

@CLOSED@

Open (each stands in `signoff/pending` with its figure):

@OPEN@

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
