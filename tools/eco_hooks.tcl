# Options of laypnr's own for the repairs of the functional ECO. Another OpenROAD-compatible tool leaves
# this file out: the ECO then repairs with OpenROAD's options alone.

# Setup and hold repair move no placed cell and leave the clock tree as it is.
dict set eco_options setup {-skip_cell_moves}

# Hold repair pads only the ends that miss the margin, not every end that meets it narrowly.
dict set eco_options hold {-skip_cell_moves -hold_missed_only}
