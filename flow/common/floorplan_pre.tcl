# Cells barred from repair

# Bar the same cells as synthesis before the floorplan's first timing repair,
# which would otherwise size cells into the barred low-drive variants
set_dont_use $::env(DONT_USE_CELLS)
