# Registers whose next-state cones the layout ECO brings in whole, taking released nets only at their
# leaves. Their cones hold the record handshake of the E1 fix, which differs from the released one only
# while the report memory is full and a read starts. The signatures missed that case and matched the
# released handshake, and the equivalence check of the ECO's sign-off found these registers unequal
# (runs/eco.rst, round 12).
u_loop.current[
u_loop.queue_count[
u_loop.queue_head[
