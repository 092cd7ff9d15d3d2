Mutant baseline and a frontend misreading
=========================================

Run: ``signoff run signoff/epdcch_bd.toml --only mutants`` at commit
``544e778``.

The mutant check could not start, because the unmutated design failed its
own bench once read through Yosys::

  error run: with no mutant on, run test=workload of epdcch_bd_tb does not
  pass on the RTL as Yosys reads it: BENCH FAIL: 1 errors, first: watchdog:
  nothing moved for 50000 cycles (apb op 158, beats 897 of 4480, records 3,
  53 still expected)

The same RTL passed every run in Verilator. The design was read with
``read_slang --keep-hierarchy`` and written back per module, and modules
were swapped back to their RTL one family at a time. Two modules were at
fault. In ``pilot_sequence`` the statement
``sequence_bits[6*symbol +: 6] <= ...`` was read so that only the first
field was ever written, which gave wrong channel estimates. In
``search_space`` the same form, ``plan_pairs[4*slot +: 4] <= ...``, left
stale pairs in the candidate plan and hung the search. Synthesis uses the
same frontend, so the netlist would have carried both faults.

Each field is now written under its own constant select (commit
``8e1eafc``). A unit comparison of the RTL and the frontend's reading of the old
``pilot_sequence`` showed 53 of 53 outputs wrong, and the whole bench
passed on the frontend's reading of the design after the change.

.. list-table::
   :header-rows: 1

   * - run
     - mutants, all modules
     - mutants, control logic
   * - ``8e1eafc``
     - 25 of 30 (fail, 26 needed)
     - passed
   * - ``27a579e``, two better tests
     - 27 of 30
     - 19 of 20

The second row followed two new checks: the bench fails a handshake
output that changes away from its clock edge (it caught the reset bypass
inverted) and the commit case refuses a table on every carrier (it caught
a refused bit stuck at 0). Four survivors remain and are listed in the
verification chapter.
