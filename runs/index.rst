Runs
====

Figures at SS with OCV and the specification's uncertainty. WNS and TNS are
given for the full and compat modes; shift mode is listed where it failed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS full / compat (ps)
     - TNS full / compat (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place_trial_1
     - 3f66098
     - placement, trial tree, trial IR
     - -331.6 / -211.6
     - -68.8 / -9.9
     - not timed
     - not routed
     - not routed
     - 10,278 (synthesis)
     - place_trial_1.rst
