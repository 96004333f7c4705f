===========
release-1.2
===========

The release run of 1.2: a clean clone of one commit with an empty ``build/``, in a folder of its
own, ``make layout`` at the pinned thread counts (placement on 4 threads, the later stages on 7),
then ``make stage-sha1``, the recorded figures renewed with ``signoff run --only
bench,size,placement,routing,power,corners,parasitics,slack,constrained,exceptions --record``,
``make -k final-checks`` and ``signoff run --release``, all in that checkout.

Clones
======

Five clones were started before the one in progress. Each stopped for a fault that the next
commit mends:

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Commit
     - Started
     - Ended
     - Cause and mend
   * - 13768af
     - 08:50
     - stopped at global routing
     - The review of the RTL changes found that ``A_BIST_EN`` could still fall right after an
       access when ``rst_n`` reaches a collar later than the controller. 6316743 makes it wait
       for the collar's own command.
   * - 6316743
     - 09:10
     - stopped in placement
     - The fill's clock keep-out (2 um, and 1 um on the adjacent layers) would have taken Metal3
       below the density rules, which the trial on release-1.0.1's layout met by under a point
       with 1 um alone. 7c29e91 gives the clock wires 1 um on their own layer.
   * - 7c29e91
     - 09:15
     - failed in global placement
     - ``[ERROR FLW-0923] Chain 2 has no link_clk flop to end a part on.`` The scan stitch's band
       trade counted synchronizer first stages as link_clk flops that could end a chain, and
       chain 2's band held no other. b7c3c31 trades for a flop that can end a chain.
   * - b7c3c31
     - 09:47
     - stopped in the hold ECO
     - The fill of run rebuild-1 stopped with a ``TypeError`` in ``gds_finish.py``, which would
       have stopped this build too, and rebuild-1's ECO refused its last setup repair
       (ODB-0372). c988565 mends both (``runs/rebuild-1.rst``).
   * - c988565
     - 11:31
     - in progress when this record was written
     - 

State of the run on c988565
===========================

At the time of this commit the run had finished detailed routing (``5_2_route.odb`` at 13:25) and
was in the hold ECO. Its layout, checksums, sign-off and ``make final-checks`` are not recorded
yet.

.. code-block:: text

   Scan chain 0: 1542 flops ... Scan chain 7: 1543 flops
   Total          3831934        779883           20.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7592270 um
   worst slack max -0.09   worst slack min 0.14

The global route has no overflow on any layer, and its flow figures (setup -0.09 ns on the flow
constraints, hold +0.14 ns) are better than rebuild-1's at the same stage (-0.18 and +0.13).

``scripts/fill_coupling.py`` at c988565 gives its timing sessions the sign-off folder as given,
and the sessions run in folders of their own, so ``make fill-coupling`` with the default relative
``SIGNOFF_OUT`` fails (seen on rebuild-1: ``grep: build/signoff/dev_timing/parasitics/
slow_1p08V_125C.spef: No such file or directory``). A later commit makes every path absolute.
In this clone ``make -k final-checks`` must therefore be given an absolute ``SIGNOFF_OUT``.
