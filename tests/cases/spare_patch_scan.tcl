# A spare patch that moves one scan input of release 2.0: the ECO must stop.
set spare_gates {}
set spare_inputs {}
set spare_rewired {}
set spare_flops {}
set spare_aliases {}

lappend spare_inputs [list layout_0 {_016303_}]
lappend spare_gates [list gate_0 INVx2_ASAP7_75t_L [list {A layout_0} {Y out_0}]]
lappend spare_rewired [list {u_engine_port.cfg_pred_min[2]$_DFFE_PP_} SI out_0]
