# timing ECO on the routed database (flow/eco.tcl): at most this many rounds of repair and rerouting, and at most
# this many detailed routing passes in a round. On a database that still has routing violations each pass works
# through all of them again, at two to four minutes a pass; at a few dozen violations a pass takes under 20 s, and
# the pocket run's last route stopped at its eighth pass with 12 Metal5 shorts at SRAM pin edges still open.
# A round runs only while a miss is left; in the final revision's first run the third round's reroute left one
# slew pin and one capacitance pin over their limits, which a fourth round would have mended.
ECO_ROUNDS = 4
ECO_ROUTE_ITERATIONS = 24
# Sizing for setup aims this far above zero, since rerouting the resized cells' nets in the crowded channels gave
# back up to 0.45 ns in the density run. Clock pins slower than ECO_CLOCK_SLEW (ns, slow corner) get a buffer.
ECO_SETUP_MARGIN = 0.3
ECO_CLOCK_SLEW = 0.15
# Clock skew over every clk_core sink at the slow corner is held to ECO_CLOCK_SKEW (ns) by delaying early SRAM clock
# pins, against the clock report's limit of 0.6 ns.
ECO_CLOCK_SKEW = 0.55
# The mending of slew and capacitance in flow/eco.tcl takes every pin within this fraction of its limit, as
# repair_design's 10% margins do, since a round's reroute moves a net's extracted figures by several percent.
ECO_ELECTRICAL_MARGIN = 0.1
