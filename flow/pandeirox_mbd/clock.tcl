set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set clock_root_buffer sg13g2_buf_16
# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 150

# trunk and spine on the upper layers at double width and spacing
set clock_trunk_nets {clk}
create_ndr -name clock_trunk -spacing {Metal4:Metal5 0.42} -width {Metal4:Metal5 0.4}
