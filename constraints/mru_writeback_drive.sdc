# PORT DRIVE
# Timing views are written without this file, because the view would count
# the clock port's driving cell into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
