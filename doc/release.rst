Release 1.0
===========

Release 1.0 is not signed off in full: the sign-off command gives SIGNOFF
PASS at both levels, but one item, the top's global route overflow, stays
open in ``signoff/pending`` (see below).

Release 1.0 of Aksu-LUF is the layout of commit 209df14, which one
``make signoff THREADS=8`` built from an empty build folder (record 016 in
``runs/``). The commits after it add the scan-enable slew check
(``make scan-slew``, which reads the routed databases and builds nothing),
documents and run records, and simplify two loops of the partition's view
writer (commit 98139e5), whose SS, TT and FF views came out with the same
checksums as the clean run's. A rebuild on any of them therefore gives the
same views, and the stages that follow them the same layout.

Figures
-------

=================================  ==========================================
Source                             Figures
=================================  ==========================================
record 016, clean sign-off run     both levels' sign-off, slack, IR drop,
                                   cells, area, power, coverage, mutants,
                                   flat timing, scan shift, view check,
                                   global route overflow, scan-enable slew
record 014, top closure            bump rows, partition latency, global
                                   route experiments, hold repair
record 013, view check             how the partition's views are written
                                   from the layout and checked against it
record 012, mutants                survivors and the column reset run
latency probe and testbench        cycle counts and latencies
=================================  ==========================================

Release runs
------------

``signoff run --release`` was run on the databases of the clean run, one
level after the other, with commit b30674b checked out in the same clone.
Both pass::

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
the IR budget of both levels; the view check of the partition's SS and FF
views; the slew of the scan-enable and test-mode trees; ``make handoff``
and its manifest; CI in a clean clone with an empty home folder.

What was not checked
--------------------

The SRAMs are abstract models, so their timing, power and layout are
estimates, and their cells are empty in the GDS. There is no metal density
fill and no second routing seed. The top's global route leaves 11 tracks of
overflow over the derated capacity, which stands in ``signoff/pending``;
detailed routing is clean. The partition's TT view is written as the SS
and FF views are, but no check compares it with the layout. The tile's own
views (``aksu_luf_SS.lib`` and ``aksu_luf_FF.lib``) are written by the
timing model alone, without the late figures that the partition's views
take from the timed layout, and no check compares them with the layout.
At its own grid points the view check compares figures that the abstract
wrote from the same timing, so there it tests only how the tables are
written and read (record 013). No silicon exists.
