# Registers that ECO 1 gives a reset value, as the patch in this folder does in the RTL
# register              reset synchroniser   value
u_input.busy_set_u0     u_rst_core           0
