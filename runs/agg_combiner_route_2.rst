agg_combiner on the routed partition views
==========================================

The top was built again from synthesis to GDS on the views of the routed
partition, in place of the scratch views from the partition's clock-tree
stage that agg_combiner_route_1 used. The top works on a copy of the views
(``make agg_combiner-views``), which also holds the typical view that the
partition did not write at the time. That view was written with the
partition's own views script at TT, from its view constraints, in a timer run
of its own. The typical view that the partition's flow wrote later has the
same checksum.

Two builds were made. The first took the routed views alone. In the second,
the mission-mode constraints hold ``test_mode`` at 0, so that each reset pin
reaches only its own synchronizer. Without it the crossings check found the
raw resets on every register through the synchronizers' bypass.

Timing is from the extracted wires, one corner a timer run, with propagated
clocks and the port budgets against the built tree.

========================== ============ ============ ==================
Figure                     route_1      routed views + test_mode case
========================== ============ ============ ==================
Setup WNS, func (SS)       +32.1 ps     +67.1 ps     +88.9 ps
Hold WNS, func (SS)        +20.8 ps     +33.9 ps     +22.9 ps
Hold WNS, every mode (FF)  +5.8 ps      +8.8 ps      +7.9 ps
Setup WNS, test (SS)       +5,250 ps    +5,193 ps    +4,884 ps
Standard cells             33,912       33,624       34,062
Buffers                    6,744        6,413        5,846
Cell area                  6,561 um2    6,519 um2    6,533 um2
Utilization                63.8%        63.4%        63.6%
Detailed route             0            0            0 violations
========================== ============ ============ ==================

The worst setup path is now the reducer's sum, from
``u_merge.take_record[137]`` to ``u_reducer.aggregate[158]``. The worst hold
at FF is a scan link in the egress buffer,
``g_side[1].u_buffer.g_entry[7].value[190]`` to ``g_entry[3].value[190]``.
The clock skew report at SS pairs the latest top register with a partition
clock pin, which the partition's own tree follows inside::

  Clock core_clk
   347.42 source latency u_ingress.g_pair[0].data[189]$_DFF_P_/CLK ^
  -117.08 target latency u_part2/core_clk ^

The global route ended without overflow, and the detailed route with none::

  Total          2735819        608232           22.23%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

The picture (agg_combiner_route_2.png) is of the first build.

Open
----

* The unused AHB inputs are still the 10 unconstrained endpoints of mission
  mode. Sign-off lists them as unread inputs with a reason.
* The sign-off run on this layout found the drop at the partitions and a
  short in the merged GDS. Both are mended in agg_combiner_route_3.
