# Layout settings of the top's case, as the top's own settings give them
export MACRO_PLACE_HALO = 0.54 0.27
export MAX_ROUTING_LAYER = M7
