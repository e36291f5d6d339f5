.. ===========================================================================
.. 2026-12-27-capacity-rate.rst : table capacity against insert rate
.. ===========================================================================

Table capacity against insert rate
==================================

The table refuses its first insert with random keys well below the 2,048
entries it is sized for (``signoff/pending``, row ``table_capacity``). This
record measures whether the relocation policy or the insert rate sets that
figure. Simulation only; no RTL or bench change is taken into the project.

1 Set-up
--------

- RTL, model and bench of commit 294022d (release 1.2's RTL), Verilator
  5.046 with ``--binary --timing``, the kit's clock gate as a behavioural
  model, the SRAM models of ``tb/models``.
- The bench's ``+test=capacity`` mode: distinct random Modbus keys, never
  answered, until 2,100 requests are sent; it prints the number of entries
  held at the first TABLE_FULL. Seeds by ``+seed=N``.
- Measurement aids, in ``runs/patches/2026-12-27-capacity-rate.patch``:
  a plusarg ``cap_gap`` that puts that many idle cycles before each request
  beat of the capacity mode (``modbus_request``'s gap argument), and a
  plusarg ``pressure`` that sets the stash count from which relocation takes
  every other slot (plan section 2.10; 4 in the RTL). Both are simulation
  only; with neither given the build behaves as the RTL.

2 Results
---------

First TABLE_FULL, entries held (requests refused of 2,100):

.. table:: Capacity by relocation threshold and insert gap

   ==========  =========  ======================================  ==============
   Threshold   Gap        Seeds 1 to 8 (1 to 4 where four)        Mean
   ==========  =========  ======================================  ==============
   4 (RTL)     0          1720 1602 1797 1713 1704 1704 1699      1,705
                          1699
   2           0          1722 1705 1797 1718 1739 1708 1770      1,742
                          1775
   1           0          1766 1745 1806 1716 1731 1725 1767      1,754
                          1777
   4 (RTL)     4          1763 1756 1837 1738                     1,774
   4 (RTL)     8          1812 1859 1863 1840                     1,844
   4 (RTL)     16         1879 1887 1909 1910 (101 to 118         1,896
                          refused)
   1           16         1888 1924 1919 1902                     1,908
   4 (RTL)     64         1958 1967 1963 1972 (81 to 95           1,965
                          refused)
   ==========  =========  ======================================  ==============

The first row equals the figures in ``signoff/pending`` (commit a966e0d),
so the build reproduces the bench. Thresholds of 2 and 1 were also built
as plain RTL changes (no plusarg) and gave the rows above; the ``workload``
run on those builds still printed 997 beats and 466 table operations per
1,000 cycles and passed.

3 Reading
---------

- The relocation threshold moves the first refusal by 40 to 50 entries
  only: at the full insert rate relocation is not starved by the threshold.
- The insert rate moves it by 260: with 64 idle cycles before each request
  the first refusal comes at 1,958 to 1,972 entries (96%), and 81 to 95 of
  the 2,100 requests are refused in all.
- Even with ample time the table of 2,048 slots and 8 stash entries holds
  about 96% before its first refusal. A table of two hashes and 4-slot
  buckets cannot be filled to every slot with random keys, so 2,048 held
  requests would need more slots than the statement of work's 8 x 256x64
  (or a larger stash), not a different relocation policy. That sizing
  question is the specification's; the row in ``signoff/pending`` stands.
