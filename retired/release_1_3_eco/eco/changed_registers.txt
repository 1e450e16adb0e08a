# Registers whose next state the patch changes: the ring word takes PEAK_BACKLOG in bits 9:0
u_ring.ring_out[0]
u_ring.ring_out[1]
u_ring.ring_out[2]
u_ring.ring_out[3]
u_ring.ring_out[4]
u_ring.ring_out[5]
u_ring.ring_out[6]
u_ring.ring_out[7]
u_ring.ring_out[8]
u_ring.ring_out[9]
