# inlist_filter

`inlist_filter` is an IN-list membership filter for the column-scan engines of
an analytics accelerator. It takes four 64-bit values a cycle on a 256-bit
AXI4-Stream, looks each one up in a two-way cuckoo table of up to 1,024
constants held in eight SRAM banks, and passes the selected values on,
packed in row order, with a selection bitmap. The set table lies in a
switched supply domain (`VDD_SW`) that can be powered off while rows stream
through the always-on bypass. It is built in ASAP7 for 1.0 GHz, flat, with
12 SRAM macros, on an L-shaped outline whose notch holds the page decoder.

![Final layout of run r24](runs/layout_r24_final.png)

The final layout of run r24, which r25 rebuilt with the same DEF and
netlist: sub-table 0's banks along the top, sub-table 1's in the lower leg,
the four reorder buffers on the bottom strip, and the notch at the upper
right.

## Status

The design is **not signed off**. The whole sign-off of the committed
configuration on run r25 (`r25_whole`, flow at `c48368f`, checkout at
`c8f3d1b`) ends SIGNOFF OPEN: 28 checks pass, IR is open, and frozen,
antenna, rebuilt, levels and faults do not apply. Its console lines are in
`runs/r25_whole_signoff.txt`. The open rows of `signoff/pending` are these:

* `ir`, where `VDD_SW` reads 7.48% and VSS 4.24% against 2.4% at the
  workload's power, and VDD passes at 1.88%. r25 ran under a lock that added
  3.0 and 1.5 mW to each macro's own Liberty power. The own estimate with
  the requirements' macro figures passes every rail at 1.25 times power
  (VDD 1.92%, `VDD_SW` 2.12%, VSS 1.97%).
* `four_state_table_unknown`, since the exit criterion passes on r25's
  netlists but leaves out `scan_out[23:18]`.
* `utilization`, at 53.1% of the L against the 54% that the outline was
  sized for.
* `floorplan_keepouts_global_place`, since 99 cells overlap the notch or a
  macro halo after global placement (detailed placement clears them).

Three changes since r25 call for the next whole run. The lock now adds
0.1 mW to a set bank and nothing to a reorder buffer. It also sets a goal
of at most 44,600 um2 for the die, where r25's bounding box is 45,288 um2,
so the outline shrinks. The RTL gates the always-on chain ends with
`scan_mode` (`u_scan_gate`), so that the exit criterion can cover them.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, uniform keys | at least 2.5 values/cycle | 2.891 at `REPLAY_ENTRIES` = 4 (3.144 at 8) | `r25_whole`, `119e02a` for 8 entries |
| bypass rate | 1 beat/cycle | 1.0 | `r25_whole` |
| testbench | all runs pass | 11 of 11 | `r25_whole`, RTL of `7039352` |
| coverage | 90% lines and branches | 99.2% lines, 98.4% branches | `r25_whole` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 and 18 of 20 by the design's bench, 29 of 30 and 18 of 20 with the power and isolation bench | `r25_whole` |
| protocol model | no error or deadlock | pass | `make model`, `f9fd76f` |
| cells | about 50,000 placed | 93,210 standard cells routed, 84,839 at synthesis | r25, `c48368f` |
| SLVT share | at most 32% of cells | 1.0% | `scripts/slvt_share`, r25 |
| utilization of the L | 54% routed | **open**: 53.1% | r25 |
| die area | at most 44,600 um2 | **open**: 45,288 um2 | r25 |
| timing, every mode, SS and FF | closed | setup +11.8 ps at SS, hold +2.7 ps at SS and +4.3 ps at FF, TNS 0 | `r25_whole`, `c48368f` |
| port skew | at most 50 ps | 44.1 ps at FF | `r25_whole` |
| clock-pin slew at TT | at most 60 ps | 39.3 ps | `r25_whole` |
| slew | at most 320 ps | 0 misses, worst 303.2 ps at FF | `r25_whole` |
| routing, DRC, LVS | clean | no marker, DRC and LVS pass | `r25_whole` |
| static IR drop | at most 3% at 1.25 times power (2.4% at the workload's) | **open**: VDD 1.88%, `VDD_SW` 7.48%, VSS 4.24% at sign-off, estimate 1.92%, 2.12%, 1.97% at 1.25 times | `r25_whole`, `scripts/ir_estimate` on r25 |
| scan | at most 600 flops a chain, one clock and domain each | 24 chains of 18 to 592 flops, all flush clean | `make own-checks`, r25 |
| exit criterion | always-on outputs known with the table unknown | pass, bypass 1.0 beat/cycle, `scan_out[23:18]` left out | `scripts/exit_criterion`, r25 |

The run table and a record of each run are in [runs/runs.rst](runs/runs.rst).
The course of the runs up to r25, with every earlier figure of this table,
is in [runs/history.rst](runs/history.rst). What the checks leave out, and
every weakness found in them, is listed in
[doc/verification_gaps.rst](doc/verification_gaps.rst).

## What you need

- `signoff`, the installed sign-off command (`signoff help`). Only its
  `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with `read_slang`.
- Verilator 5 and Icarus Verilog 13.
- Python 3 with pytest (`.ci/run` installs it).
- Rumur, for `make model` only (`apt-get install rumur`).
- KLayout, for the layout picture only.

## Running it

`make test` runs what CI runs on every landing: the reference model's tests,
`signoff run --only lock,design,bench,mutants`, the held-data assertion, the
flow through global placement with its checks, `signoff run --early` on the
placed database and the floorplan and chain checks. `.ci/run` starts from an
empty `build/` and calls it. It passed in 619 s at `64880f5`.

`make signoff` builds every stage to GDS, the ECO included, then runs
`signoff run signoff/inlist_filter.toml` and the project's own checks on the
final database. It takes hours at 8 threads, and the detailed route and the
ECO's route need about 37 GB.

`make views` builds the hand-off views of the final database into
`build/views/`. The LEF and the Liberty models of the three corners are
committed in `views/`. The integration notes
([doc/integration.rst](doc/integration.rst)) describe them for the chip's top.

Every target and its settings are described in
[doc/flow.rst](doc/flow.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and the power manager model |
| `model/` | the bit-exact reference model (Python) and the Murphi protocol models |
| `tests/cases/` | case files that the bench reads, with their generator |
| `tests/power_isolation/` | the power and isolation bench, an extra bench for the coverage and mutant checks |
| `constraints/` | SDC by mode: `func`, `bypass`, `mbist`, `shift` |
| `upf/` | power intent |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks, the pin table and the scan chain order |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `views/` | the committed LEF and Liberty views |
| `doc/` | plan, interface specification, integration notes, flow, protocol model, design review, verification gaps |
| `runs/` | run table, run records, history, layout pictures |
