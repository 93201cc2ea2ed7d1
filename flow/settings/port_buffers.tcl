# Port buffer settings of release 2.1, read by its port buffer stage and by the floorplan check

# Each port's buffer lies in the rows within this depth of the core boundary that faces its pin, and its
# centre within this distance of the pin's centre along that edge, in microns. The derivation is in the
# specification (Floorplan, port buffers): 73 observation buffers over 85 um of pins need about a third of
# five rows along the pins and 20 um to each side.
set port_buffer_depth 20.0
set port_buffer_along 30.0

# Buffer put at a pin whose net reaches no buffer within those bounds
set port_buffer_cell sg13g2_buf_2

# Keep-out around each macro, as the floorplan sets it
set port_buffer_macro_halo 10.0
