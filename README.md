# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**The design is not signed off.** It has been taken through placement; clock
tree, routing and the full sign-off run are still open (see Status).

![Placed layout, flops coloured by unit](runs/RUN_PICTURE)

Placement of run RUN_NAME (commit RUN_COMMIT): flops coloured by unit (blue
energy lanes, orange tag lanes, green crossbar, red builders, brown
classifier, pink ring, grey readout), other cells light grey, macros framed,
PLL keep-out in red.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk` | 943.4 ps | placed WNS RESULT_WNS at SS in `func` (ideal clocks, scan flops and clock gates in) | run RUN_NAME, commit RUN_COMMIT |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload`, commit BENCH_COMMIT |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload`, commit BENCH_COMMIT |
| placed cells | about 50,000 | RESULT_CELLS (34% over) | run RUN_NAME |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 52% of the core less the keep-out, die 242.8 x 174.7 um | run RUN_NAME, `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% | RESULT_SLVT | run RUN_NAME, `scripts/check_cells.tcl` |
| mutants caught (sign-off) | 26 of 30, 14 of 20 | RESULT_MUTANTS | `make test`, commit BENCH_COMMIT |
| insertion delay, skew, gate matching, enable slack | 350 / 420 ps, 80 ps, 20 ps | not measured on a routed tree yet | |
| static IR drop | 2% a rail | not measured yet | |
| signals on M1 to M7 | | flow setting; not routed in a released run yet | |

The die size follows from the 52% starting utilization
(`flow/scripts/floorplan_size.tcl`): the synthesized standard cells (9,470
um2 after clock gating, run RUN_NAME) and the 21 macros (11,294 um2) are
divided by 0.52, the 750 um2 PLL keep-out is added, and the result is laid
out at 1.4:1 on the site grid and whole rows. That gives a core of 238.5 x
170.4 um (52.06% of the core less the keep-out) and, with a 2.16 um margin,
a die of 242.8 x 174.7 um (42,420 um2).

## Status

Closed:

- Specification (`doc/spec.rst`), interface note (`doc/interface.rst`) and
  design review table (`doc/design_review.rst`), with the findings of the
  plan's review, of a second reading of the plan, and of a review of the
  specification's own changes.
- Reference model (`model/tcc_model.py`) and the full RTL with `NB` = 4
  (the choice and the first counts are in `runs/r01_first_synthesis.rst`).
- Self-checking testbench of eleven runs, all passing in the sign-off's
  bench check, with the latency and throughput figures above.
- Constraints for `func` and `shift`, and the ORFS flow through placement
  with our own floorplan, power grid, scan swap and stitching hooks.
- Own checks, each seen to fail on a bad input: floorplan and scan targets
  (`scripts/check_floorplan.tcl`, bad input `tests/cases/moved_macro.tcl`),
  scan shift through all 16 chains (`scripts/check_scan.sh`, bad input
  `tests/cases/broken_chain.tcl`), four-state reset run
  (`scripts/check_reset_x.sh`, fails with `XCHECK_PLUSARGS=+noreset`), and
  the SLVT share (`scripts/check_cells.tcl`).

Open:

- STATUS_MUTANTS
- Placed timing: RESULT_WNS at SS, all in the sequencer's crossing
  confirmation, against the aim of about -47 ps (5% of the period).
- Size: about 67,000 placed cells against the plan's 50,000. The tag lanes'
  eight-word FIFOs and the crossbar account for most of the excess; both
  follow from the architecture, and nothing was cut to reach a size.
- Clock tree with the four regional gates, routing, GDS, hand-off views and
  the whole sign-off run; `scripts/clock_report.tcl` is written but has not
  run on a routed database. The level is flat, so flat timing across a
  hierarchy does not apply.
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
| `make test` | the test command: `signoff run signoff/tcc.toml --only lock,design,bench,mutants` |
| `scripts/bench.sh` | builds the testbench with Verilator and runs every run, one line each |
| `make place` | synthesis, floorplan and placement with ORFS into `build/flow` |
| `make flow-check` | the flow through placement, its own checks, `signoff run --early` and the floorplan check |
| `make ci` | `make test` and `make flow-check`, as `.ci/run` calls them |
| `make model-map` | regenerates `tests/cases/map_interleaved.hex` from the reference model |

`build/` may be a link to a scratch folder. Each flow stage is redone when
the content of its inputs changes.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface note, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds our own macro models |
| `tb/` | self-checking testbench |
| `model/` | reference model |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks and the layout picture |
| `tests/cases/` | test inputs written here |
| `runs/` | run table, run records, layout pictures |
