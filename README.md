# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds 68 trigger towers a crossing through a steering map
and four tower builders, sends four primitives a cycle, and keeps 2-bit
readout flags in a 512-crossing ring for the Level-1 accept.

The design is not signed off. See the status below.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS

## Using the repository

Required tools, all on the build machine's PATH: `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator and
Icarus Verilog.

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/tcc.toml --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan and placement with ORFS into `build/flow` |
| `make flow-check` | the flow through placement with its own checks, `signoff run --early` and the floorplan check |
| `make ci` | `make test` and `make flow-check`, as `.ci/run` calls them |
| `make model-map` | regenerates `tests/cases/map_interleaved.hex` from the reference model |

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface note, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds our own macro models |
| `tb/` | self-checking testbench |
| `model/` | reference model |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `tests/cases/` | test inputs written here |
| `runs/` | run table, run records, layout pictures and report excerpts |
