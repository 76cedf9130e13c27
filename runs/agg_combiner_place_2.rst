agg_combiner, placement on the real partition views
===================================================

The top was taken from synthesis through placement with the abstract and the
slow and fast timing views of the placed partition (102.762 x 74.250 um, pins
on the west edge from 2.1 to 37.5 um). The outline follows from the abstract::

  outline: partition 102.762 x 74.250 um, spine 50.166 um, channel 9.990 um
  outline: die 0.000 0.000 260.010 162.810, core 2.160 2.160 257.850 160.650

The top's 40 chains were stitched by location for the first time. The
fabric flops take bit 39 and the core flops bits 0 to 38, and the partition
chains on bits 40 to 103 are left as the RTL joins them::

  scan: chain 0 on core_clk has 295 flops
  scan: chain 37 on core_clk has 274 flops
  scan: chain 39 on fab_clk has 296 flops

Results
-------

================== ===================== =====================
Figure             Placeholder partition Real partition views
================== ===================== =====================
Die (um)           280.616 x 176.040     260.010 x 162.810
Spine, channel     50.264, 9.720 um      50.166, 9.990 um
Standard cells     28,604                32,541
Cell area          6,106 um2             6,364 um2
Utilization        56.4%                 63.6%
Setup WNS (SS)     -40.2 ps              -47.2 ps
Setup TNS (SS)     -70.9 ps              -79.0 ps
Hold WNS (FF)      +2.4 ps               +2.5 ps
Trial global route not run               340 overflow
Scan chains        not stitched          40 of at most 296 flops
================== ===================== =====================

Timing is with ideal clocks and placement parasitics. The worst path is the
final merge again, from an egress buffer head to the merged record::

  Startpoint: g_side[0].u_buffer.head_key[3]$_DFFE_PP_
  Endpoint: u_merge.take_record[85]$_DFF_P_
      27   30.75   66.26   50.47  659.48 v rebuffer4658/Y (BUFx5_ASAP7_75t_L)
       1    5.70   79.37  144.96  848.71 v _33396_/Y (OA332x1_ASAP7_75t_R)
       1    9.43   59.78   68.44 1036.83 v load_slew6091/Y (BUFx2_ASAP7_75t_R)
                                  -47.21   slack (VIOLATED)

The key compare ends in a select of fan-out 27, whose buffered wire slows
an OA332x1 select gate, and the selected bit then crosses the spine to its
take_record flop through two slew buffers. This is the RTL's one-cycle compare
and select of four 256-bit heads, stretched over the height of the spine. It
is within the 55 ps allowed at this stage.

The macro placement step keeps a soft halo around each partition and warns
that cells then fill 84% of the free rows. The run without that halo is
recorded as agg_combiner_place_3.

Checks
------

The floorplan check failed two scan items on its first run, 39 chains and 148
flops on no chain. The stitch was right: repair had split one chain's net over
two buffers and the check followed only the first. The check now follows
every buffer branch and then passed. The placed-design check passed.

The trial global route overflows 340 tracks, mostly on M2, M4 and M6 where the
west channel opens onto the spine (x 104.3 um, y 76 to 86 um). About 250
cells, mostly egress buffer flops, stand along each channel.
