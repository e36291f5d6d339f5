.. ===========================================================================
.. 2026-12-26-rtl-check-sets.rst : the rtl check beside other checks
.. ===========================================================================

RTL check beside other checks
=============================

1 Question
----------

Every full sign-off run of the release 1.0 databases fails the rtl check,
and every run of the check alone passes it (record "Release 1.0: sign-off
from a clean checkout", sections 7 and 9). This record looks for the
smallest set of checks with which the check fails.

All runs below are ``signoff run signoff/tpe.toml --only SET --out
FOLDER -j N`` with signoff 1.6d, each into its own folder, on a clean
checkout of commit af9f69d (the release 1.0 flow) and the build folder of
that commit's clean ``make signoff`` (section 9 of the release record),
whose databases match release 1.0 to the byte. The configuration has
``patience = 3`` unless the row says otherwise (that run used a second
clone with only this key changed). Several ran side by side. Each set ran
once, so a set that passed may still fail in another run.

2 Runs
------

.. table:: The rtl check beside other checks, signoff 1.6d

   ===================================================  ====  ========  ==============
   Checks beside rtl                                    Jobs  rtl       rtl time (s)
   ===================================================  ====  ========  ==============
   none                                                 4     pass      546 to 581
   size                                                 4     pass      544
   equiv                                                4     pass      545
   gatesim                                              4     pass      3,842
   gatesim in a second run, started at the same time    4     pass      546
   mutants                                              4     pass      2,242
   coverage                                             4     pass      2,336
   the function and logic groups: lock, design,         7     **fail**  3,912
   bench, coverage, mutants, gatesim, size, equiv,
   structure, crossings, frozen
   the layout, decks, timing and project groups         7     pass      1,654
   (placement to record, 22 checks)
   lock, design, bench, size, equiv, structure,         7     pass      639
   crossings
   coverage, mutants, gatesim                           7     pass      4,148
   coverage, mutants                                    7     pass      2,474
   mutants, gatesim                                     7     pass      2,491
   equiv, gatesim                                       7     pass      2,430
   equiv, mutants                                       7     pass      637
   gatesim, with ``patience = 1``                       4     pass      4,247
   coverage, mutants, gatesim, bench                    7     **fail**  4,205
   coverage, mutants, gatesim, lock, design, size,      7     **fail**  4,154
   structure, crossings
   coverage, mutants, gatesim, equiv                    7     pass      4,348
   ===================================================  ====  ========  ==============

The three failing runs gave the two signatures of the full runs. The run
of the function and logic groups and the run with bench gave that of the
full runs under signoff 1.6, item for item::

    OPEN  rtl          4 of 6 items passed, 3912 s
            fail registers: 7145 of 10626 registers' next states differ from the RTL: u_parser.cur_defer, u_aging_scan.age_busy, ...
            fail macros: 348 of 878 macro inputs differ from the RTL: u_cuckoo_table.g_slot[7].u_sram.u_macro/addr_in[0], ...
            note: 223 registers of the RTL have no partner: u_aging_scan.slots_waited[2], ...
            note: 191 registers of the final netlist have no partner: _81153_, _81154_, ...

Their ``points.txt`` lists 7,144 unmatched registers, 348 unmatched macro
inputs, 55 undecided registers, 414 lines "only in" one design (223 in the
RTL, 191 in the final netlist) and one register that differs,
``u_parser.cur_defer``. The run with lock, design, size, structure and
crossings gave that of the full run under 1.6d (section 9 of the release
record), to the size of ``points.txt`` (402,965 bytes)::

    OPEN  rtl          4 of 6 items passed, 4154 s
            fail registers: 7386 of 10159 registers' next states differ from the RTL: u_parser.cur_defer, u_aging_scan.age_busy, ...
            fail macros: 348 of 878 macro inputs differ from the RTL: ...
            note: 660 registers of the RTL have no partner: be_count_inc[29], ...
            note: 191 registers of the final netlist have no partner: _81153_, _81154_, ...

3 What the runs show
--------------------

- The check waits whenever gatesim, mutants or coverage is in the run: its
  time rises from about 550 s to between 2,200 and 4,150 s, and its
  folder shows a proof command (``abc.log.cmd``) written tens of minutes
  before its log, while the run's process has only those checks' Verilator
  builds as children. Waiting alone does not fail it: with coverage,
  mutants and gatesim together it took 4,148 s and passed.
- The tools' time-outs do not fail it: with ``patience = 1`` beside
  gatesim it waited 4,247 s and passed.
- Load from outside the run does not fail it: beside a second run that
  built and ran gatesim at the same time, it passed in 546 s.
- No pair fails, and no set without a long Verilator check fails.
  Coverage, mutants and gatesim together pass; with bench added, or with
  lock, design, size, structure and crossings added, the check fails;
  with equiv added it passes. So the verdict follows which checks share
  the run with the check while it waits, not the design, the load or the
  time-outs, and two different sets give two different signatures.

4 Conclusion
------------

The smallest failing set found is five checks::

    signoff run signoff/tpe.toml --only rtl,gatesim,mutants,coverage,bench --out FOLDER -j 7

which fails the check in 4,205 s, while the same set without bench passes
it in 4,148 s. Smaller sets with bench and one or two of the long checks,
and sets with only one of lock, design, size, structure or crossings, were
not run: each run takes over an hour. Nothing in the project changes
between these runs (same checkout, netlist, layout, configuration and
folder of databases), so the cause lies in the sign-off command's run of
several checks.

The check's own code was not read. The row in ``signoff/pending`` stays
'tool:', with the smallest failing set found and the check alone standing
in, as before.
