.. ===========================================================================
.. 2026-12-27-release-1.2-signoff.rst : second sign-off run of release 1.2
.. ===========================================================================

Release 1.2: second sign-off run, SIGNOFF PASS
==============================================

The databases of release 1.2 (record "Release 1.2: clock tree with an SRAM
trunk") were signed off again with the same sign-off command, version
1.6d, to try the 'tool:' row of the rtl check once more. The run ended
**SIGNOFF PASS**: all 29 checks that apply passed, the rtl check among
them.

1 Inputs
--------

- Checkout of commit 294022d (release 1.2's RTL and flow, commit acd2f26,
  plus documents), on a new machine of the same kind (15 cores, 47 GB).
- Build folder: the one that release 1.2 was built in. ``make signoff``
  found every stage up to date (content hashes unchanged) and ran the
  sign-off command with its pinned 8 jobs, then the own checks.
- No ``--record``: the record check compared the run with
  ``runs/signoff.csv`` of the first run and passed 18 of 18 items.

2 rtl check alone
-----------------

Before the full run, the check ran alone on the same databases
(``signoff run signoff/tpe.toml --only rtl -j 4``, a folder of its own):
PASS, 7 of 7 items, 932 s. Release 1.2 had not been run alone before.

3 Full run
----------

``make signoff`` from 11:01 to about 14:05 UTC; the slowest check, rtl,
reported 10,941 s. Its last lines::

    PASS  rtl          7 of 7 items passed, 10941 s
            note: compared only with scan_en = 0
            note: not a full proof: 464 of 32325 compare points rest on 20000 random cycles (...)
            note: nothing fails under the pending row tpe:rtl:* in signoff 1.6d: remove the row if its fault is mended
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check's registers item read "10593 of 11057 registers' next states
proved equal to the RTL". The figures equal those of the first run
(setup +0.304 ps at SS, hold +5.058 ps at FF, clock slew 25.6 ps, port skew
28.4 ps, IR drop 2.18%, power 77.4 mW, wire 567,963 um, 70,994 placed
cells, coverage 99.92% lines and 99.13% branches, mutants 29 of 30 and 20
of 20, 0 DRC violations), which the record check confirms within its 2%.

4 What differed from the failing runs
-------------------------------------

Every earlier full run of releases 1.0, 1.1 and 1.2 failed the rtl check
with registers unpaired (record "RTL check beside other checks"); this one
passed it on the same databases and the same command version. What is known
to differ:

- The machine: not the one of the first run, though of the same kind; the
  check alone ran on it too (section 2).
- The load beside the run: trials of the tree, global route, detailed route
  (12 threads, up to 27 GB), ECO and final stages ran in another build
  folder from about 11:10 to 14:00 (record "Scan chains by clock leaf").
- Not the check's sequence, as far as its folder shows: in this run its
  two RTL reads were written at 11:02 to 11:59 and at 13:52, and its last
  ABC problem (208,914 bytes) at 13:58; in the failing first sign-off run
  of release 1.2 the reads stood at 05:06 and 08:05 and the ABC problem
  had the same size. Both runs waited about three hours between the reads.
  The failing run's list of compare points held 7,394 unmatched registers,
  348 unmatched macro inputs and 835 final-netlist registers found only
  there; this run's holds the 464 undecided registers that the runs of
  the check alone also list. The check's code was not read, so which of
  its steps decides the pairing is not known.

The cause of the earlier failures is therefore still not known. One
passing full run does not show that the fault is gone.

5 Pending rows
--------------

The sign-off command asks for the ``tpe:rtl:*`` row to be removed when
nothing fails under it, so it is removed from ``signoff/pending``. If a
later full run fails the check again in the same way, the row comes back
with the signature of that run. The ``table_capacity`` row, the project's
own, stays: the table still refuses its first insert with random keys below
the 2,048 entries it is sized for.

6 Own checks
------------

``scripts/own_checks.sh`` after the sign-off command, on the final and tree
databases: the lines are in the README's sign-off section and equal those
of the first run (record "Release 1.2: clock tree with an SRAM trunk",
section 6), with the sign-off line now
``signoff PASS SIGNOFF PASS tpe: 29 passed``.
