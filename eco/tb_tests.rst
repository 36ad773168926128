Release 1.2 testbench tests
===========================

Release 1.2 adds STATUS bit 5 FACTORED and raises ``ID`` to 0x4C554602. The
testbench change comes as ``eco/tb.patch``, which you apply with
``patch -p1`` in a folder that holds a copy of ``tb/``. It adds a phase state
model of ``STATUS`` (Top-level testbench, section Phase state model), brings
the existing ``STATUS`` and ``ID`` checks to it, and adds one run,
``+test=factored``, which ``eco/bench_runs.txt`` adds to the patched copy's
``design.json``. ``make bench-aksu_luf_eco`` runs the bench of the release 1.2
sign-off configuration on the patched copy.

When the tests were written, the sign-off command's bench check passed all
eleven runs in 8.6 seconds of simulation, and the four-state simulator
passed them too. With the patched testbench, coverage was 100% of lines and
branches, and its mutant draw was caught at 96.7% (all) and 95% (control),
the same as release 1.1. No mutant of that draw fell on the FACTORED logic,
so the logic was also broken by hand, as listed below.

New cases
---------

Every case of the ``factored`` run compares the whole ``STATUS`` word with
the model (bank busy bits and SINGULAR left out only while a factor phase
runs) and also its BUSY, PHASE, CORE_RESET and FACTORED bits with the value
that the case requires. The last column names the broken copies of the RTL
that the case failed on, from the table under Broken copies.

==========================  ================  ==============================  ==========================
Case                        Run               Checks                          Seen to catch
==========================  ================  ==============================  ==========================
after reset                 ``factored``,     STATUS 0 and ``ID``             reset_to_one,
                            ``axi``           0x4C554602                      status_bit_one, the four
                                                                              ID copies, release 1.1
after a load                ``factored``      STATUS 0                        set_at_load_end
after a factor              ``factored`` and  FACTORED 1 once the phase       never_set, not_held,
                            every run that    has ended                       held_two_cycles,
                            factors                                           status_bit_zero,
                                                                              status_bit_six, port_open
during and after an         ``factored`` and  FACTORED 1 beside BUSY and      cleared_by_unload,
unload of a factored panel  every run that    PHASE 3, and after              load_for_unload
                            unloads a         
                            factored panel    
register reset alone        ``factored``,     first read after the release    register_reset_clears
                            ``axil_reset``    shows FACTORED 1
second load                 ``factored``      read two core edges after the   not_cleared_by_load,
                                              ``CTRL`` handshakes: BUSY 0,    never_cleared
                                              FACTORED 1; 0 during and
                                              after the load
edge that sets FACTORED     ``factored``      read at the identity panel's    set_early
                                              end, the register edge before
                                              the interrupt: BUSY 1, PHASE
                                              2, FACTORED 0
second factor on a          ``factored``      read four core edges after      not_cleared_by_factor,
factored panel                                the handshakes: BUSY 1, PHASE   cleared_late, busy_late
                                              2, FACTORED 0; read at the
                                              interrupt's edge: BUSY 0,
                                              FACTORED 1
end between register        ``factored``      ``piv_banks`` loaded and        set_late
edges                                         factored twice, read at the
                                              second interrupt's edge:
                                              FACTORED 1
core reset after a          ``factored``      read where the core clears:     no_core_reset,
finished factor                               CORE_RESET 1, FACTORED 1,       reads_zero_in_reset,
                                              BUSY 0; later read CORE_RESET   hidden_in_reset
                                              alone; first read after the
                                              release 0
core reset in mid-factor    ``factored``      read where the core clears:     busy_phase_zero_in_reset
                                              CORE_RESET 1, BUSY 1, PHASE 2,
                                              FACTORED 0; then as above, and
                                              no done bit
read a register cycle       ``factored``      CORE_RESET 1, FACTORED 0        reset_clears_late
after the core clears
phase ends in the model     every run         the interrupt agrees with       busy_late
                                              every read of the phase
existing whole-word checks  ``axi``,          FACTORED from the model         reset_to_one,
                            ``core_reset``,                                   no_core_reset
                            ``column_reset``
==========================  ================  ==============================  ==========================

The run also factors the identity panel once more after the core resets and
unloads it unchanged, and ends with a whole ``piv_banks`` case, compared bit
for bit.

Broken copies
-------------

Each copy breaks the patched RTL in one place. Every run of the patched
testbench was run on each, and every copy failed at least one run except
cleared_early. The release 1.1 RTL failed all eleven runs.

=========================  ====================================================
Copy                       Change
=========================  ====================================================
no_core_reset              FACTORED not cleared by the core reset
reset_to_one               the core reset sets FACTORED
never_set                  FACTORED never set
set_at_load_end            set where a load ends
set_at_unload_end          set where an unload ends
set_early                  set one core edge before a factor phase ends
set_late                   set one core edge after a factor phase ends
not_cleared_by_load        not cleared when a load starts
not_cleared_by_factor      not cleared when a factor starts
cleared_by_unload          cleared when an unload starts
never_cleared              never cleared by a start
not_held                   not held after the end pulse
load_for_unload            held through a load instead of an unload
held_two_cycles            the register takes the end pulse alone
cleared_early              cleared one core edge before a start
cleared_late               cleared one core edge after a start
status_bit_zero            STATUS bit 5 tied to 0
status_bit_one             STATUS bit 5 tied to 1
status_bit_six             FACTORED in STATUS bit 6
port_open                  the register file's FACTORED input tied low
id_old, id_bit2,           ``ID`` 0x4C554601, 0x4C554606, 0x4C544602 and
id_bit16, id_bit31         0xCC554602
register_reset_clears      the register reset hides FACTORED until the next
                           start
reads_zero_in_reset        FACTORED reads 0 as soon as CORE_RESET shows
reset_clears_late          the core reset clears FACTORED two core edges
                           after the rest of the core
hidden_in_reset            FACTORED reads 0 during the core reset but is not
                           cleared by it
busy_late                  BUSY falls two core edges after a factor phase ends
busy_phase_zero_in_reset   BUSY and PHASE read 0 as soon as CORE_RESET shows
=========================  ====================================================

cleared_early differs from the patched RTL only in the core cycle between
the register edge that takes the ``CTRL`` write and the core edge that
starts the phase. No register edge samples that cycle, so no test at the
ports can tell the two apart.
