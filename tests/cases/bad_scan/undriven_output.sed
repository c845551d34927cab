# Disconnects the ring_out_frame port of a netlist from its driver
s/\.Y(ring_out_frame)/.Y(ring_out_frame_cut)/
