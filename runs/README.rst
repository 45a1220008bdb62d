Runs
====

One row per run that decided something. Slack is read at the slow corner
with 5% OCV, hold at the fast corner. Each run has a record beside this file.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
