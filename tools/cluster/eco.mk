# ECO ROUTE
# laypnr's own options for the ECO's detailed route: antennas are cured by
# metal bridges alone, and no repeater is timed in, so the router adds no
# cell to the frozen base.
ECO_ROUTE_OPTIONS := -bridge_antennas -no_timing
