# the router's repair prices area against period; at its default it stopped the ECO's setup
# repair 10 ps short of the margin with a third of the core free
set_opt_config -area_per_period 10
