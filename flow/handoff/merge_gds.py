# Top GDS with the slice of one revision
#
# Run as: klayout -zz -r merge_gds.py -rd slice_gds=SLICE.gds -rd top_gds=TOP.gds -rd out_gds=OUT.gds
# (slice_gds, top_gds and out_gds arrive as globals)

import sys

import pya


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# Read the slice first; the top's own copy of the slice and of every cell
# that both files hold is then skipped, so the slice's cells stand
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
if len(slice_layout.top_cells()) != 1:
    fail("%s holds %d top cells, not one slice" % (slice_gds, len(slice_layout.top_cells())))
slice_top = slice_layout.top_cell()
print("slice %s from %s: %d shapes" % (slice_top.name, slice_gds, shape_count(slice_top)))

merged = pya.Layout()
merged.read(slice_gds)
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
merged.read(top_gds, options)

top_layout = pya.Layout()
top_layout.read(top_gds)
if top_layout.dbu != slice_layout.dbu:
    fail("database units differ: %g in %s, %g in %s" % (top_layout.dbu, top_gds, slice_layout.dbu, slice_gds))

# Check that each cell has the shapes and instances of the file it comes from
mismatches = 0
for cell in merged.each_cell():
    source = slice_layout if slice_layout.has_cell(cell.name) else top_layout
    original = source.cell(cell.name)
    if shape_count(cell) != shape_count(original) or cell.child_instances() != original.child_instances():
        print("  %s differs from its source" % cell.name)
        mismatches += 1
if mismatches:
    fail("%d cells differ from their sources" % mismatches)

tops = [cell.name for cell in merged.top_cells()]
if tops != [top_layout.top_cell().name]:
    fail("top cells %s, expected %s" % (tops, top_layout.top_cell().name))
top = merged.top_cell()
placed = sum(1 for instance in top.each_inst() if instance.cell.name == slice_top.name)
print("top %s: %d cells, %d placements of %s" % (top.name, len(list(merged.each_cell())), placed, slice_top.name))
if placed == 0:
    fail("the top places no %s" % slice_top.name)

empty = sorted(cell.name for cell in merged.each_cell() if shape_count(cell) == 0 and cell.child_cells() == 0)
print("cells without shapes: %s" % (", ".join(empty) or "none"))

merged.write(out_gds)
print("wrote %s" % out_gds)
