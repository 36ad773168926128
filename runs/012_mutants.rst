Mutants after the column reset run
==================================

The sign-off command's mutation check was run again at both levels on the
frozen RTL (commit 1568e9f), first with the nine runs of the bench and then
with a tenth run, ``+test=column_reset +case=workload``. The draw is the same
in both, because it follows the RTL's text and not the bench.

Lane tags kept through a core reset
-----------------------------------

Two control survivors keep one stage of the update engine's step tags through
a core reset. At the partition level, mutant 104 inverts ``rst_n_q`` in the
reset of ``lane_tag[2]`` in all four banks. At the top level, mutant 91 does
the same to ``lane_tag[3]`` of ``u_bank0``. Either stage then neither clears
nor shifts while the reset is held. After the release the kept tag reaches
the result capture, and where it belongs to a step with words to write, the
bank writes those words into the tag's row with whatever the lanes hold by
then. The ``core_reset`` run missed this, because it reloads the panel after
its reset in mid-factor and so overwrites the stray write.

The new run loads a panel whose rows 0 to 15 hold the identity and whose
other words are normal values below one in magnitude. Factoring it rewrites
every word with the value it already holds, so a core reset at any point of
the factor phase must leave the panel as loaded. For columns 1, 6, 11 and 15
the run polls ``PIVOT[k]`` until column k is pivoted and then ``STATUS``
until one bank goes idle, and resets the core there. It then starts the
factor phase twice more without a new load and resets 16 cycles before that
point and in the middle of the column. After each column it unloads the
panel and compares it with the load. A whole ``workload`` case follows.

A reset among the steps of a row catches a tag with words to write, while the
reset at the detected end comes after the first bank has finished and can
find idle tags. The stray words show up in the unloads that follow:

::

    mutant 104, partition level
    [17761] ERROR panel after resets in column 1: 20 of 16384 words differ
    [90411] ERROR panel after resets in column 11: 40 of 16384 words differ
    [138669] ERROR panel after resets in column 15: 42 of 16384 words differ
    mutant 91, top level
    [17761] ERROR panel after resets in column 1: 6 of 16384 words differ
    [90411] ERROR panel after resets in column 11: 16 of 16384 words differ

The partition's check runs the bench with the list of runs in
``designs/lu_bank.json``, which does not have the new line yet. It therefore
still counts mutant 104 as a survivor. The lines above for that mutant come
from the partition check's build of it, run by hand with the new run's
plusargs. With the line added there, the partition's control draw would
reach 15 of 20 (75 %).

Survivors
---------

=====  ===  =======  ==================  ======================================
Level  No.  Draw     Place               Mutation and outcome
=====  ===  =======  ==================  ======================================
part.  104  control  lu_update.sv:300    ``lane_tag[2]`` kept through a core
                                         reset. Caught by ``column_reset``.
top    91   control  lu_update.sv:300    ``lane_tag[3]`` of ``u_bank0`` kept
                                         through a core reset. Caught by
                                         ``column_reset``.
part.  17   all      lu_bank.sv:225      A READ sets ``primary_use.to_pivot``,
                                         so each unload word is loaded into
                                         ``pivot_word``. Unreachable: READs
                                         come only in an unload, every bank
                                         loads all eight pivot words in each
                                         column's exchange before
                                         ``piv_valid``, and the update cannot
                                         start before ``piv_valid`` sets
                                         ``pivot_recip_loaded``.
part.  96   control  lu_update.sv:161    ``column_odd`` loads on every edge
                                         except the start. Unreachable:
                                         ``pivot_column`` changes only at
                                         ``piv_valid_q``, at least one edge
                                         before the start, and holds until
                                         after ``done``, so ``column_odd`` is
                                         right from the edge after the start,
                                         before the first tag reaches the
                                         lanes.
part.  97   control  lu_bank.sv:470      ``pivot_zero`` loads on every edge
                                         except ``piv_valid_q``. Unreachable:
                                         the sequencer changes ``piv_zero``
                                         only in a core reset or at a
                                         column's pivot choice, which follows
                                         every bank's ``done``, and the
                                         update engine reads it only at its
                                         start, after ``piv_valid_q``.
part.  98   control  lu_bank.sv:470      ``pivot_column`` loads on every edge
                                         except ``piv_valid_q``. Unreachable,
                                         as for 97, with ``piv_col``.
part.  101  control  lu_update.sv:92     The lookahead of a 12-cycle row
                                         period becomes 5. Unreachable: with
                                         three lanes ``row_step_end`` gives a
                                         period of at most 6 for every
                                         column.
part.  108  control  lu_bank.sv:393      ``read_pending[1]`` kept through a
                                         core reset, so ``read_even`` or
                                         ``read_odd`` may load idle macro
                                         data. Unreachable: the lanes, the
                                         crossbar capture, the pivot words,
                                         the exchange writes and the search
                                         take these registers only after a
                                         new read has loaded them.
top    23   all      lu_bank.sv:61       ``xin_valid_q`` of ``u_bank1`` stuck
                                         at 1. Unreachable: the crossbar
                                         raises ``xin_write`` and
                                         ``xin_pivot`` only with
                                         ``xin_valid`` and resets all three
                                         together, and the bank reads
                                         ``xin_valid_q`` only ANDed with one
                                         of the other two.
top    94   control  lu_bank.sv:167      ``exchange_row_k`` of ``u_bank1``
                                         reloads from ``cmd_row2_q`` on every
                                         edge. Unreachable: the sequencer
                                         writes ``cmd_row2`` only at a factor
                                         start and at a pivot choice, neither
                                         of which falls inside an exchange,
                                         so the register equals
                                         ``cmd_row2_q`` whenever an exchange
                                         reads or writes row k.
=====  ===  =======  ==================  ======================================

Figures
-------

=============  =========  ========================  ========================
Level          Draw       Before                    After
=============  =========  ========================  ========================
``lu_bank``    all        29 of 30, 96.667 %        29 of 30, 96.667 %
``lu_bank``    control    14 of 20, 70 %            14 of 20, 70 %
``aksu_luf``   all        29 of 30, 96.667 %        29 of 30, 96.667 %
``aksu_luf``   control    18 of 20, 90 %            19 of 20, 95 %
=============  =========  ========================  ========================

The bars are 85% and 70%. One mutant of each level's full draw was proved
equivalent, one more of the partition's control draw, and one of the top's
full draw was set aside by rule. The partition's check after the change
still runs the nine runs of ``designs/lu_bank.json``.

The ten runs took 15.5 s of processor time together in the top's bench
check, well inside the budget of 40 s. The new run takes 3.7 s of it.

Commands
--------

Each check was run from the project's root, with its own ``--out`` folder
under ``build/``::

    signoff run signoff/lu_bank.toml --only lock,design,bench,coverage,mutants -j 4
    signoff run signoff/aksu_luf.toml --only lock,design,bench,coverage,mutants -j 4

Mutant 104 was run by hand from the partition check's folder (``OUT``)::

    OUT/mutants/bench0/test=axi.sh +verilator+seed+1 +verilator+rand+reset+1 \
        +test=column_reset +case=workload +period_ns=1.111 +signoff_mutant=104

The same command with ``+signoff_mutant`` set to 17, 96, 97, 98, 101 and 108
passes, and so does the unmutated design.
