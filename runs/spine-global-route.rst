First global route of the top
=============================

The plan sets the spine at about 50 um and asks that it be confirmed at global route, with the
horizontal demand beside the telemetry macros under 70% of the free tracks. A global route of
the placed top was run early, ahead of the clock tree, to see how far off that is. It used the
flow's placement with the partitions' abstracts, routing on M2 to M7 with the usual 25% of each
layer held back, and no detailed route.

At a spine of 50.22 um the router reported 18% of the die over capacity and 32,405 gcell edges
short of tracks, which it judged unlikely to close. The overflow is horizontal and lies in the
spine: beside the east telemetry macros the overflowing gcells carry 165% of their capacity on
average, and along the middle of the spine 141%. Beside the west macros, where the region
broadcast passes alone, nothing overflows. This agrees with the plan's choice of the ends for
the macros, but at the east end the output OR chain and the deparser outputs still pass beside
them. The worst gcells lie where the channel between the second and third columns meets the
spine, which carries the south edge's middle pins and clk_tm.

The first two rows placed the top's logic spread thin (density 0.30, routability-driven). A
spine of 70.20 um (die 568.40 by 212.22 um) cut the excess to a fifth. Spreading the logic
helped far less: packed at the flow's density of 0.60, the 50.22 um spine shows about the same
excess, with 8,000 fewer repair buffers and a third of the run time, so the flow keeps 0.60.

======================  ===========  =========  ==============  ===========  ===========
Spine                   Die height   Density    Overflowing     Excess       Placed WNS
                                                gcell edges     horizontal
                                                                tracks
======================  ===========  =========  ==============  ===========  ===========
50.22 um                192.24 um    0.30       12,701          92,093       +75 ps
70.20 um                212.22 um    0.30       10,525          18,833       -46 ps
50.22 um                192.24 um    0.60       15,543          87,096       +57 ps
======================  ===========  =========  ==============  ===========  ===========

No spine routes yet. Open for the routing stage: the spine height, the channel between the
middle columns, and whether the east macros should stand further from the deparser's pins.
The clock tree was not built and hold was not repaired for these figures.
