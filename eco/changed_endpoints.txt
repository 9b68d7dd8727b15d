# ==============================================================================
# changed_endpoints.txt : points whose function release 1.1's patch changes
# ==============================================================================

# Written by make eco1-endpoints (tools/eqcheck_points.py) from the
# synthesized netlists of releases 1.0 and 1.1 of run 07, whose ECO layout
# was built from the same list. make eco1 stops where a new comparison gives
# another list, so a change of the patch must come with a new copy of it.
kind	name
added	u_density.status_pending
clear	u_density.last_flag_count[0]
clear	u_density.last_flag_count[10]
clear	u_density.last_flag_count[11]
clear	u_density.last_flag_count[12]
clear	u_density.last_flag_count[13]
clear	u_density.last_flag_count[14]
clear	u_density.last_flag_count[15]
clear	u_density.last_flag_count[16]
clear	u_density.last_flag_count[17]
clear	u_density.last_flag_count[18]
clear	u_density.last_flag_count[19]
clear	u_density.last_flag_count[1]
clear	u_density.last_flag_count[20]
clear	u_density.last_flag_count[21]
clear	u_density.last_flag_count[2]
clear	u_density.last_flag_count[3]
clear	u_density.last_flag_count[4]
clear	u_density.last_flag_count[5]
clear	u_density.last_flag_count[6]
clear	u_density.last_flag_count[7]
clear	u_density.last_flag_count[8]
clear	u_density.last_flag_count[9]
clear	u_density.last_replaced_count[0]
clear	u_density.last_replaced_count[10]
clear	u_density.last_replaced_count[11]
clear	u_density.last_replaced_count[12]
clear	u_density.last_replaced_count[13]
clear	u_density.last_replaced_count[14]
clear	u_density.last_replaced_count[15]
clear	u_density.last_replaced_count[16]
clear	u_density.last_replaced_count[17]
clear	u_density.last_replaced_count[18]
clear	u_density.last_replaced_count[19]
clear	u_density.last_replaced_count[1]
clear	u_density.last_replaced_count[20]
clear	u_density.last_replaced_count[21]
clear	u_density.last_replaced_count[2]
clear	u_density.last_replaced_count[3]
clear	u_density.last_replaced_count[4]
clear	u_density.last_replaced_count[5]
clear	u_density.last_replaced_count[6]
clear	u_density.last_replaced_count[7]
clear	u_density.last_replaced_count[8]
clear	u_density.last_replaced_count[9]
clear	u_density.last_window_large
data	u_config_sync.status_request
input	u_config_sync.u_status_gate.u_cell
output	hrdata[8]
output	hrdata[9]
removed	u_density.status_send
