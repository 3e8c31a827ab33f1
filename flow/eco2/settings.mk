# ECO 2's coupling threshold in fF, derived in the flow document (ECO 2):
# the nets that the ECO routes again, and the bar of the coupling check.
ECO2_COUPLING_FF := 0.1
