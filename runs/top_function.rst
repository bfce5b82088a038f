.. ==========================================================================
.. top_function.rst : bench, mutants and coverage of the top
.. ==========================================================================

====================================
Run record: top bench and mutants
====================================

The sign-off command's function checks were run on the top with
``--only lock,design,bench,mutants``.

The first run failed ``design``: design.json did not name the tile among
the top's macros. With the tile named, every bench run passed, with
``bench_segment_cycles = 144`` and ``bench_cd_taps = 13``, which meets the
specification's goal (144 - 13 - 131 = 0).

The first mutant run caught 25 of 30 mutants over all modules (83.3%,
below the 85% bar), and the control draw passed. Three survivors showed
weak vectors, as the following table shows, and the vectors were
extended.

=====================================  =====================================  ===========================
Survivor                               Cause                                  Change
=====================================  =====================================  ===========================
``cdeq_cfg_regs.sv:354``, MU bit 2     no case wrote MU with bit 2 set        masked case writes MU 5
``cdeq_adapter.sv:197``, MU bit 3      no case wrote MU of 8 or more          masked case writes MU 9
``cdeq_cfg_regs.sv:50``, tap range     only long packets wrote initial taps   restart case writes them
                                                                              in one- and two-word
                                                                              packets, and over both
                                                                              ends of the range
=====================================  =====================================  ===========================

The second run caught 27 of 30 (90%). The two survivors that remain
change no output.

* ``cdeq_corner_turn.sv:283``: a bit of the zero that tile 4 reads from
  an unwritten half. Only tile 0 reads an unwritten half in a valid
  period (the history of segment 0); tile 4 reads one only in period 0,
  whose outputs are never valid.
* ``cdeq_slicer.sv:97``: the least significant bit of ``y`` inverted in
  the comparison ``y >= 32``. Since 32 is even, the comparison has the
  same result for ``y`` and ``y`` with its last bit inverted.

The restart-case change then caught the tap-range survivor as well. The
run took 9 min 3 s with 8 cores.
