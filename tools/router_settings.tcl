# no cures against switching neighbours: they buffer resets, tile inputs and wires over the tiles,
# which no limit asks for, and at a top they overfilled the routing
set_signoff_parts -noise_cures 0

# keep the buffer at every port, which sign-off asks for, through the later repairs
set_opt_config -keep_port_buffers 1

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; -latency_as_skew builds the
# SRAMs' negative pin latency into the tree and then drops it
set tree_settings {-max_skew 0.15 -max_slew 0.15 -latency_as_skew}
