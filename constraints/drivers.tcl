# Boundary drivers, left out of the SDC of an abstract view

# The cell is named without its library, so in a session with several corners it is taken from
# the first library read. Each corner's abstract view is written from an SDC without this file.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
