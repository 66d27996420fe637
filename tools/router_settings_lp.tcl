source tools/router_settings.tcl

# release 2.0's clock tree: leaves sized by their load from buf_2 up, and sink clusters of up to 120 um, so
# that a leaf takes close to its limit of 8 registers; at the tile's tree stage this halved the tree's power
# against buf_8 and buf_16 in clusters of 60 um. The smaller leaves spread the arrivals at the tile's port
# registers and at the top's registers that pair with them, which the skew bound of 0.08 ns pulls back under
# the crossing skew limit (doc/plan.rst, Release 2.0)
lappend tree_settings -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_max_diameter 120 \
    -max_skew 0.08
