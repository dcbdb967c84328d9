The top's levels check and the order of the sign-off runs
=========================================================

This record gives a rebuild of both levels from an empty build folder at
commit ``c54fae3``, the bank's whole sign-off run on it, and the top's levels
check before and after that run ended.

Rebuild
-------

``make route views-bank pictures`` from an empty build folder rebuilt both
levels to GDS. ``make check-flow`` on the result gave the same figures as
runs 035 (bank) and 036 (top), to the tenth of a picosecond in every scene:

.. code-block:: text

   bank  func slow / fast: setup 10.0 / 146.8 ps, hold 18.0 / 5.7 ps
   bank  shift slow / fast: setup 2709.5 / 2974.8 ps, hold 18.0 / 5.7 ps
   bank  capture slow / fast: setup 208.4 / 298.9 ps, hold 18.0 / 5.7 ps
   top   func slow: setup -106.3 ps (tns -58074.1 ps), hold 23.2 ps
   top   func fast: setup 84.3 ps, hold 6.2 ps
   top   shift slow / fast: setup 227.8 / 449.1 ps, hold 8.2 / 1.6 ps
   top   capture slow / fast: setup 38.8 / 287.0 ps, hold 8.0 / 1.6 ps
   router violations: 0

The GDS files were not compared byte for byte with those of runs 035 and
036, whose build folders are gone.

Bank, whole run
---------------

``signoff run signoff/slc_bank.toml -j 4 --record --out
build/signoff/slc_bank``, started when the bank's GDS and views were built,
beside the top's layout run for its first 75 minutes. It took 13,673 s (9,242 s in
record 017, beside the top's sign-off run):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 13668 s
   PASS  constrained  26 of 26 items passed, 13671 s
   PASS  clocks       15 of 15 items passed, 13671 s
   PASS  sdc          29 of 29 items passed, 13673 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The 20 figures written to ``runs/signoff.csv`` equal those of record 017's
run (setup +22.0 ps, hold +6.1 ps, 129.83 mW), so the file is unchanged.

The top's levels check
----------------------

``signoff run signoff/slc_slice.toml --only levels``, each with its own
``--out``. While the bank's run was in progress, its folder held no report:

.. code-block:: text

   ERROR levels       0 of 1 items passed, 51 s
           error run: macro.report: there is no file build/signoff/slc_bank/report.json

After the bank's run had ended:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 53 s
           pass slc_bank: build/signoff/slc_bank/report.json says PASS

``make signoff`` now starts the top's sign-off run only when the bank's has
ended. The top's whole run was not made in this record: it takes over five
hours after the bank's run, and the top's slack stays open under its pending
row (record 017).
