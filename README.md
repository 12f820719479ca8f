# inlist_filter

`inlist_filter` is an IN-list membership filter for the column-scan engines of
an analytics accelerator. It takes four 64-bit values a cycle on a 256-bit
AXI4-Stream, looks each one up in a two-way cuckoo table of up to 1,024
constants held in eight SRAM banks, and passes the selected values on,
packed in row order, with a selection bitmap. The set table lies in a
switched supply domain (`VDD_SW`) that can be powered off while rows stream
through the always-on bypass. It is built in ASAP7 for 1.0 GHz, flat, with
12 SRAM macros, on an L-shaped outline whose notch holds the page decoder.

![Final layout of run r26](runs/layout_r26_final.png)

The final layout of run r26: sub-table 0's banks along the top, sub-table
1's in the lower leg, the four reorder buffers on the bottom strip, and the
notch at the upper right (M7 to M9 hidden).

## Status

The design is **not signed off**. Run r26 rebuilt every stage from
synthesis on the new outline (266.004 x 167.400 um) with the memory grid and
the gated chain ends (back end at `2349a3c`, ECO at `b8e015f`), and its
whole sign-off (`r26_whole`, checkout at `9beb974`, console lines in
`runs/r26_whole_signoff.txt`) passes every check but one: port skew of
`core_clk` misses by 6 to 11 ps at three port registers in the left pocket
(`u_power_sequencer/ack_pin`, `pwr_req`, `isolate_left`: 55.9, 59.6 and
60.7 ps at SS, TT and FF against 50), which the ECO's clock fix could not
reach. The run ended SIGNOFF FAIL on that check, whose row was written
into `signoff/pending` after the run had started; it is the one row there. IR now passes on every
rail, hold leaves at least 8.7 ps and setup 14.9 ps at SS, and every own
check passes on r26's final database. The record is
`runs/r26_closure.rst`.

The flow scripts changed after r26 (the stages' shared set-up in
`flow/scripts/stage.tcl`, the move into the domains by whole cell boxes, the
placement without the timing-driven mode), so `make signoff` from a clean
checkout rebuilds a database that differs from r26's placement. Release 1.0
(`make signoff` from a clean checkout of the release commit, then
`signoff run signoff/inlist_filter.toml --release`) has not been made.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, uniform keys | at least 2.5 values/cycle | 2.891 at `REPLAY_ENTRIES` = 4 (3.144 at 8) | `r26_whole`, `119e02a` for 8 entries |
| bypass rate | 1 beat/cycle | 1.0 | `r26_whole` |
| testbench | all runs pass | 11 of 11 | `r26_whole` |
| coverage | 90% lines and branches | 99.2% lines, 98.4% branches | `r26_whole` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 and 19 of 20 by the design's bench, 29 of 30 and 19 of 20 with the power and isolation bench | `r26_whole` |
| protocol model | no error or deadlock | pass | `make model`, `f9fd76f` |
| cells | about 50,000 placed | 92,309 standard cells routed | r26 |
| SLVT share | at most 32% of cells | 0.8% | `scripts/slvt_share`, r26 |
| utilization of the L | 54% routed | 53.8% (cells and taps 13,780 um2, macros 6,554 um2) | `scripts/check_floorplan.tcl`, r26 |
| die area | at most 44,600 um2 | 44,529 um2 | `r26_whole` |
| timing, every mode, SS and FF | closed, hold 6 ps, setup 10 ps at SS | setup +14.9 ps at SS, hold +11.0 ps at SS, +11.3 at TT, +8.7 at FF, TNS 0 | `r26_whole`, `runs/r26_worst_paths.txt` |
| port skew | at most 50 ps | **open**: 55.9, 59.6, 60.7 ps at SS, TT, FF (3 of 639 port registers) | `r26_whole` |
| slew, capacitance | at most 320 ps | 0 misses | `r26_whole` |
| routing, DRC, LVS | clean | no router marker, DRC and LVS pass | `r26_whole` |
| static IR drop | at most 3% at 1.25 times power (2.4% at the workload's) | VDD 2.18%, `VDD_SW` 2.06%, VSS 2.30% at sign-off (Liberty's macro power); estimate at 1.25 times the requirements' power 2.27%, 2.12%, 2.14% of 3% | `r26_whole`, `scripts/ir_estimate` on r26 |
| scan | at most 600 flops a chain, one clock and domain each | 24 chains of 18 to 592 flops, all flush clean | `make own-checks`, r26 |
| exit criterion | always-on outputs known with the table unknown | pass on r26's synthesized and final netlists, every `scan_out` bit included, bypass 1.0 beat/cycle | `scripts/exit_criterion`, r26 |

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
the UPF isolation check, `signoff run --only lock,design,bench,mutants`, the
held-data and BIST fail-flag assertions, the flow through global placement
with its checks, `signoff run --early` on the placed database and the
floorplan, chain and scan output checks. `.ci/run` starts from an
empty `build/` and calls it. It passed in a clean clone with an empty
HOME in 638 s at `ae5f7c9` and in 789 s at `80f2913`, beside a sign-off run.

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
