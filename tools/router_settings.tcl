# no cures against switching neighbours: they buffer resets, tile inputs and wires over the tiles,
# which no limit asks for, and at a top they overfilled the routing
set_signoff_parts -noise_cures 0

# keep the buffer at every port, which sign-off asks for, through the later repairs
set_opt_config -keep_port_buffers 1

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; -latency_as_skew builds the
# SRAMs' negative pin latency into the tree and then drops it
set tree_settings {-max_skew 0.15 -max_slew 0.15 -latency_as_skew}

# hold repair pads only the ends under its margin; by default it also pads ends that meet the margin
# narrowly, which put 650 to 730 buffers into the routed top where 6 to 8 ends were under it
set hold_settings {-hold_missed_only}

# functional ECO: the routed design takes on the patched netlist, keeping every cell and wire that still serves;
# new cells get a place nearby, which the ECO stage legalizes
proc take_netlist {netlist} { update_netlist $netlist }
