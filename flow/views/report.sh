#!/bin/bash
# Report of the views
set -euo pipefail

views=${VIEWS_DIR:-build/views}
name=inlist_filter
report=$views/views_report.txt
cd "$(dirname "$0")/../.."

# Check the notch at a top
echo "views report: placing the abstract at a top"
openroad -no_splash -no_init -exit flow/views/notch_check.tcl > "$views/work/notch_check.log" 2>&1 || true
notch=$(grep -v "ODB-0227\|ODB-0394\|ORD-2011\|IFP-01" "$views/work/notch_check.log")

# Compare the func and bypass models at the slow corner
echo "views report: comparing the func and bypass models"
set +e
modes=$(python3 flow/views/compare_models.py "$views/${name}_func_ss.lib" "$views/work/${name}_bypass_ss.lib")
set -e

# Count the cells' supply pins by net in the netlist with supplies
supplies=$(grep -o '\.\(VDD\|VSS\)(\(VDD\|VDD_SW\|VSS\))' "$views/${name}_pg.v" | sort | uniq -c | sed 's/^/  /')

{
  echo "Views of $name from $(realpath build/flow/6_final.odb)"
  echo
  echo "file                                      bytes"
  for file in $name.gds $name.lef $name.v ${name}_pg.v $name.spef $name.upf sdc/${name}_{func,bypass,mbist,shift}.sdc \
              ${name}_func_{ss,tt,ff}.lib ir/ir_VDD.png ir/ir_VDD_SW.png ir/ir_VSS.png; do
    printf "%-40s %11d\n" "$file" "$(stat -c %s "$views/$file")"
  done
  cat <<TEXT

GDS: a copy of build/flow/6_final.gds, which the finish stage streams from the final DEF with
the platform's KLayout technology and layer map. The layout has no metal fill shapes, and the
filler cells are in the GDS. The memories have no GDS in the kit and stay empty boxes, so the top
must merge their layouts.

Netlists: $name.v is the final netlist. ${name}_pg.v has the supply ports VDD, VDD_SW and VSS,
and each cell's supply pins on the net that the layout connects them to (taps and fill left out,
as in the final netlist). Supply pins by net:
$supplies

Parasitics: $name.spef, extracted from the final database with the platform's rules. ASAP7 has
one set of RC rules, so this one file serves the slow, typical and fast corners.

SDC: one file for each mode, read from constraints/ on the routed design at the slow corner with
the clocks propagated, as sign-off reads it, and written out whole. Port budgets count from the
register named by -reference_pin, the one nearest the mean clock arrival.

Liberty: ${name}_func_ss/tt/ff.lib, each written in a session with that corner alone, from the
func SDC less its set_driving_cell lines. The bypass model has the same arcs as func at the slow
corner, so it is not kept as a view:
$(echo "$modes" | sed 's/^/  /')

UPF: upf/$name.upf, with the supply sets of both supplies and the signal ports on the always-on
supply. The clamps sit inside the block, so the top adds no isolation at its ports.

LEF and the notch: the abstract is the die's box (SIZE), with every signal pin on its edge as laid
out, the supply pins as the M9 straps, and obstructions on M1 to M9 over the L alone, each less the
pins and their spacing. The notch at the upper right has no obstruction and no pin, so the top's
router can use it on every layer. The kit's technology LEF declares the OVERLAP layer only in a
comment, so the L can't be stated as an OVERLAP shape: the top's placer, its legality check
(check_placement) and sign-off's macro overlap check take the whole box as the block's. A cell of
the page decoder placed in the notch is reported as an overlap, as the session below shows. The
top must place the page decoder's macros and cells in the notch itself, with FIRM status, and
read the overlap with u_filter there as expected. Were an OVERLAP layer declared in the top's
technology, an abstract with the L on that layer would let OpenROAD's detailed placer use the
notch, since it takes a macro's OVERLAP shapes as its footprint; sign-off's overlap check would
still take the box.

$notch

IR maps at 1.25 times the workload's power (ir/):
$(sed -n '/^rail/,/^$/p' "$views/ir/ir_report.txt")
TEXT
} > "$report.new"
mv -f "$report.new" "$report"
echo "views report: wrote $report"
