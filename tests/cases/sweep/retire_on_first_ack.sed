# Damaged input of the bench sweep: the host side drops its request on the first host cycle of the
# acknowledge, so a write acknowledged from before a core reset is not carried out again.
s/(confirm_q == 2'd3) & ~host_rst;/(confirm_q == 2'd1) \& ~host_rst;/
