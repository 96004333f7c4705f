=============
fill-coupling
=============

The metal fill is drawn into the sealed GDS after the flow and is not in the extraction that
sign-off times. ``scripts/fill_coupling.py`` measures what it does to timing on the finished
layout of run `repeat-1`_ (commit e517c2d) with that run's sign-off files.

Method
======

The fill shapes of the sealed GDS are loaded into a copy of the final database as wires of VSS
and extracted with the sign-off run's own OpenRCX rules and corner scaling (1.12 slow, 0.88 fast).
The same extraction without fill equals the sign-off SPEF line for line. Each mode is then timed
as the sign-off sessions time it, setup at the slow corner and hold at the fast corner, and the
sessions without fill reproduce every endpoint slack of sign-off to 1 fs. Grounded fill is the
pessimistic case for a net's own capacitance. A bound with grounded fill beside every routed
segment at the drawn spacing is printed too, but it adds 6.5 times the drawn fill's capacitance
and is not used for the verdict. The check fails when a mode's worst setup or hold slack loses
half of its value, or half of its size where it is negative. Each run took 16 min at two sessions
of two threads. ``tests/cases/fill_coupling_bad_input.sh`` gives it a sign-off folder without the
fast extraction, a session without its SDC and a missing database, and each was rejected.

Results
=======

Worst slack in ns on the layout of repeat-1, setup at the slow corner and hold at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 27 27

   * - Mode
     - Check
     - Sign-off
     - Fill at 0.44 um from every wire
     - Fill with the keep-out
   * - func, loc, bist
     - setup
     - -0.049
     - -0.520
     - -0.099
   * - shift
     - setup
     - +1.982
     - +1.457
     - +1.642
   * - every mode
     - hold
     - +0.098
     - +0.124 (func), +0.105 (shift)
     - +0.109

The fill at its normal spacing added 98.9 pF to 883.8 pF of wire (11.2%), and took 0.47 ns from
the worst setup path, whose single-strength buffer ``fanout37780`` went from 200 to 235 fF. Both
clocks arrived 0.20 ns later, which the insertion delay limit of 3.5 ns would not have absorbed
on release 1.0's 3.347 ns. Hold gained on every one of the 20 worst endpoints.

The fill now keeps 2 um from the wires of every clock net and of every net on a setup path under
1 ns on the flow's extraction (3,535 clock nets and 2,662 others on repeat-1), and 1 um from them
on the layers above and below (commit d8ddfca). With that keep-out the fill added 51.4 pF (5.8%)
and took 0.050 ns from the worst setup path. Die-level metal density fell from 38.8% to 33.6%
on Metal2 and from 50.1% to 44.2% on Metal4. The kit's density rules on the filled layout are
judged by sign-off's DRC, which has not been run on a layout with the keep-out yet.

The same check on the layout of run setup-round-1 (repeat-1's routed database through the hold
ECO of commit 5a16e39 and the seal ring and fill of d8ddfca, built by hand stage by stage, whose
partial sign-off is in the record of repeat-1) passes:

.. code-block:: text

   mode   check   signoff    bound     fill     20_worst_bound      20_worst_fill
   func   setup     0.275   -2.068    0.285    -0.594.. +0.184    -0.035.. +0.016
   func   hold      0.103    0.066    0.109    +0.023.. +0.125    +0.002.. +0.028
   shift  setup     1.982   -0.298    1.642    -2.280.. -0.748    -0.344.. -0.027
   loc    setup     0.308   -2.068    0.308    -2.301.. -0.333    -0.123.. +0.001
   bist   setup     0.275   -2.068    0.285    -0.594.. +0.184    -0.035.. +0.016
   (hold of shift, loc and bist as func's)
   extraction without fill equals the sign-off run's; the fill adds 51.8 pF to 883.8 pF (5.9%)
   PASS: no mode loses half of its worst setup or hold slack to the drawn fill

Not measured: coupling between two signal nets through floating fill (crosstalk, which neither
sign-off nor this script analyses), Metal1 fill beside standard-cell pins (the extraction sees
routed wires only), and the typical corner.

.. _repeat-1: repeat-1.rst
