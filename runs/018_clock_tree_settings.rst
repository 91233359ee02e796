Clock tree settings and insertion delay
==============================================================  ============  ===========  ===========  =======
Options added                                                   clk_core max  clk_cfg max  clk_adc max  buffers
==============================================================  ============  ===========  ===========  =======
none (run 017's tree)                                           5.089         2.723        4.755        1,071
``-distance_between_buffers 200``                               5.367         3.142        5.496        1,106
``-sink_clustering_size 8 -sink_clustering_max_diameter 40``    4.834         2.855        4.214        1,674
the same with ``-balance_levels``                               4.834         2.855        4.214        1,674
``-sink_clustering_size 5 -sink_clustering_max_diameter 30``    5.170         2.914        4.997        2,405
``-sink_clustering_size 30 -sink_clustering_max_diameter 100``  4.755         2.717        4.349        724
==============================================================  ============  ===========  ===========  =======

``clk_cfg`` here is before its balancing to ``clk_core``'s mean arrival,
which adds about 2 ns in the full stage.

The best setting gains 0.33 ns on ``clk_core``, a quarter of the miss. The
settings move the number of leaves and levels but not the depth of the
tree: at 4,600 sinks over 2.8 mm the builder needs six to eight stages, and
at ss each stage with its wire takes about 0.45 ns. Meeting 3.5 ns needs a
different structure (fewer, stronger stages with shorter wires, or the
clock gates' delay taken out of the balance), not a setting. The flow keeps
the tree as it was, and the insertion targets stay open in signoff/pending.
Nothing here was routed.
