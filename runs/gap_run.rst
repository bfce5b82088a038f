.. ==========================================================================
.. gap_run.rst : gaps in in_valid against the gap-free output
.. ==========================================================================

==============================
Run record: gap run on the top
==============================

The top takes a beat only when ``in_valid`` and ``in_ready`` are both high,
and a load step runs only in the cycle after a beat is taken, so a gap
holds the period where it is. Gaps in ``in_valid`` should therefore change the
timing of the output and never its bits. ``make gap-run`` shows this on
the workload case, whose 16 segments adapt in CMA up to output segment 6
and in DD from segment 7, so the switch from CMA to DD falls inside every
run.

The target runs the bench's gap-free ``workload`` test and its ``gaps``
test on each seed, once on the RTL and once on the final netlist of the
top with the final netlist of the tile and the SRAM model. Every accepted
output beat is printed to the log (``+dump``), since the sign-off
command's design check refuses a bench that writes files, and the script
``scripts/gap_run.py`` keeps the beats as a dump and compares each gap run's dump bit for bit with the
gap-free dump of the same design. The bench counts a single-cycle gap
where one random gap cycle has ``in_valid`` high on either side, and it
counts the gaps by the mode of the segment being fed.

The target is one of the own checks. It ran within ``make own-checks`` of
release 1.1 (commit bc2fb81) with seeds 1 and 2, on the final netlists of
that release, and gave the same counts as on release 1.0 (commit 44723b1)
below, with the netlist runs taking 137 to 140 s. The simulator ran each
netlist from unknown register values with the cells' timing off. The run
of release 1.0 gave GAP_RUN PASS::

    design      seed  gaps  gap cycles  single  beats  mismatches  time s  verdict
    rtl         none     0           0       0   1920           0       1  PASS
    rtl            1    57         515      30   1920           0       1  PASS
    rtl            2    58         715      23   1920           0       1  PASS
    netlist     none     0           0       0   1920           0     148  PASS
    netlist        1    57         515      30   1920           0     150  PASS
    netlist        2    58         715      23   1920           0     148  PASS
    GAP_RUN PASS

An earlier run on commit b93b5de, on the netlists of the layout of record
before the release (tile 523de95, top 360f991), used seeds 1 to 3 and
gave the same figures for seeds 1 and 2, and for seed 3 the ones in the
table below.

The rows without a seed are the gap-free runs, compared by the bench with
the expected output of the case. The other rows compare with the gap-free
dump of the same design. The figures of each seed are listed in the
following table, and they are the same on the RTL and on the netlist.

====  ====  ==========  ===========  ===========  ==========  ======  ===========  ==========
Seed  Gaps  Gap cycles  Single-      Gaps in CMA  Gaps in DD  Cycles  Beats        Differing
                        cycle gaps   segments     segments            compared     beats
====  ====  ==========  ===========  ===========  ==========  ======  ===========  ==========
none  0     0           0            0            0           2,908   1,920        0
1     57    515         30           32           22          3,429   1,920        0
2     58    715         23           29           27          3,601   1,920        0
3     59    1,046       27           22           35          3,973   1,920        0
====  ====  ==========  ===========  ===========  ==========  ======  ===========  ==========

In both runs every dump is the same file, and it equals the case's
``out.hex``.
Each gap run lists output segments 0 to 6 as CMA and 7 to 14 as DD, and
the bench's slicer power falls from 180.917 to 33.523 in CMA and to
14.891 in DD, as in the gap-free run. On seed 1 the 30 single-cycle gaps
the bench counts are also the 30 one-cycle low pulses of ``in_valid`` in
a waveform of the RTL run.

The check fails as it should when one bit of the gap-free output is
inverted. The case ``gap_run_flipped_bit`` of ``tests/run_own_faults.sh``
gives the RTL a copy of ``out.hex`` with bit 77 of beat 1000 inverted as
its gap-free dump, and both RTL gap runs then report
``beat 1000 differs from the gap-free run in bit 77`` and GAP_RUN FAIL.

Not checked
===========

* The bench's check that ``scan_out`` is known after reset is left out on
  the netlist (``SCAN_STITCHED``). There ``scan_out[11:10]`` are unknown
  right after reset, since the top's chains 10 and 11 end in flip-flops
  without reset (``u_reorder.out_data[13]`` and
  ``u_cfg_rx.g_word[7].payload[15]``). The RTL ties these outputs low.
* The netlist ran without the cells' timing or SDF, so the run shows
  function under gaps and nothing about timing.
* ``out_ready`` stayed high in every run. Gaps together with back-pressure
  were not run.
* Only the workload case and the core period of 0.888 ns were run, and no
  gap was placed on purpose at the boundary between segments 6 and 7.
