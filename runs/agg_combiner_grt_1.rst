agg_combiner, first global route
================================

The first global route, on the tree of agg_combiner_cts_1 with the hold
margin of 5 ps, started with 45 gcell edges a track over the reserved
capacity. The design repair that follows the route then buffered 7,392 nets
for slew against crosstalk, which no limit of the project asks for::

  [INFO RSZ-9972] Found 6529 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 8491 buffers in 7392 nets.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 11681. Rerouting them with the nets around the congestion, in up to 50 passes.
  [INFO GRT-9010] 235 gcell edges exceed the adjusted capacity by 235 tracks; all have free tracks.

================== ===============
Figure             After the route
================== ===============
Overflow           235 edges
Setup WNS (SS)     +52.1 ps
Hold WNS (FF)      +4.9 ps
Repair buffers     8,491
Hold buffers       710
Cell area          7,369 um2
================== ===============

The nets are those that run over the partitions on M7 and those that enter
them. The router's setting that leaves out these cures is one of its own
commands, so it is kept in the tool layer and sourced by the global route
hook. Turned off on the same tree, the repair inserted 7 buffers instead of
12,595. The detailed route was not started.
