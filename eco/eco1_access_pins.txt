# Pins of release 1.1's layout without an access point in the ECO's detailed
# route (DRT-1231), as eco/eco1_route.sh found them. Their nets are routed
# again in the ECO.
g_bank\[4\].u_bank.cur_state_q\[25\]_reg/SE
u_config.cfg_records\[2\]_reg/SI
