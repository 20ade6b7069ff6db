# the kit's manufacturing grid is one database unit, which no placement can
# miss, so the case takes a grid of 2 nm to show the check
[[ord::get_db] getTech] setManufacturingGrid 2
