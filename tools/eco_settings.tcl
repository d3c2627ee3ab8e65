# ECO repair settings of laypnr

# Let repair spend area on speed, since an ECO works on few paths with room
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
