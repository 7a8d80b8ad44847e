# The north rows of the core removed, so the outline is no longer the 1.6:1
# rectangle of the floorplan. Applied to the measured layout.
# expect: not 1.6:1
/^ROW ROW_\(3[0-9][0-9]\|40[0-9]\)_/d
