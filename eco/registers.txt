# ==============================================================================
# registers.txt
# Released registers whose next state release 1.1 changes
# ==============================================================================

# The response word now answers address 0x07.
u_engine_port.eng_rsp_data*
