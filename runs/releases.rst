Releases
========

Each release is named by its commit. Its figures come from one ``make signoff`` in a fresh clone of that commit with ``build/`` empty, which writes the databases, the views and ``runs/signoff.csv`` and runs the project's own checks. Releases 1.0, 1.1, 1.2.1 and 1.2.2 did not keep to this, as their rows say.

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
   * - 1.1
     - ``2c55bb3``
     - 27 (``make signoff`` at ``1d58505`` in the clone of run 26, which began empty at ``fab60e6``; stages up to the ECO's last round kept by content key; ``runs/25_in_view_skew.rst``)
     - SIGNOFF PASS, 28 passed; ``--release``: SIGNOFF PASS, 29 passed
     - all pass (core clock 316.8 ps insertion, 71.5 ps skew within one view at the slow corner); ``make views-check`` fails on the GDS's empty SRAM cells only
     - run 27's database yes; the commit does not rebuild it (run 28, a fresh clone of ``2c55bb3`` on another machine: -7.2 ps of setup at ``u_spectral.d_sum[20]`` and -5.6 ps of fast-corner hold on extracted parasitics after the ECO's last round, then RSZ-0074 in the last ECO stage, no GDS and no sign-off run)
   * - 1.2
     - ``fb8bbab``
     - 30 (``make signoff`` in a fresh clone of ``fb8bbab`` with ``build/`` empty, end to end; ``runs/29_eco_rebuild.rst``)
     - SIGNOFF PASS, 28 passed; ``--release``: SIGNOFF PASS, 29 passed
     - all pass (core clock 316.9 ps insertion, 71.7 ps skew within one view at the slow corner; setup +9.8 ps, hold +5.3 ps); ``make views-check`` fails on the GDS's empty SRAM cells only
     - yes
   * - 1.2.1
     - ``157d2d5``
     - 32 (``make signoff`` in the working checkout with ``build/`` empty at its start; stopped at the scan stage, mended, and continued from that stage with the earlier stages kept by content key; not a fresh clone; ``runs/31_mends.rst``)
     - SIGNOFF FAIL, 27 passed, ``rtl`` failed (79 registers of the RB unit's bin datapath read as differing; traced in run 33 to the names of the bank parity copies); ``--release`` not run
     - all pass (core clock 323.4 ps insertion, 67.0 ps skew within one view at the slow corner; pointer buses, SLVT, shift exception proof on 372 pins, scan shift of 16 chains, four-state); ``make views-check`` fails on the GDS's empty SRAM cells only
     - no
   * - 1.2.2
     - ``724d467``
     - 33 (``make signoff`` in the working checkout from synthesis on; stopped in the last ECO round, mended, and continued from the first ECO round with the earlier stages kept by content key; a second whole ``signoff run`` after the pending list was emptied; not a fresh clone; ``runs/33_rtl_names.rst``)
     - SIGNOFF PASS, 28 passed; ``--release``: SIGNOFF PASS, 29 passed
     - all pass (core clock 332.9 ps insertion, 70.4 ps skew within one view at the slow corner; setup +15.7 ps, hold +5.0 ps; pointer buses, SLVT, shift exception proof on 372 pins, scan shift of 16 chains, four-state); ``make views-check`` fails on the GDS's empty SRAM cells only
     - yes
