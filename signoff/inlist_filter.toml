include = "signoff/inlist_filter.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/inlist_filter/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/bypass.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power sequence and isolation clamps, seen through probes bound into the kit cells, which keep
# their names in the netlist that the mutant check simulates
[[extra_bench]]
top = "power_isolation_tb"
files = ["sim/fakeram_256x64.sv", "sim/fakeregfile_64x64.sv", "tb/power_manager_model.sv",
         "tests/power_isolation/power_isolation_tb.sv"]
plusargs = ["+test=sequence +seed=1", "+test=sequence +seed=2", "+test=clamps +seed=3"]

# Memories, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Activity for power from the sustained workload's measurement window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Bump feed points on the M9 straps under each 16 um pad, as scripts/ir_estimate writes them
# (reports/ir/reports/ir_sources.toml) for the grid of run r20; the strips' sites on the bottom
# edge feed VDD
sources.VDD = [["M9", 7.390, 50.000], ["M9", 2.180, 50.000], ["M9", 56.180, 4.320], ["M9", 45.380, 4.320], ["M9", 153.380, 4.320], ["M9", 142.690, 4.320], ["M9", 207.290, 95.970], ["M9", 201.980, 95.970], ["M9", 196.580, 95.970], ["M9", 255.980, 4.540], ["M9", 250.580, 4.540], ["M9", 245.180, 4.540], ["M9", 250.580, 95.970]]
sources.VDD_SW = [["M9", 7.390, 150.000], ["M9", 56.180, 100.000], ["M9", 50.780, 100.000], ["M9", 45.380, 100.000], ["M9", 104.780, 50.000], ["M9", 99.380, 50.000], ["M9", 93.980, 50.000], ["M9", 104.780, 150.000], ["M9", 99.380, 150.000], ["M9", 93.980, 150.000], ["M9", 157.990, 100.000], ["M9", 153.380, 100.000], ["M9", 147.980, 100.000], ["M9", 142.690, 100.000], ["M9", 207.290, 50.000], ["M9", 196.580, 50.000]]
sources.VSS = [["M9", 4.880, 4.540], ["M9", 4.880, 100.000], ["M9", 53.480, 50.000], ["M9", 48.080, 50.000], ["M9", 42.740, 50.000], ["M9", 53.480, 150.000], ["M9", 48.080, 150.000], ["M9", 42.740, 150.000], ["M9", 107.340, 4.540], ["M9", 102.080, 4.540], ["M9", 96.680, 4.540], ["M9", 92.040, 4.540], ["M9", 107.340, 100.000], ["M9", 102.080, 100.000], ["M9", 96.680, 100.000], ["M9", 92.040, 100.000], ["M9", 156.080, 50.000], ["M9", 150.680, 50.000], ["M9", 145.280, 50.000], ["M9", 156.080, 150.000], ["M9", 150.680, 150.000], ["M9", 145.280, 150.000], ["M9", 204.680, 4.540], ["M9", 199.280, 4.540], ["M9", 193.880, 4.540], ["M9", 257.940, 50.000], ["M9", 253.280, 50.000], ["M9", 247.880, 50.000], ["M9", 242.640, 50.000]]

# Scan chains are stitched in layout; functional comparison holds them off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement, by location"

# Clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done", "u_power_sequencer.table_on", "u_tap_register.start"]
reason = "BIST done and the table's power state to tck, and the TAP's BIST start to core_clk, each through a two-stage synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.first_stage"]
reason = "core_rst_n is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.fail"]
to = ["u_tap_register.shift_stage"]
reason = "the fail flags change only while BIST done is 0, and the TAP captures them only while the synchronized done is 1"

# Hand-off views: the committed LEF and Liberty models equal the ones that make views builds
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
