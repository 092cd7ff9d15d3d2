# The sign-off comparison with the RTL maps unpacked arrays straight to flip-flops. They are mapped here too, so
# that memory_share and opt_mem_widen cannot regroup their words under other names (ring in pilot_est).
memory_collect
memory_map

# state machines keep the RTL's encoding, so each state register has its partner in the RTL
setattr -set fsm_encoding {"none"} w:*
