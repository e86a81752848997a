Releases
========

Each release is named by its commit. Its figures come from one ``make signoff`` in a clone of that commit, which writes the databases, the views and ``runs/signoff.csv`` and runs the project's own checks.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Sign-off command
     - Project's checks
     - Signed off
   * - 1.0
     - ``b25d39f``
     - 20c (``make signoff`` in a clean clone of ``307a25f``, then ``b25d39f`` in the same clone, stages kept by content; ``runs/20_release.rst``), repeated as run 22 from a fresh clone of ``63e626a`` with ``build/`` empty
     - SIGNOFF PASS, 28 passed; ``--release`` not run
     - core clock report failed (skew 176.1 ps at the slow corner, latest late against earliest early arrival); the timing model optimistic by up to 30.6 ps
     - no
