# timing ECO on the routed database (flow/eco.tcl): at most this many rounds of repair and rerouting
ECO_ROUNDS = 2
