# Nets that the route of the L4S marking change may take up beyond the nets that it touches
#
# net     how   reason
_04222_   move  feeds _12468_/B1, beside the pins A1 and B2 that the patch moves to eco_limit_low_12 and eco_limit_low_13, and the router shifts its wires to reach those pins
_04234_   move  feeds _12468_/A2, beside the same two moved pins of _12468_, and the router shifts its wires to reach them
