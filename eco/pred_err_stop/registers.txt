# Registers whose data input release 2.1 changes
u_engine_port.pred_err_stop*
u_engine_port.eng_rsp_data[2]*
