Release 1.0
===========

Release 1.0 of Aksu-LUF is the layout of commit 6027677, which one
``make signoff THREADS=8`` built from an empty build folder (record 015 in
``runs/``). The commits after it add only documents and run records, so a
rebuild on any of them gives the same layout.

Figures
-------

=================================  ==========================================
Source                             Figures
=================================  ==========================================
record 015, clean sign-off run     both levels' sign-off, slack, IR drop,
                                   cells, area, power, coverage, mutants,
                                   flat timing, scan shift
record 014, top closure            bump rows, scan-enable slew, partition
                                   latency, global route before and after,
                                   hold repair
record 013, view check             partition views against the extracted
                                   partition
record 012, mutants                survivors and the column reset run
latency probe and testbench        cycle counts and latencies
=================================  ==========================================

Release runs
------------

``signoff run --release`` was run on the databases of the clean run, one
level after the other, with the release commit checked out. Both pass:

::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's shared
folder. In the working checkout it passes at both levels.

What was checked
----------------

Every check of the sign-off command at both levels, in the clean run; the
flat timing of both levels on their extracted parasitics in both modes at SS
and FF; the scan shift through all 16 chains on the sign-off netlists; the
four-state reset simulation; the latency probe; the reset structure check;
the IR budget of both levels; the view check; ``make handoff`` and its
manifest; CI in a clean clone with an empty home folder.

What was not checked
--------------------

The SRAMs are abstract models, so their timing, power and layout are
estimates, and their cells are empty in the GDS. There is no metal density
fill and no second routing seed. The views of the partition miss the
extracted partition on late clock-to-output and on the setup of a few
inputs (record 013), and the top's global route leaves 13 tracks of
overflow. Both stand in ``signoff/pending``. No silicon exists.
