agg_combiner, placement without the macro halo
==============================================

In agg_combiner_place_2 the macro placement step kept a soft halo of up to
4.3 um around each partition, which filled the free rows to 84%. The egress
buffers and the ingress stage are meant to stand right beside the partition
pins, so this run set MACRO_PLACE_HALO to 0 0 and changed nothing else.

================== =============== ===============
Figure             Halo (place_2)  No halo
================== =============== ===============
Global placement   85.5% of rows   63.8% of rows
Setup WNS (SS)     -47.2 ps        -66.3 ps
Setup TNS (SS)     -79.0 ps        -182.6 ps
Trial global route 340 overflow    4,051 overflow
Cell area          6,364 um2       6,418 um2
================== =============== ===============

Hold was not reported for this run, and the cell area is from global
placement. The worst path is the same final merge compare
(``g_side[1].u_buffer.head_key[0]`` to ``u_merge.take_record[154]``).

Without the halo the cells pack against the partitions' pin edges, so the
wires into 610 pins per partition have no room on M2 and M4::

  M2              238634         68051           28.52%             7 /  0 / 1254
  M4              305015        141984           46.55%             5 /  0 / 1343
  M6              207859         89012           42.82%             5 /  0 / 1087

The halo was kept.
