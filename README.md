# inlist_filter

`inlist_filter` is an IN-list membership filter for the column-scan engines of
an analytics accelerator. It takes four 64-bit values a cycle on a 256-bit
AXI4-Stream, looks each one up in a two-way cuckoo table of up to 1,024
constants held in eight SRAM banks, and passes the selected values on,
packed in row order, with a selection bitmap. The set table lies in a
switched supply domain (`VDD_SW`) that can be powered off while rows stream
through the always-on bypass. It is built in ASAP7 for 1.0 GHz, flat, with
12 SRAM macros, on an L-shaped outline whose notch holds the page decoder.

![Final layout of run r28](runs/layout_r28_final.png)

The final layout of run r28: sub-table 0's banks along the top, sub-table
1's in the lower leg, the four reorder buffers on the bottom strip, and the
notch at the upper right (M7 to M9 hidden).

## Status

The design is **signed off**: the whole sign-off of run r28
(`r28_pass`, `signoff run signoff/inlist_filter.toml`) ends in SIGNOFF
PASS with an empty `signoff/pending`, on the files of `3bcdf7f`. r28 built
every stage from synthesis at `2bdfb7e`, whose power grid feeds the rows
that end at a memory's halo with M5 straps of their own (record
`runs/r28_row_end_feeds.rst`). Every own check (`make own-checks`) passes
on r28's final database. The figures below come from that run. Nothing is
open; VSS's static drop lies 0.6 mV under its limit (2.32% against 2.4%).

Since `92018a3` the bench's `test=filter` also loads two lists whose last
constant repeats c0 (load cases 17 and 18; the fault that they catch is in
[runs/mutants.rst](runs/mutants.rst)). The RTL, constraints and flow are
those of `r28_pass`. On `92018a3` the function checks (run `t33`, `signoff
run signoff/inlist_filter.toml --only lock,design,bench,coverage,mutants`)
pass with the bench, coverage and mutant figures of the table below; the
layout checks were not run again on that commit.

`tests/scan/clamp_fixture.tcl` adds the chain-end clamps of `7039352`'s RTL
to a database built before that commit: it takes a database built at
`1489924`, and no build or CI step runs it.
Release 1.0 (`make signoff` from a clean checkout, then `signoff run
signoff/inlist_filter.toml --release`) has not been made.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, uniform keys | at least 2.5 values/cycle | 2.891 at `REPLAY_ENTRIES` = 4 (3.144 at 8) | `r28_pass`, `119e02a` for 8 entries |
| bypass rate | 1 beat/cycle | 1.0 | `r28_pass` |
| testbench | all runs pass | 16 of 16 | `r28_pass`; `t33` at `92018a3` |
| coverage | 90% lines and branches | 99.3% lines, 98.4% branches | `r28_pass`; `t33` at `92018a3` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 and 18 of 20 by the design's bench, 29 of 30 and 18 of 20 with the power and isolation bench | `r28_pass`; `t33` at `92018a3`; `runs/mutants.rst` |
| protocol model | no error or deadlock | pass | `make model`, `f9fd76f` |
| cells | about 50,000 placed | 94,072 standard cells routed | r28 |
| SLVT share | at most 32% of cells | 0.8% | `scripts/slvt_share`, r28 |
| utilization of the L | 54% routed | 54.3% (cells and taps 13,994 um2, macros 6,554 um2) | `scripts/check_floorplan.tcl`, r28 |
| die area | at most 44,600 um2 | 44,529 um2 | `r28_pass` |
| timing, every mode, SS and FF | closed, hold 6 ps, setup 10 ps at SS | setup +17.1 ps at SS, hold +8.5 ps at SS, +13.3 at TT, +8.6 at FF, TNS 0 | `r28_pass`, `runs/r28_worst_paths.txt` |
| port skew | at most 50 ps | 31.2 ps | `r28_pass` |
| slew, capacitance | at most 320 ps | 0 misses | `r28_pass` |
| routing, DRC, LVS | clean | no router marker, DRC and LVS pass | `r28_pass` |
| static IR drop | at most 3% at 1.25 times power (2.4% at the workload's) | VDD 2.20%, `VDD_SW` 2.08%, VSS 2.32% at sign-off; estimate at 1.25 times the requirements' power 2.25%, 2.07%, 2.12% of 3% | `r28_pass`, `scripts/ir_estimate` on r28 |
| scan | at most 600 flops a chain, one clock and domain each | 24 chains of 18 to 592 flops, all flush clean; `scan_out` 0 outside scan mode on the final netlist | `make own-checks`, r28 |
| exit criterion | always-on outputs known with the table unknown | pass on r28's synthesized and final netlists, every `scan_out` bit included, bypass 1.0 beat/cycle | `scripts/exit_criterion`, r28 |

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
- Python 3 with pytest (`.ci/run` installs it, from Debian's packages where pip is refused).
- Rumur, for `make model` only (`apt-get install rumur`).
- KLayout, for the layout picture only.

## Running it

`make test` runs what CI runs on every landing: the reference model's tests,
the UPF isolation check, `signoff run --only lock,design,bench,mutants`, the
held-data and BIST fail-flag assertions, the flow through global placement
with its checks, `signoff run --early` on the placed database and the
floorplan, chain and scan output checks. `.ci/run` starts from an
empty `build/` and calls it. It passed in a clean clone with an empty
HOME at `c50e13a`: `make test` took 849 s and the whole of `.ci/run` 14 min
16 s, with a layout run at 8 threads on the same 15 cores.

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
