# Layout tool options

# Repair options of the layout tool beyond OpenROAD's, by the step that takes them
# The tree builder spends skew on timing unless it is bounded.
set tree_builder_options [list -max_skew $clock_max_skew]
# Setup repair after global routing changes only the cells on failing paths. Sizing every cell there took a
# fifth of the cells to SLVT and broke hold that the tree stage had met (run r25).
set route_setup_options {-few_cells}
# Routed ECO: hold repair pads only the ends under the margin, and no repair moves a cell or places again.
set eco_hold_options {-hold_missed_only -skip_cell_moves -skip_placing_again}
set eco_setup_options {-skip_remap -skip_last_gasp -skip_cell_moves -skip_placing_again}
set eco_area_price {-area_per_period 30}
