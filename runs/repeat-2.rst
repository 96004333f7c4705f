========
repeat-2
========

Two clean builds of commit 5a16e39 (the hold ECO's setup round on the extracted wires), each a
fresh clone with an empty ``build/`` in a folder of its own, run side by side with ``make layout``
at seven threads after placement while other runs shared the machine. Both reached the final
database in 3 h 31 min and the sealed GDS and hand-off views in 4 h 16 min.

Every stage before the hold ECO is the same as in run `repeat-1`_, since 5a16e39 changes only the
ECO and the GDS step, and the hand run setup-round-1 (repeat-1's ``5_3_fillcell.odb`` through
``make eco`` of 5a16e39) gave the same hold ECO database as both builds. So the new round
repeated three times.

.. code-block:: text

   179bb6ad71c57929ffcd314cf65449efe1d38fc0  1_2_yosys.v                  both builds and repeat-1
   e1597a3ecd827216e8634d84cc222d3945313f1f  3_place.odb                  both builds and repeat-1
   838420f58d3318dfd8890d7a017280acceec49ff  4_cts.odb                    both builds and repeat-1
   046354ac33f0ee1fb55f5d340427ba5cce30cbc2  5_1_grt.odb                  first build
   501f77744c0778a6586476837d35e6edbf3b9de5  5_1_grt.odb                  second build
   27c64db8a5e0a885664a18e22e36b1d4808ab2e9  5_2_route.odb                both builds and repeat-1
   a636d9f0aec78ca0dd4cd76da328ef9428da1459  5_3_fillcell.odb             both builds and repeat-1
   84dbe7be0f0c018b580c66bb0231056193fdd7a9  5_4_eco.odb, 6_final.odb    both builds and setup-round-1
   a0bc8a082943151d257c199a6d4386d3fe2a93fc  scan_chains.txt              both builds and repeat-1
   1c80763af36862af19f631ca8fef4e04bed3ebfa  6_final.gds (dates zeroed)   both builds
   202761e6a74842b0ef53d6cd860941cd641f5c79  6_final_sealed.gds           both builds, byte for byte

The sealed GDS, written without header dates since 5a16e39, is the same file in both builds.
It is not release 1.0.1's, whose fill keeps away from the critical wires (commit d8ddfca).

The global-route database differs, between the two builds and from repeat-1's (ca39efae...). The
two builds' files have the same size and differ in 915 bytes, each the same bit of a 4-byte field
in records 131 bytes apart, and repeat-1's file is 32 bytes shorter. The detailed route that reads
it, and every later database, is the same in all three, so the field carries nothing that the
router uses.

The field was traced afterwards by reading both databases in OpenROAD and listing, for every
instance, iterm, net and route guide, each attribute that the database interface returns. The
guides, the nets' flags and every instance's placement are equal. Only the pin access index of
the 188 antenna diodes (``ANTENNA_*``) differs: the 92 diodes in R0 have index 1 in the first
build and 0 in the second, and the 96 in MX the other way round. These diodes are added by
``repair_antennas`` after the stage's first pin access, and the access patterns of the two
orientations of ``sg13g2_antennanp`` are numbered in another order in each build. The likely
cause is the order in which the seven threads of the pin access finish, which has not been tested
with one thread. The detailed router computes pin access again, so the index reaches no later
database. It is not fixed, since the flow of release 1.0.1 is the start of the 1.1 ECO and stays
as it is.

Repeat-1's file is 32 bytes shorter. Its pin access indices equal the first build's, and the first
byte that differs is a count, 4 against 5, that opens a list of ids in the pin access data. That
list has not been decoded.

.. _repeat-1: repeat-1.rst
