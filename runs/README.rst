Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the
setup uncertainty, ideal clocks, estimated parasitics from placement, in the
sign-off view (``scan_en`` at 0). Area is standard-cell area. "Commit" is the
commit whose files made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - tile-place-1
     - spa_tile
     - place
     - -479 core
     - -214.3
     - not read
     - not run
     - not run
     - 4,062 (synthesis)
     - RTL of b0673e1
   * - tile-place-2
     - spa_tile
     - place
     - -6.1 core
     - -0.046
     - not read
     - not run
     - not run
     - 4,407
     - 4f513fd
   * - cluster-place-1
     - spa_cluster
     - place
     - -371 core
     - -160.6
     - 13.9
     - not run
     - not run
     - not read
     - 4f513fd
   * - cluster-place-4
     - spa_cluster
     - place
     - -330 core, +558 link
     - -149.8
     - 10.3
     - not run
     - not run
     - 128,446
     - 4f513fd

Records:

- ``trial-place.rst``: both levels at full size through global placement,
  the sizes tried, and the one path that misses.
