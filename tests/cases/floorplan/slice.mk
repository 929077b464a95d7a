# Layout settings of the slice's case, as the slice's own settings give them
export DIE_AREA = 0 0 49.842 64.8
export CORE_AREA = 1.08 1.08 48.762 63.72
export MACRO_PLACE_HALO = 2 1.08
export MAX_ROUTING_LAYER = M5
