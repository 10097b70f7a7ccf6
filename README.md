# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**The design is not signed off.** The released figures come from placement;
one trial run went through clock tree and routing to GDS with large timing
and clock misses (`runs/r10_first_route.rst`), and no full sign-off run has
been made (see Status).

![Placed layout, flops coloured by unit](runs/r12_place.png)

Placement of run R12 (commit 2180877): flops coloured by unit (blue
energy lanes, orange tag lanes, green crossbar, red builders, brown
classifier, pink ring, grey readout), other cells light grey, macros framed,
PLL keep-out in red.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk` | 943.4 ps | placed WNS -68.7 ps (7.3% of the period; TNS -2.2 ns) at SS in `func` (ideal clocks, scan flops and clock gates in) | run R12, commit 2180877 |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload`, commit 2180877 |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload`, commit 2180877 |
| placed cells | about 50,000 | 67,402 (35% over) | run R12 |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 51.98% of the core less the keep-out, core 1.400:1, die 243.2 x 175.0 um | run R12, `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% | 8.9% | run R12, `scripts/check_cells.tcl` |
| mutants caught (sign-off) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `make test`, commit 2180877 |
| insertion delay, skew, gate matching, enable slack | 350 / 420 ps, 80 ps, 20 ps | trial run only: 448.9 / 449.2 ps, 173.6 ps, 9.6 ps, enables met | run R10 (older RTL), `scripts/clock_report.tcl` |
| static IR drop | 2% a rail | not measured by sign-off yet | |
| signals on M1 to M7 | | flow setting (`MAX_ROUTING_LAYER M7`), held by the floorplan check | run R12 |

The die size follows from the 52% starting utilization
(`flow/scripts/floorplan_size.tcl`): the synthesized standard cells (9,507
um2 after clock gating, run R12) and the 21 macros (11,294 um2) are divided
by 0.52, the 750 um2 PLL keep-out is added, and the result is laid out at
1.4:1 on the site grid and whole rows. That gives a core of 238.9 x 170.6
um (51.98% of the core less the keep-out) and, with a 2.16 um margin, a die
of 243.2 x 175.0 um (42,554 um2). The outline moves with the synthesized
area until RTL freeze.

## Status

Closed:

- Specification (`doc/spec.rst`), interface note (`doc/interface.rst`) and
  design review table (`doc/design_review.rst`), with the findings of the
  plan's review, of a second reading of the plan, and of a review of the
  specification's own changes.
- Reference model (`model/tcc_model.py`) and the full RTL with `NB` = 4
  (the choice and the first counts are in `runs/r01_first_synthesis.rst`).
- Self-checking testbench of twelve runs (7 s together on the RTL), all
  passing in the sign-off's bench check, with the latency and throughput
  figures above; the sign-off's mutant check passes (26 of 30, 18 of 20).
  Four mutants survive: two clock-gate enable terms, which change no port in
  a simulation that starts from zeros; the second stage of the core reset
  synchronizer on the falling edge, which moves the release by half a cycle
  within the edge that the interface note leaves open; and one late-word
  test of the tag-lane FIFO that only a full FIFO would show.
- Constraints for `func` and `shift`, and the ORFS flow through placement
  with our own floorplan, power grid, scan swap and stitching hooks; the
  flow check and `signoff run --early` pass on the placed database.
- Own checks, each seen to fail on a bad input: floorplan and scan targets
  (`scripts/check_floorplan.tcl`, bad input `tests/cases/moved_macro.tcl`),
  scan shift through all 16 chains (`scripts/check_scan.sh`, bad input
  `tests/cases/broken_chain.tcl`), four-state reset run
  (`scripts/check_reset_x.sh`, fails with `XCHECK_PLUSARGS=+noreset`), the
  SLVT share (`scripts/check_cells.tcl`), and the clock report
  (`scripts/clock_report.tcl`, fails on a tightened limit, `make
  clock-report-check`).

Open:

- Placed timing: -68.7 ps at SS (7.3% of the period; TNS -2.2 ns, run
  R12), 44 of 45 failing endpoints in the sequencer's crossing confirmation,
  against the aim of about -47 ps (5%). The sequencer's cells are placed in
  two groups far apart (`runs/r05_r07_placement_spread.rst`); the best
  placement so far was -49.0 ps (R05), on an earlier RTL.
- After the clock tree, the enables of the clock gates that synthesis
  inserts lose about 300 ps of insertion delay, and the trial run R10 ended
  at -545 ps; the gates need their enables from registers beside them.
- Size: about 67,000 placed cells against the plan's 50,000. The tag lanes'
  eight-word FIFOs and the crossbar account for most of the excess; both
  follow from the architecture, and nothing was cut to reach a size.
- Clock tree with the four regional gates (insertion delay and skew missed
  in R10), routing and GDS of the current RTL, hand-off views, `make
  signoff` and the whole sign-off run, RTL freeze. The level is flat, so
  flat timing across a hierarchy does not apply.
- Gate-level simulation of the scan chains and of the reset was run on the
  R03 placement and on the RTL; neither has run on a routed netlist.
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
