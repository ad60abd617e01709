# Registers whose lane gate takes the subchannel enable of release 2.1
u_idle_predictor.arrival_valid[*
