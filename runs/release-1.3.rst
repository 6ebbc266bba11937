release-1.3: both grades signed off from clean checkouts
========================================================

Release 1.3 was built from two clean clones of commit ``1c34574``, each with
an empty build folder and an empty home, the locked limits beside it and
``PATH`` as the only variable:

.. code-block:: sh

   make signoff RELEASE=1                  # first clone
   make signoff LEVEL=rmsc_1200 RELEASE=1  # second clone, side by side

Both took 34 to 36 minutes, side by side, from synthesis to the views, the
whole sign-off and the own checks.

Results
-------

==========================  ==========================  ==========================
Item                        ``rmsc``                    ``rmsc_1200``
==========================  ==========================  ==========================
verdict                     SIGNOFF PASS, 29 passed     SIGNOFF PASS, 29 passed
record (release bar)        17 of 17                    17 of 17
own checks                  all pass                    all pass
setup at SS, hold at FF     +52.3 ps, +3.2 ps           +39.1 ps, +4.5 ps
power, streaming window     47.82 mW                    58.75 mW
==========================  ==========================  ==========================

The synthesized netlist, the routed database and DEF and the final
database, DEF and netlist of each grade are byte for byte those of runs
``signoff-7`` and ``signoff-1200-6``:

===========================  ====================  ====================
File                         ``rmsc`` sha256       ``rmsc_1200`` sha256
===========================  ====================  ====================
``synth/rmsc.v``             ``0143848d3209a225``  ``adc4df98488b658c``
``route/rmsc.odb``           ``699fbeb16a08b465``  ``19ca313df8de7542``
``route/rmsc.def``           ``1ab4c7400fd673c1``  ``8704298e810272ca``
``final/rmsc.odb``           ``e58c4e56c9c95e54``  ``7d9b9040b05e6579``
``final/rmsc.def``           ``c3d064014bb46178``  ``5ab83ff9f3f23837``
``final/rmsc.v``             ``9a117f41c0e35174``  ``b52dbc3b2900e694``
===========================  ====================  ====================

The commit tagged ``v1.3`` comes after ``1c34574`` and differs from it in the
documents, the run records and the layout pictures only (``git diff --stat
1c34574 v1.3`` lists ``README.md``, ``doc/`` and ``runs/`` alone), so its
sources are the ones built here.
