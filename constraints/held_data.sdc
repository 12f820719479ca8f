# Held data: the loader's hash matrices and first constant
#
# The loader rewrites both hash matrices only in the first 64 cycles after it accepts a load
# header, and its first-constant register c0 only in the first step of a load; a load ends with
# its status beat. The lanes hash a row and compare it with c0 only after the row has passed the
# ingress, and the ingress holds every data beat until the load has ended (the interface
# specification, Bank conflicts and ordering: the loader and lookups never run together). A lane's
# request registers therefore never capture a hash or a c0 comparison made from a matrix or a c0
# that changed in the cycle before. An assertion bound into the RTL
# (tests/held_data/held_data_check.sv, run on every bench run by scripts/held_data_check) fails a
# run when a lane takes a request fewer than $held_data_cycles cycles after a matrix bit or a c0
# bit changed.
set held_data_cycles 2

# Launching registers: both matrices and c0. Capturing registers: the lanes' bank selects and
# addresses (from the hashes and the c0 comparison) and the c0 match flag.
set held_data_from [get_cells {u_table/u_loader/matrix* u_table/u_loader/c0*}]
set held_data_to [get_cells {u_table/g_lane*/bank_select* u_table/g_lane*/request_address* u_table/g_lane*/c0_match*}]

# Give these paths two cycles for setup
set_multicycle_path $held_data_cycles -setup -from $held_data_from -to $held_data_to
# Keep hold at the launching edge for the same paths
set_multicycle_path [expr {$held_data_cycles - 1}] -hold -from $held_data_from -to $held_data_to
