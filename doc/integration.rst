Integration notes
=================

``agg_combiner`` is delivered as a hard block with its own power grid on M8 and
M9 and four placements of the hardened partition ``agg_partition`` inside it.
Chip integration sees only the top's ports, its abstract and its timing views.

Hand-off views
--------------

``make handoff`` gathers every view in build/handoff/, with an MD5SUMS list.
The folders agg_partition/ and agg_combiner/ hold the frozen design. The late
change has its own folders under eco/, beside its RTL patch
(agg_partition.patch) and bench patch (bench.patch).

================================ ===============================================
File                             Contents
================================ ===============================================
NAME.gds                         routed layout; the top's holds the partition's
NAME.def                         routed layout for other tools
NAME.odb                         routed database in the router's own format
NAME.v                           final netlist with the scan chains
NAME.lef                         abstract; one partition abstract serves both
                                 mirror images
NAME_slow.lib, NAME_typical.lib, timing views at SS, TT and FF, each written
NAME_fast.lib                    in a session of its own from constraints
                                 without port drivers and loads
NAME.spef                        the router's extraction
constraints/func.sdc,            constraints by mode; they source the clock
shift.sdc, capture.sdc           and budget files beside them
constraints/boundary.sdc,        the partition's port budgets (drivers, loads,
partition.sdc                    input and output delays)
constraints/view.sdc             the constraints that the timing views are
                                 written from
constraints/flow.sdc             the constraints of the partition's layout flow
pin_order.tcl                    the partition's pin order, fixed at RTL freeze
                                 and read by both levels
================================ ===============================================

In eco/agg_partition/ every file is the changed partition's, but the abstract
and the pin order, which equal the frozen ones (``make eco`` compares the
abstracts). In eco/agg_combiner/ the layout, netlist, SPEF, database and
abstract are the frozen top's, its GDS is merged again with the changed
partition, and its timing views are written around the changed partition's
views, since the arcs through the partitions change.

Release 1.1 changes the partition's layout alone. A metal-only stage on the
routed partition redraws the V4 joins onto the register files' supply pins
(specification, section Register file supply joins). The partition's GDS,
DEF, database and SPEF change with it, in the frozen design and in the late
change, and so does each top's GDS, which holds the partition's. In the SPEF
two coupling capacitances differ in the sixth digit. Every other hand-off
file is the same as in release 1.0, byte for byte, the netlists, abstracts,
timing views, SDC files and the pin order among them (the MD5SUMS lists of
both hand-offs compared).

Release 1.4 changes the top's RTL in the STATUS snapshot alone (interface,
section STATUS) and lays the top out again in both grades. Every partition
file is the same as in release 1.3. The top's layout, netlists, SPEF,
database, GDS and timing views change. Its outline, its 842 pins and the
placements of the four partitions are the same as in release 1.3 (the DEFs
of both releases compared in both grades).

The top's I/O budgets are the input and output delays of
constraints/func.sdc: 500 ps on ingress and ``egr_ready``, 445 ps on egress
and credit outputs, and 1,000 ps on AHB-Lite. They count from the mean
arrival of each clock at its registers, so the chip sees them net of the
block's clock insertion delay (section Clock insertion delay and skew).

Timing through the SRAMs rests on a typical-only view and is an estimate. The
partition's port budgets are given in the specification's partition port
budgets table.

Clocks and resets
-----------------

``core_clk`` (900 MHz) and ``fab_clk`` (450 MHz) are asynchronous to each
other and need no phase relation. Either clock may run below its timed
frequency, provided the ``fab_clk`` period is at least the ``core_clk``
period. Every bound given in cycles holds at any such ratio. Both resets may be asserted at any time,
asynchronously, and must be held low for at least 16 cycles of each clock with
both clocks running. The block needs no reset sequence between the two
domains.

``core_rst_n`` must also reset the link partner's credit counters. The partner
may release its side up to 16 cycles after the combiner, and must count
credits from the 16th ``core_clk`` edge after the reset rises at the
combiner's pin.

Clock insertion delay and skew
------------------------------

The tables give the arrival of each clock's rising edge at the clock pins of
the registers and of the register files (``rclk`` and ``wclk``) in mission
mode. The top contains no register file of its own, so the top's groups hold
registers only. Each figure is timed with the propagated clock through the
routed netlists and the extracted parasitics of the level, at SS and FF, under
the ``func`` constraints. The clock has a source latency of 0 and arrives at
the port at time 0. The port is not ideal, because the constraints drive every
input through a buffer (BUFx2_ASAP7_75t_R at the top, BUFx4_ASAP7_75t_L at the
partition), and that buffer's delay is in every figure. On ``core_clk`` it is
10 ps at SS and 5 ps at FF at both levels, and on ``fab_clk`` 27 ps at SS and
11 ps at FF.

The least arrival is the earliest one of the group, timed with early delays
and the 0.95 derate, and the greatest is the latest one, timed with late
delays and the 1.05 derate. The skew is greatest minus least, so it holds this
early-late spread as well as the imbalance of the tree. The rows of a
partition clock pin, a single pin each, show the size of that spread.

The top's figures come from the timing of both levels together, so a
partition's groups count from the top's ``core_clk`` port through the top's
tree to the partition pin and on through the partition's own tree. ``fab_clk``
reaches only the top's registers.

========================= ======= ======== ========= ====== ======== ========= ======
\                         \       SS                        FF
------------------------- ------- ------------------------- -------------------------
Top, ``core_clk``         Pins    Least    Greatest  Skew   Least    Greatest  Skew
========================= ======= ======== ========= ====== ======== ========= ======
top registers             11,486  269.3    340.5     71.2   145.5    190.9     45.4
u_part0 clock pin         1       120.2    141.4     21.1   70.5     82.4      11.9
u_part0 registers         4,083   264.2    346.8     82.6   151.4    202.7     51.3
u_part0 register files    16      290.3    351.5     61.2   168.6    209.3     40.7
u_part1 clock pin         1       120.2    141.3     21.1   70.5     82.3      11.9
u_part1 registers         4,083   264.0    346.6     82.6   151.2    202.6     51.3
u_part1 register files    16      290.2    351.4     61.2   168.5    209.1     40.6
u_part2 clock pin         1       116.5    136.8     20.2   66.9     78.0      11.1
u_part2 registers         4,083   260.6    342.2     81.7   147.7    198.3     50.6
u_part2 register files    16      286.7    347.0     60.3   165.0    204.9     39.9
u_part3 clock pin         1       116.4    136.6     20.2   66.7     77.8      11.1
u_part3 registers         4,083   260.3    342.0     81.6   147.5    198.0     50.5
u_part3 register files    16      286.5    346.7     60.2   164.8    204.6     39.9
all                       27,882  260.3    351.5     91.2   145.5    209.3     63.8
========================= ======= ======== ========= ====== ======== ========= ======

========================= ======= ======== ========= ====== ======== ========= ======
\                         \       SS                        FF
------------------------- ------- ------------------------- -------------------------
Top, ``fab_clk``          Pins    Least    Greatest  Skew   Least    Greatest  Skew
========================= ======= ======== ========= ====== ======== ========= ======
top registers (all)       298     116.9    141.1     24.2   60.7     74.3      13.5
========================= ======= ======== ========= ====== ======== ========= ======

The partition's own figures are timed on the partition alone under its own
``func`` constraints, and count from its ``core_clk`` pin. They hold for every
placement, which all share one layout.

========================= ======= ======== ========= ====== ======== ========= ======
\                         \       SS                        FF
------------------------- ------- ------------------------- -------------------------
Partition, ``core_clk``   Pins    Least    Greatest  Skew   Least    Greatest  Skew
========================= ======= ======== ========= ====== ======== ========= ======
registers                 4,083   152.7    216.6     63.8   85.3     125.9     40.6
register files            16      178.9    221.3     42.4   102.5    132.5     29.9
all                       4,099   152.7    221.3     68.5   85.3     132.5     47.2
========================= ======= ======== ========= ====== ======== ========= ======

All times are in ps. The figures were read by the ``make flat-timing`` step
of the release 1.4 run (``make signoff``, runs/release_1_4.rst),
from the sign-off outputs of both levels. The run writes one line for each
group to ``clock_arrival.txt`` in its output folder, and the tables are taken
from that file. It fails when a group has no pin, when a register or register
file is reached by no clock or by an inverted one, and when an arrival can't
be read. The late change adds 17 registers to each partition on a clock leaf
of their own and leaves every figure within 0.6 ps.

Link partner
------------

The partner sends a record for sender ``s`` only while it holds a credit for
``s``, one record a cycle at most, with no ready. For one record a cycle in
steady state it should send the records of all senders in ascending key order
as credits allow, because the merge waits while any active sender's ring is
empty. A run may be sent before its merge is started. Every record of a run
must be sent eventually, including its ``last`` record, or the merge waits for
it.

Software
--------

A merge is started by writing ``ACTIVE_LO`` and ``ACTIVE_HI`` and then
``CTRL.START``, with ``STATUS.XFER`` read as 0 first. ``STATUS.BUSY`` then
stays 1 until the merge is over. One further start may be written while a
merge runs; it waits for the running merge. The error counters and partition
status words are read from a snapshot that is at most 64 core cycles plus
8 fabric cycles old.

With the late change, records that the receive engine marks as duplicates
(bit 225) are dropped inside the partitions, and bits 31:16 of each
``PARTn_STATUS`` count them for the current merge. Ports, timing and the
software sequence are unchanged.

Test
----

``test_mode`` and ``scan_en`` are static in mission mode (both 0). In the
shift and capture modes both clocks run at 100 MHz, the reset synchronizers
are bypassed so that the tester drives both resets directly, and the 104 scan
chains run in parallel, none longer than 320 flops. Scan bits 39:0 are the
top's own chains (bit 39 the ``fab_clk`` chain), bits 103:40 the partitions'
chains, 16 each, partition ``p`` from bit ``40 + 16p``. ASAP7's scan flop has
an inverting output, so the pattern at ``scan_out`` is inverted once for each
flop of odd position; the chain report of the layout gives each chain's
length and parity.

Power
-----

The block is fed from bumps at a pitch of 40 um for each rail, the rails
offset by 20 um, with 16 um pads that land on the M9 straps of their rail.
The drop figures assume this array and pad size. The static IR-drop limit of 3% is shared as 1.0% inside the partitions
and 2.0% in the top's grid.

1 GHz grade
-----------

The 1 GHz grade is the same block with the late change's function, closed
at a ``core_clk`` of 1000 ps (specification, section Speed grade 1 GHz). Its
outline, pins, pin order, supply pins and abstract are release 1.1's: the
partition's abstract is byte for byte the late change's, and the top's has
the same outline and pins, so the grade drops into the same chip floorplan.
``fab_clk`` is timed at 2000 ps and needs no phase relation to ``core_clk``.
The reset rules, link partner, software, test and power rules above hold
unchanged.

``make handoff`` puts the grade's views in build/handoff/1ghz/, with the same
files as the folders above for each level and the late change's RTL patch
that its sources carry. Each level's constraints/ folder holds the grade's
constraint files and release 1.1's, which they source, in two folders of
their own (agg_partition_1ghz and agg_partition at the partition). The top's
I/O budgets are those of release 1.1 in absolute time (500 ps in on ingress
and ``egr_ready``, 445 ps out on credit and egress, 1000 ps on AHB-Lite),
which leaves the block 465 ps of each input's period and 520 ps of each
output's. The partition's port budgets are 300 ps at each side of the pin
(specification, section Speed grade 1 GHz, Port budgets).

The clock arrival of the grade, read in the same way as the tables above, by
the ``make flat-timing`` step on the grade's sign-off outputs (runs/release_1_2.rst):

========================= ======= ======== ========= ====== ======== ========= ======
\                         \       SS                        FF
------------------------- ------- ------------------------- -------------------------
Top, ``core_clk``         Pins    Least    Greatest  Skew   Least    Greatest  Skew
========================= ======= ======== ========= ====== ======== ========= ======
top registers             11,486  282.3    361.5     79.2   152.7    207.7     55.0
u_part0 clock pin         1       130.0    152.1     22.1   75.3     87.7      12.4
u_part0 registers         4,100   274.6    351.4     76.8   155.5    204.2     48.7
u_part0 register files    16      298.4    360.0     61.6   171.0    212.4     41.4
u_part1 clock pin         1       130.1    152.2     22.1   75.4     87.8      12.4
u_part1 registers         4,100   274.7    351.6     76.8   155.6    204.4     48.7
u_part1 register files    16      298.5    360.1     61.6   171.2    212.6     41.4
u_part2 clock pin         1       125.4    146.3     20.9   70.7     82.1      11.4
u_part2 registers         4,100   270.1    345.8     75.7   151.0    198.7     47.7
u_part2 register files    16      293.9    354.4     60.5   166.5    206.9     40.4
u_part3 clock pin         1       125.2    146.1     20.9   70.5     81.9      11.3
u_part3 registers         4,100   269.8    345.4     75.6   150.7    198.4     47.6
u_part3 register files    16      293.6    354.0     60.4   166.2    206.5     40.3
all                       27,950  269.8    361.5     91.7   150.7    212.6     61.9
========================= ======= ======== ========= ====== ======== ========= ======

========================= ======= ======== ========= ====== ======== ========= ======
\                         \       SS                        FF
------------------------- ------- ------------------------- -------------------------
Grade                     Pins    Least    Greatest  Skew   Least    Greatest  Skew
========================= ======= ======== ========= ====== ======== ========= ======
top, ``fab_clk``          298     117.9    142.0     24.1   61.3     74.7      13.3
partition registers       4,100   156.0    213.2     57.2   86.2     123.7     37.5
partition register files  16      179.8    221.8     42.0   101.7    131.8     30.1
partition, all            4,116   156.0    221.8     65.8   86.2     131.8     45.6
========================= ======= ======== ========= ====== ======== ========= ======

All times are in ps. The partition rows are timed on the partition alone
from its ``core_clk`` pin, the others from the top's clock ports.

Release 1.3
-----------

Release 1.3 replaces the grade's layout with a new base and adds a revision
of that base in metal and vias alone (specification, section Release 1.3).
Both keep release 1.2's outline, pins, pin order and supply pins. The
partition's abstract is the same file as release 1.2's and the late
change's, byte for byte, and the top's has the same outline and pins, so
both drop into the same chip floorplan. Only the timing views and the
layouts differ.

At the ports
~~~~~~~~~~~~

In the base every port register of the partition, with its buffer and the
inverter between them, stands within 12 um of the pin edge, and the
partition's repair no longer aims under the slew limit. The top therefore
sees a short, strong driver at every partition output and a register close
behind every partition input. The worst slew at a partition pin in the
routed top at SS, with the router's extraction, is 0.213 ns in the base
against 0.304 ns in release 1.2, whose margin alone held it under the limit
of 0.32 ns (``make agg_combiner_1ghz-pin-slew``, runs/agg_combiner_1ghz_base_1.rst).
The port budgets of the grade are unchanged.

In the metal revision both halves of ``PARTn_STATUS`` stop at 0xFFFF
within a merge instead of wrapping (interface, section Registers). Nothing
else at the ports changes.

Spare cells
~~~~~~~~~~~

Both levels of the base carry spare cells in groups of 17 (specification,
section Release 1.3, Spare cells): 12 groups in each partition and 20 along
the top's spine. The spare flop of each group is clocked by ``core_clk``
through the nearest leaf of the tree, its outputs are open and its scan
enable and scan input are tied low, so the 104 scan chains are the same as
before and the spare flops take no part in scan test. A later metal-only
change takes its cells from these groups. The lists below give every spare
cell by name, type and position, with the cells that the metal revision
uses marked ``used``. They are generated by ``make spare-lists`` with
scripts/spare_cells from the metal revision's partition and the base top.

.. include:: spares_agg_partition.csv
   :literal:

.. include:: spares_agg_combiner.csv
   :literal:

Metal revision views
~~~~~~~~~~~~~~~~~~~~

``make handoff`` puts the metal revision's views in
build/handoff/1ghz_metal/, with the same files as the grade's folders for
each level and the RTL patches of the late change and of the revision. The
partition's folder holds the changed partition's layout, netlist, SPEF,
database and timing views, with the base's abstract (``make metal``
compares them). The top's layout, netlist, SPEF and database are the base
top's, its GDS is merged again around the changed partition in all four
placements, and its timing views are written around the changed
partition's views. Its abstract must equal the base top's, which the rule
that writes it compares.

Clock arrival
~~~~~~~~~~~~~

The base's clock arrival, read as the tables above by the ``make
flat-timing`` step on its sign-off outputs in the release 1.4 run
(runs/release_1_4.rst), replaces release 1.2's. The metal revision's is
within 0.1 ps of it, since its clock nets are the base's. The register counts
include the spare flops (12 in each partition, 20 at the top).

========================= ======= ======== ========= ====== ======== ========= ======
\                         \       SS                        FF
------------------------- ------- ------------------------- -------------------------
Top, ``core_clk``         Pins    Least    Greatest  Skew   Least    Greatest  Skew
========================= ======= ======== ========= ====== ======== ========= ======
top registers              11,506    288.3     371.7   83.4    154.7     205.0   50.3
u_part0 clock pin               1    129.7     152.0   22.2     73.0      84.8   11.8
u_part0 registers           4,112    267.4     354.2   86.9    152.8     207.4   54.6
u_part0 register files         16    257.5     312.6   55.1    150.5     188.1   37.6
u_part1 clock pin               1    130.5     152.9   22.4     73.8      85.7   11.9
u_part1 registers           4,112    267.7     354.7   87.0    153.1     207.8   54.7
u_part1 register files         16    257.8     313.0   55.2    150.9     188.5   37.6
u_part2 clock pin               1    129.1     151.2   22.0     72.4      84.0   11.6
u_part2 registers           4,112    266.8     353.5   86.7    152.3     206.6   54.4
u_part2 register files         16    257.0     311.9   54.9    149.9     187.3   37.4
u_part3 clock pin               1    129.9     152.2   22.3     73.3      85.0   11.8
u_part3 registers           4,112    267.2     354.0   86.8    152.6     207.2   54.6
u_part3 register files         16    257.3     312.3   55.0    150.4     187.9   37.5
all                        28,018    257.0     371.7  114.8    149.9     207.8   57.9
========================= ======= ======== ========= ====== ======== ========= ======

========================= ======= ======== ========= ====== ======== ========= ======
\                         \       SS                        FF
------------------------- ------- ------------------------- -------------------------
Base                      Pins    Least    Greatest  Skew   Least    Greatest  Skew
========================= ======= ======== ========= ====== ======== ========= ======
top, ``fab_clk``              298    101.7     123.0   21.3     52.2      63.5   11.3
partition registers         4,112    160.4     228.0   67.6     86.6     130.0   43.3
partition register files       16    149.3     186.3   36.9     83.8     110.7   26.8
partition, all              4,128    149.3     228.0   78.7     83.8     130.0   46.1
========================= ======= ======== ========= ====== ======== ========= ======

All times are in ps. The partition rows are timed on the partition alone
from its ``core_clk`` pin, the others from the top's clock ports.
